#!/usr/bin/env python3
"""usage: report_figures.py REPORT_JSON --pack
       report_figures.py REPORT_JSON --log LOG --tool-version FILE [--crossings TABLE]"""
import json
import re
import sys
import tomllib

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "IOLOGIC",
             "SIOLOGIC")

# The hold evidence below was read from the source of this release only.
TOOL_VERSION = "nextpnr-0.11.1"

BOUND_RULES = ("shorter period", "receiving period", "not timed")


class CheckError(Exception):
    pass


def option(argv, name):
    if name not in argv:
        return None
    index = argv.index(name)
    if index + 1 >= len(argv):
        raise CheckError(f"{name} needs a value")
    return argv[index + 1]


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except ValueError as error:
        raise CheckError(f"cannot parse {what} {path}: {error}")


def clock_of(event):
    # "posedge $glbnet$clk_core" to the clock net, "<async>" stays as it is
    if event == "<async>":
        return event
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError(f"unparsed clock event '{event}'")
    return match.group(2)


def utilization_lines(report):
    utilization = report.get("utilization")
    if not utilization:
        raise CheckError("no utilization section in the report")
    lines = ["resource        used  available"]
    for name in RESOURCES:
        if name in utilization:
            entry = utilization[name]
            lines.append(f"{name:14} {entry['used']:6} {entry['available']:10}")
    return lines


def fmax_check(report):
    fmax = report.get("fmax")
    if not fmax:
        raise CheckError("no fmax section in the report")
    lines = ["clock                          achieved MHz  target MHz  verdict"]
    ok = True
    for clock, entry in sorted(fmax.items()):
        met = entry["achieved"] >= entry["constraint"]
        ok &= met
        lines.append(f"{clock[:30]:30} {entry['achieved']:12.2f} {entry['constraint']:11.2f}  "
                     f"{'met' if met else 'MISSED'}")
    return ok, lines


def post_route_block(log):
    # the timing report that the router prints once routing is complete
    marker = "Info: Routing complete."
    if marker not in log:
        raise CheckError("the log has no 'Routing complete.' line, so no routed timing was reported")
    return log[log.rindex(marker):]


def hold_check(log, version_text, fmax):
    if TOOL_VERSION not in version_text:
        raise CheckError(f"the hold evidence holds for {TOOL_VERSION} only, the run used "
                         f"'{version_text.strip()}'")
    block = post_route_block(log)

    # nextpnr prints its hold count only when it is not zero, and it computes it in the same
    # call that prints the critical paths, the Fmax lines and the slack histogram after routing
    if "Info: Critical path report for clock '" not in block:
        raise CheckError("no critical path report after routing, so hold analysis is not shown to have run")
    logged = set(re.findall(r"Max frequency for clock +'([^']+)'", block))
    if logged != set(fmax):
        raise CheckError(f"the clocks of the report ({', '.join(sorted(fmax))}) and of the post-route "
                         f"Fmax lines ({', '.join(sorted(logged)) or 'none'}) differ")
    if "Info: Slack histogram:" not in block:
        raise CheckError("no slack histogram after routing, so the post-route timing report is incomplete")

    counts = re.findall(r"Info: (\d+) Hold/min time violations", block)
    paths = re.findall(r"Hold/min time violation for (?:clock|path) (.+):", block)
    if len(counts) > 1:
        raise CheckError("more than one hold summary after routing")
    violations = int(counts[0]) if counts else 0
    if violations == 0 and paths:
        raise CheckError("hold violation paths are listed without a hold summary line")
    lines = [f"hold: analysed after routing ({TOOL_VERSION}), {violations} violations"]
    lines += [f"hold violation: {path}" for path in paths]
    return violations == 0, lines


def crossing_delays(block):
    lines = []
    for source, sink, delay in re.findall(r"Info: Max delay (.+?) +-> (.+?) *: (-?[\d.]+) ns", block):
        lines.append(f"longest routed path {source} -> {sink}: {delay} ns")
    return lines


