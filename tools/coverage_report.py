#!/usr/bin/env python3
"""usage: coverage_report.py COVERAGE_DAT [--minimum PERCENT] [--root DIR] [--uncovered FILE]
                          [--compiled LIST] [--no-points PATH=REASON]...

Line coverage per RTL file from a Verilator coverage file (merged or not). A line counts as
covered when every line or branch point placed on it was reached, which is the blank mark of
verilator_coverage --annotate. Lines where only some points were reached are counted apart.
A file without points is accepted when the list of compiled files names it (it then holds only
declarations, assignments and instances) or when --no-points gives the reason. The exit code is 1
when the total is below the minimum, when any line of the file cannot be parsed, or when an RTL
file has no point and is neither compiled nor named with --no-points.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

SCOPES = ("rtl/core", "rtl/fpga", "rtl/fpga/wrappers", "rtl/asic")
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"coverage_report: {message}", file=sys.stderr)
    sys.exit(1)


def parse_point(text):
    fields = {}
    for item in text.split("\x01"):
        if not item:
            continue
        if "\x02" not in item:
            return None
        key, value = item.split("\x02", 1)
        fields[key] = value
    return fields


def span_lines(first, span):
    lines = {first}
    for part in filter(None, span.split(",")):
        if "-" in part:
            low, high = part.split("-", 1)
            lines.update(range(int(low), int(high) + 1))
        else:
            lines.add(int(part))
    return lines


def read_points(path, root):
    # (file, line) -> list of counts
    marks = defaultdict(list)
    others = 0
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n")
        if header != "# SystemC::Coverage-3":
            fail(f"{path}: unknown header {header!r}")
        for number, raw in enumerate(handle, start=2):
            line = raw.rstrip("\n")
            match = POINT.match(line)
            fields = parse_point(match.group(1)) if match else None
            if fields is None or not {"f", "l", "page"} <= fields.keys():
                fail(f"{path}:{number}: cannot parse {line[:120]!r}")
            if not fields["page"].startswith(("v_line/", "v_branch/")):
                others += 1
                continue
            try:
                first = int(fields["l"])
                lines = span_lines(first, fields.get("S", ""))
            except ValueError:
                fail(f"{path}:{number}: bad line field {line[:120]!r}")
            name = fields["f"]
            # resolve links on both sides, because the build folder can be a link
            if os.path.isabs(name):
                name = os.path.relpath(os.path.realpath(name), root)
            name = os.path.normpath(name)
            for index in lines:
                marks[(name, index)].append(int(match.group(2)))
    return marks, others


def in_scope(name):
    return os.path.dirname(name) in SCOPES


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("dat")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--root", default=".")
    parser.add_argument("--uncovered")
    parser.add_argument("--compiled")
    parser.add_argument("--no-points", action="append", default=[])
    options = parser.parse_args()
    root = os.path.realpath(options.root)

    excused = {}
    for item in options.no_points:
        if "=" not in item:
            fail(f"--no-points needs PATH=REASON, got {item!r}")
        path, reason = item.split("=", 1)
        excused[os.path.normpath(path)] = reason

    compiled = set()
    if options.compiled:
        try:
            with open(options.compiled) as listing:
                compiled = {os.path.normpath(line.strip()) for line in listing if line.strip()}
        except OSError as error:
            fail(f"cannot read {options.compiled}: {error}")

    marks, others = read_points(options.dat, root)

    # per file: lines with points, fully reached, partly reached
    files = defaultdict(lambda: [0, 0, 0])
    missed = defaultdict(list)
    outside = set()
    for (name, index), counts in sorted(marks.items()):
        if not in_scope(name):
            outside.add(name)
            continue
        reached = sum(1 for count in counts if count > 0)
        entry = files[name]
        entry[0] += 1
        if reached == len(counts):
            entry[1] += 1
        else:
            entry[2] += reached > 0
            missed[name].append((index, "~" if reached else "%"))

    present = set()
    for scope in SCOPES:
        folder = os.path.join(root, scope)
        if os.path.isdir(folder):
            present.update(os.path.join(scope, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if not files:
        fail("no RTL line point in the coverage file")

    status = 0
    print(f"{'file':40s} {'lines':>6s} {'full':>6s} {'part':>5s} {'none':>5s} {'full %':>7s}")
    total = [0, 0, 0]
    for name in sorted(present | set(files)):
        if name not in files:
            if name in excused:
                print(f"{name:40s} no points ({excused[name]})")
            elif name in compiled:
                print(f"{name:40s} no points (declarations, assignments and instances only)")
            else:
                print(f"{name:40s} no points, not in any coverage build")
                status = 1
            continue
        lines, full, part = files[name]
        none = lines - full - part
        for position in range(3):
            total[position] += files[name][position]
        print(f"{name:40s} {lines:6d} {full:6d} {part:5d} {none:5d} {100.0 * full / lines:6.1f}%")
    lines, full, part = total
    percent = 100.0 * full / lines
    print(f"{'total':40s} {lines:6d} {full:6d} {part:5d} {lines - full - part:5d} {percent:6.1f}%")
    print(f"lines reached at least in part: {100.0 * (full + part) / lines:.1f}%, "
          f"points of other kinds ignored: {others}")
    print(f"files outside the RTL folders, not counted: {' '.join(sorted(outside)) or 'none'}")

    if options.uncovered:
        with open(options.uncovered, "w") as listing:
            for name in sorted(missed):
                try:
                    with open(os.path.join(root, name), encoding="utf-8", errors="replace") as source:
                        text = source.read().split("\n")
                except OSError:
                    text = []
                for index, mark in missed[name]:
                    body = text[index - 1].rstrip() if index <= len(text) else ""
                    listing.write(f"{name}:{index}: {mark} {body}\n")

    if percent < options.minimum:
        print(f"coverage FAIL: {percent:.1f}% of lines fully covered, minimum {options.minimum:g}%")
        status = 1
    elif status:
        print("coverage FAIL: RTL files without coverage points")
    else:
        print(f"coverage PASS: {percent:.1f}% of lines fully covered, minimum {options.minimum:g}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
