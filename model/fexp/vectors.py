import json
import os

from . import asm, field, interp, issue, parity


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


def parse_limbs(texts):
    if len(texts) != 12:
        raise ValueError(f"a job has 12 limbs, not {len(texts)}")
    return [int(text, 16) for text in texts]


def parity_job(entry, limbs=None):
    """Model job, injection key and other contexts' jobs of a case entry."""
    limbs = parse_limbs(entry["limbs"]) if limbs is None else limbs
    job = parity.Job(limbs, parse_tag(entry["tag"]), int(entry.get("context", 0)), entry.get("start"))
    key = parity.Key.from_dict(entry["inject"]) if "inject" in entry else None
    others = []
    for other in entry.get("others", []):
        other_limbs = parse_limbs(other["limbs"]) if "limbs" in other else limbs
        others.append(parity.Job(other_limbs, parse_tag(other.get("tag", 0)), int(other["context"]),
                                 other.get("start")))
    return job, key, others


def parity_lines(image, entry, limbs):
    """Records of a job with an injection key; every outcome is checked to be the same for two store fills."""
    job, key, others = parity_job(entry, limbs)
    outcome = parity.run(image, job, others, key, fill="zeros")
    again = parity.run(image, job, others, key, fill=job.tag + 1)
    if (outcome.main.status, outcome.main.cycles, outcome.registers()) != \
            (again.main.status, again.main.cycles, again.registers()):
        raise interp.ModelError(f"job {job.tag:#06x}: the outcome depends on the store's initial contents")
    main = outcome.main
    registers = outcome.registers()
    lines = [f"job {job.tag:04x} {main.status & ~0xC:04x} {main.cycles}",
             f"inject {key.inject_register():08x} {key.count_register():04x} {job.context}"]
    if key.kind == 4:
        lines.append(f"damage {key.address:03x} {key.damaged_word(image):018x}")
    lines.append(f"parity {registers['PARITY_ERRORS']} {registers['PARITY_STATUS']:08x} "
                 f"{registers['PARITY_CAPTURE']:08x} {int(registers['image_valid'])}")
    return lines, main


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
            if "inject" in job:
                records, main = parity_lines(image, job, limbs)
                lines += records
                lines.append(f"in {limb_text(limbs)}")
                lines.append(f"out {limb_text(main.limbs)}")
                continue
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
