#!/usr/bin/env python3
"""usage: inject_timing.py --cases FILE --out DIR

Writes one vector file per set of the cases file for tb_inject_timing: the image,
the key and, for every job, its limbs with the model's result without the key
and under it.
"""
import argparse
import json
import os
import random
import sys

from fexp import asm, field, interp, parity


def job_lines(image, key, tag, limbs):
    job = parity.Job(limbs, tag, key.context)
    plain = parity.run(image, job).main
    keyed_outcome = parity.run(image, job, key=key)
    keyed = keyed_outcome.main
    registers = keyed_outcome.registers()

    # the image must give a clean job without the key and a PARITY abort under it
    if plain.error != interp.OK or plain.end_error != interp.OK:
        raise SystemExit(f"tag {tag:04x}: job without the key ends {interp.ERROR_NAMES[plain.error]}")
    if keyed.error != parity.PARITY or not keyed_outcome.main.walk.fired or registers["PARITY_ERRORS"] == 0:
        raise SystemExit(f"tag {tag:04x}: keyed job ends {interp.ERROR_NAMES[keyed.error]}, not PARITY")

    lines = [f"{tag:04x}", " ".join(f"{limb:096x}" for limb in limbs)]
    lines.append(f"{plain.status:04x} {plain.cycles:08x} {plain.end_error:x}")
    lines.append(" ".join(f"{limb:096x}" for limb in plain.limbs))
    lines.append(f"{keyed.status:04x} {keyed.cycles:08x} {keyed.end_error:x} "
                 f"{registers['PARITY_ERRORS']:08x} {registers['PARITY_STATUS']:08x} "
                 f"{registers['PARITY_CAPTURE']:08x}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.cases) as src:
        sets = json.load(src)["sets"]
    os.makedirs(args.out, exist_ok=True)

    for number, entry in enumerate(sets, 1):
        image = asm.assemble_file(os.path.join(os.path.dirname(args.cases), entry["image"]))
        key = parity.Key.from_dict(entry["inject"])
        rng = random.Random(entry["seed"])

        # header: key, count, image id, word count, job count
        lines = [f"{key.inject_register():08x} {key.count_register():04x} {image.image_id:02x} "
                 f"{len(image.words):04x} {entry['jobs']:04x}"]
        lines += [f"{word:018x}" for word in image.words]
        for index in range(entry["jobs"]):
            limbs = field.to_limbs(field.random_element(rng))
            lines += job_lines(image, key, key.kind << 12 | index, limbs)

        path = os.path.join(args.out, f"set{number}.vec")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"wrote {path}: image {image.name}, key {key.inject_register():08x}, {entry['jobs']} jobs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
