"""Turn the generator's short programs into engine test cases with random jobs."""

import argparse
import glob
import json
import os
import random

import programs

SKIP = {"full"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ucode", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="import just these images, the full program included")
    args = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(args.ucode, "*.hex")))
    if not paths:
        raise SystemExit(f"import_ucode: no images in {args.ucode}")
    rng = random.Random(7)
    count = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        if (args.only and name not in args.only) or (not args.only and name in SKIP):
            continue
        with open(os.path.splitext(path)[0] + ".json") as f:
            meta = json.load(f)
        image = []
        with open(path) as f:
            for line in f:
                line = line.split("//")[0].strip()
                if line:
                    image.append(int(line, 16))
        programs.write_case(args.out, f"ucode_{name}_1ctx", image,
                            programs.random_jobs(rng, [rng.randrange(3)], 1), meta["cycle_limit"])
        programs.write_case(args.out, f"ucode_{name}_3ctx", image,
                            programs.random_jobs(rng, [0, 1, 2], 1), meta["cycle_limit"])
        count += 1
    print(f"import_ucode: {count} images from {args.ucode}")


if __name__ == "__main__":
    main()
