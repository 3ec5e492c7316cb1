#!/usr/bin/env python3
"""usage: check_docs.py FILE..."""
import io
import os
import sys
import tomllib

import docutils.core
import docutils.nodes
import docutils.utils

CROSSINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "fpga", "crossings.toml")


def text(node):
    return " ".join(node.astext().split())


def section_table(tree, title):
    for section in tree.findall(docutils.nodes.section):
        if text(section[0]) == title:
            tables = list(section.findall(docutils.nodes.table))
            if tables:
                rows = []
                for row in tables[0].findall(docutils.nodes.row):
                    if isinstance(row.parent, docutils.nodes.tbody):
                        rows.append([text(entry) for entry in row.findall(docutils.nodes.entry)])
                return rows
    return None


def bound_text(row, periods):
    if row["bound"] == "not timed":
        return "not timed"
    values = []
    for path in row["paths"]:
        if row["bound"] == "shorter period":
            value = min(periods[path["from"]], periods[path["to"]])
        else:
            value = periods[path["to"]]
        if value not in values:
            values.append(value)
    return ", ".join([row["bound"]] + [f"{value:g} ns" for value in values])


def crossing_errors(tree):
    # the crossing table of the FPGA manual against the table that the report step checks
    try:
        with open(CROSSINGS, "rb") as handle:
            table = tomllib.load(handle)
        clocks, rows = table["clocks"], table["crossing"]
        periods = {name: 1000.0 / clock["mhz"] for name, clock in clocks.items()}
        expected = [[row["signal"], row["from"], row["to"], row["method"], bound_text(row, periods)]
                    for row in rows]
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        return [f"cannot read the crossing table {CROSSINGS}: {error!r}"]

    errors = []
    manual = section_table(tree, "Clock domain crossings")
    if manual is None:
        return ["no table in section Clock domain crossings"]
    for index in range(max(len(manual), len(expected))):
        have = manual[index] if index < len(manual) else None
        want = expected[index] if index < len(expected) else None
        if have != want:
            errors.append(f"crossing row {index + 1}: manual {have}, crossing table {want}")

    manual_clocks = section_table(tree, "Clocks")
    if manual_clocks is None:
        return errors + ["no table in section Clocks"]
    listed = {row[0]: row[2] for row in manual_clocks if len(row) >= 3}
    for name, clock in clocks.items():
        if listed.get(name) != f"{clock['mhz']:g} MHz":
            errors.append(f"clock {name}: manual {listed.get(name)}, crossing table {clock['mhz']:g} MHz")
    return errors


def main(paths):
    if not paths:
        sys.exit(__doc__)
    failed = 0
    for path in paths:
        with open(path) as handle:
            source = handle.read()
        try:
            tree = docutils.core.publish_doctree(source, source_path=path,
                                                 settings_overrides={"halt_level": 2, "report_level": 2,
                                                                     "warning_stream": io.StringIO()})
        except docutils.utils.SystemMessage as message:
            print(str(message).splitlines()[0])
            failed += 1
            continue
        if os.path.basename(path) == "fpga.rst":
            errors = crossing_errors(tree)
            for error in errors:
                print(f"{path}: {error}")
            failed += bool(errors)
    print(f"check_docs: {len(paths) - failed} of {len(paths)} manuals parse cleanly and agree with their tables")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
