#!/usr/bin/env python3
"""usage: endpoint_slack.py REPORT_JSON --cell REGEX --port REGEX --period NS [--top N]

Worst arrival and slack at the matching endpoints of a nextpnr detailed timing report.
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--top", type=int, default=3)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        sys.exit("endpoint_slack: the report has no detailed net timings")
    cell = re.compile(args.cell)
    port = re.compile(args.port)

    # the endpoint delay pair is the earliest and latest arrival from the launching edge
    worst = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if cell.search(endpoint["cell"]) and port.fullmatch(endpoint["port"]):
                key = (endpoint["cell"], endpoint["port"])
                arrival = endpoint["delay"][1]
                if arrival > worst.get(key, (-1.0, ""))[0]:
                    worst[key] = (arrival, net["net"])
    if not worst:
        sys.exit("endpoint_slack: no endpoint matches")

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])
    print(f"{len(ranked)} endpoints, worst slack {args.period - ranked[0][1][0]:.2f} ns")
    for (name, pin), (arrival, net) in ranked[:args.top]:
        print(f"  slack {args.period - arrival:6.2f}  arrival {arrival:6.2f}  {name} {pin}  from net {net}")


if __name__ == "__main__":
    main()
