#!/usr/bin/env python3
"""usage: report_figures.py REPORT_JSON [--log LOG] [--pack]"""
import json
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "IOLOGIC",
             "SIOLOGIC")


def fail(message):
    print(f"report_figures: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if not argv:
        sys.exit(__doc__)
    report_path, log_path, pack = argv[0], None, "--pack" in argv
    if "--log" in argv:
        log_path = argv[argv.index("--log") + 1]

    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")

    utilization = report.get("utilization")
    if not utilization:
        fail("no utilization section")
    print("resource        used  available")
    for name in RESOURCES:
        if name in utilization:
            entry = utilization[name]
            print(f"{name:14} {entry['used']:6} {entry['available']:10}")
    if pack:
        return 0

    ok = True
    fmax = report.get("fmax")
    if not fmax:
        fail("no fmax section")
    print("clock                          achieved MHz  target MHz  verdict")
    for clock, entry in sorted(fmax.items()):
        met = entry["achieved"] >= entry["constraint"]
        ok &= met
        print(f"{clock[:30]:30} {entry['achieved']:12.2f} {entry['constraint']:11.2f}  "
              f"{'met' if met else 'MISSED'}")

    if log_path:
        try:
            with open(log_path) as handle:
                log = handle.read()
        except OSError as error:
            fail(f"cannot read {log_path}: {error}")
        if "Info: Routing complete" not in log and "Routing complete" not in log:
            print("routing did not complete")
            ok = False
        hold = re.findall(r"(\d+) Hold/min time violations", log)
        violations = int(hold[-1]) if hold else 0
        print(f"hold violations: {violations}")
        ok &= violations == 0
        crossings = re.findall(r"Max delay (\S+ \S+) -> (\S+ \S+)\s*:\s*([\d.]+) ns", log)
        for source, sink, delay in crossings:
            print(f"crossing {source} -> {sink}: {delay} ns")

    print("timing: " + ("met" if ok else "NOT met"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
