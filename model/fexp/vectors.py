import json
import os

from . import asm, field, interp, issue


def resolve_image(name, cases_path, image_dirs):
    candidates = [name, os.path.join(os.path.dirname(cases_path), name)]
    for directory in image_dirs:
        candidates += [os.path.join(directory, name), os.path.join(directory, name + ".hex")]
    for path in candidates:
        if path.endswith(".hex") and os.path.isfile(path):
            return path
    raise FileNotFoundError(f"{cases_path}: image {name!r} not found (looked in {', '.join(candidates)})")


def parse_tag(value):
    tag = int(value, 16) if isinstance(value, str) else int(value)
    if not 0 <= tag < 1 << 16:
        raise ValueError(f"tag {value!r} out of range")
    return tag


def blocks(cases_path):
    with open(cases_path) as src:
        data = json.load(src)
    if isinstance(data, dict):
        data = data["sets"] if "sets" in data else [data]
    return data


def limb_text(limbs):
    return " ".join(f"{limb:096x}" for limb in limbs)


class ReferenceMismatch(ValueError):
    pass


def vector_lines(cases_path, image_dirs=(), check=False):
    lines = []
    for block in blocks(cases_path):
        hex_path = resolve_image(block["image"], cases_path, image_dirs)
        image = asm.load_image(hex_path)
        sched = issue.schedule(image)
        lines.append(f"image {hex_path} {image.image_id:02x} {image.cycle_limit:08x} {len(image.words)}")
        for job in block["jobs"]:
            tag = parse_tag(job["tag"])
            limbs = [int(text, 16) for text in job["limbs"]]
            result = interp.run_job(image, limbs, image_valid=job.get("image_valid", True), schedule=sched)
            if check and result.error == interp.OK:
                expected = field.to_limbs(field.final_exp_reference(field.from_limbs(limbs)))
                if result.limbs != expected:
                    raise ReferenceMismatch(f"{cases_path}: job {tag:#06x} differs from the reference")
            lines.append(f"job {tag:04x} {result.status:04x} {result.cycles}")
            lines.append(f"in {limb_text(limbs)}")
            lines.append(f"out {limb_text(result.limbs)}")
    return lines


def write(cases_paths, out_path, image_dirs=(), check=False):
    lines = []
    for path in cases_paths:
        lines += vector_lines(path, image_dirs, check)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return sum(line.startswith("job ") for line in lines)