def load_crossings(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read crossing table {path}: {error}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse crossing table {path}: {error}")
    clocks = table.get("clocks")
    rows = table.get("crossing")
    if not clocks or not rows:
        raise CheckError(f"crossing table {path} needs a [clocks] table and [[crossing]] rows")
    for name, clock in clocks.items():
        if not isinstance(clock, dict) or set(clock) != {"net", "mhz"}:
            raise CheckError(f"clock {name} in {path} needs exactly net and mhz")
    for row in rows:
        if set(row) != {"signal", "from", "to", "method", "bound", "paths"}:
            raise CheckError(f"crossing row {row.get('signal', '?')} has fields {sorted(row)}")
        if row["bound"] not in BOUND_RULES:
            raise CheckError(f"crossing {row['signal']}: unknown bound '{row['bound']}'")
        if not row["paths"]:
            raise CheckError(f"crossing {row['signal']} names no cells")
        for crossing_path in row["paths"]:
            if set(crossing_path) != {"cells", "from", "to"}:
                raise CheckError(f"crossing {row['signal']}: a path needs exactly cells, from and to")
            for end in ("from", "to"):
                if row["bound"] != "not timed" and crossing_path[end] not in clocks:
                    raise CheckError(f"crossing {row['signal']}: unknown clock {crossing_path[end]}")
    return clocks, rows


def path_bound(row, crossing_path, clocks):
    period = {name: 1000.0 / clock["mhz"] for name, clock in clocks.items()}
    if row["bound"] == "shorter period":
        return min(period[crossing_path["from"]], period[crossing_path["to"]])
    if row["bound"] == "receiving period":
        return period[crossing_path["to"]]
    return None


def endpoints_of(report):
    timings = report.get("detailed_net_timings")
    if timings is None:
        raise CheckError("the report has no detailed_net_timings section (run nextpnr with "
                         "--detailed-timing-report)")
    endpoints = {}
    for net in timings:
        launch = clock_of(net["event"])
        for entry in net["endpoints"]:
            key = (entry["cell"], entry["port"])
            record = endpoints.setdefault(key, {"net": net["net"], "launch": launch, "captures": [],
                                                "delays": []})
            record["captures"].append(clock_of(entry["event"]))
            record["delays"].append(float(entry["delay"][1]))
    for (cell, port), record in endpoints.items():
        if len(set(record["captures"])) != 1:
            raise CheckError(f"endpoint {cell}.{port} is captured by more than one clock")
        record["capture"] = record["captures"][0]
        # one entry per launching clock: with one entry its clock is the net's, with more the
        # report does not say which entry belongs to which clock
        record["arrivals"] = len(record["delays"])
        record["foreign"] = record["arrivals"] > 1 or (record["launch"] not in ("<async>", record["capture"]))
        record["foreign"] &= record["capture"] != "<async>"
    return endpoints


def crossing_check(report, fmax, path):
    clocks, rows = load_crossings(path)
    for name, clock in clocks.items():
        if clock["net"] not in fmax:
            raise CheckError(f"clock {name} ({clock['net']}) is not in the report")
        if abs(fmax[clock["net"]]["constraint"] - clock["mhz"]) > 0.01:
            raise CheckError(f"clock {name} is constrained to {fmax[clock['net']]['constraint']:.2f} MHz, "
                             f"the crossing table says {clock['mhz']} MHz")
    endpoints = endpoints_of(report)

    prefixes = []
    for row in rows:
        for crossing_path in row["paths"]:
            prefixes.append((crossing_path["cells"], row, crossing_path))
    prefixes.sort(key=lambda item: -len(item[0]))

    claimed = {}
    for (cell, port), record in endpoints.items():
        owner = next((item for item in prefixes if cell.startswith(item[0])), None)
        if owner is not None:
            claimed.setdefault(id(owner[2]), []).append((cell, port, record))
        elif record["foreign"]:
            raise CheckError(f"unlisted crossing into {cell}.{port} (captured by {record['capture']}, "
                             f"reached from {record['launch'] if record['arrivals'] == 1 else 'several clocks'})")

    ok = True
    lines = ["crossing                        endpoints  worst ns  bound ns  verdict"]
    for row in rows:
        worst, bound, count, row_ok = None, None, 0, True
        for crossing_path in row["paths"]:
            found = claimed.get(id(crossing_path), [])
            if not found:
                raise CheckError(f"crossing '{row['signal']}': no cell of {crossing_path['cells']} in the "
                                 f"routed design")
            crossing = [item for item in found if item[2]["foreign"]]
            if row["bound"] == "not timed":
                if crossing:
                    cell, port, _ = crossing[0]
                    raise CheckError(f"crossing '{row['signal']}' is listed as not timed, but nextpnr times "
                                     f"{cell}.{port} from another clock")
                continue
            if not crossing:
                raise CheckError(f"crossing '{row['signal']}': the cells of {crossing_path['cells']} are "
                                 f"not reached from another clock")
            limit = path_bound(row, crossing_path, clocks)
            launch = clocks[crossing_path["from"]]["net"]
            capture = clocks[crossing_path["to"]]["net"]
            for cell, port, record in crossing:
                if record["capture"] != capture:
                    raise CheckError(f"crossing '{row['signal']}': {cell}.{port} is captured by "
                                     f"{record['capture']}, the table says {crossing_path['to']}")
                if record["arrivals"] == 1 and record["launch"] != launch:
                    raise CheckError(f"crossing '{row['signal']}': {cell}.{port} is reached from "
                                     f"{record['launch']}, the table says {crossing_path['from']}")
                # with several launching clocks the largest arrival is taken, which is never
                # below the arrival from the clock of the table
                delay = max(record["delays"])
                count += 1
                if worst is None or limit - delay < bound - worst:
                    worst, bound = delay, limit
                if delay > limit:
                    row_ok = False
                    lines.append(f"crossing '{row['signal']}': {cell}.{port} {delay:.2f} ns over "
                                 f"{limit:.2f} ns")
        if row["bound"] == "not timed":
            lines.append(f"{row['signal'][:34]:34} {'-':>5} {'-':>9} {'-':>9}  not timed")
            continue
        ok &= row_ok
        lines.append(f"{row['signal'][:34]:34} {count:5} {worst:9.2f} {bound:9.2f}  {'met' if row_ok else 'OVER'}")
    return ok, lines


def main(argv):
    if not argv or argv[0].startswith("--"):
        sys.exit(__doc__)
    report = read_json(argv[0], "report")
    print("\n".join(utilization_lines(report)))
    if "--pack" in argv:
        return 0

    log_path = option(argv, "--log")
    version_path = option(argv, "--tool-version")
    crossings_path = option(argv, "--crossings")
    if log_path is None or version_path is None:
        raise CheckError("a routed report needs --log and --tool-version, without which hold is not shown "
                         "to have been analysed")
    log = read_text(log_path, "log")
    version_text = read_text(version_path, "tool version")

    fmax_ok, lines = fmax_check(report)
    print("\n".join(lines))
    hold_ok, lines = hold_check(log, version_text, report["fmax"])
    print("\n".join(lines + crossing_delays(post_route_block(log))))
    crossing_ok = True
    if crossings_path is not None:
        crossing_ok, lines = crossing_check(report, report["fmax"], crossings_path)
        print("\n".join(lines))
    else:
        print("crossings: not checked, no crossing table given")
    ok = fmax_ok and hold_ok and crossing_ok
    print("timing: " + ("met" if ok else "NOT met"))
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"report_figures: {error}", file=sys.stderr)
        print("timing: NOT met")
        sys.exit(1)
