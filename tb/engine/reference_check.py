"""Compare the engine's results for the full program with direct exponentiation by (p^12-1)/r."""

import argparse
import sys

import compare
from fexp import field


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    jobs = compare.read_jobs(f"{args.case}/jobs.txt")
    log = compare.read_log(args.log)
    failed = 0
    for job in jobs:
        limbs = [job["values"].get(address, 0) for address in range(12)]
        expected = field.to_limbs(field.final_exp_reference(field.from_limbs(limbs)))
        got = [log["word"].get((job["ctx"], job["tag"], address)) for address in range(12)]
        verdict = "equal" if got == expected else "DIFFERENT"
        failed += got != expected
        print(f"reference: context {job['ctx']} tag {job['tag']}: {verdict}")
    if not jobs:
        sys.exit("reference: no jobs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
