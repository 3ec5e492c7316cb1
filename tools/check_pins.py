#!/usr/bin/env python3
"""Check the pin constraints of the prototype against the Trellis iodb.

usage: tools/check_pins.py [--top rtl/fpga/nandina_fexp_top.sv] fpga/*.lpf
Exits non-zero on any missing, misplaced or unparsed pin constraint.
"""

import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANKS = {"usb_": {6, 7}, "sdram_": {2, 3}, "clk_osc": {2, 3}}

LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[\d.]+\s*MHZ\s*;$', re.I)
PORT_RE = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)*(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$")


def port_bits(path):
    text = open(path).read()
    match = re.search(r"module\s+nandina_fexp_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no port list of nandina_fexp_top")
    signals = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        port = PORT_RE.match(line)
        if not port:
            raise ValueError(f"{path}: cannot parse port line: {line.strip()}")
        msb, lsb, name = port.group(2), port.group(3), port.group(4)
        if msb is None:
            signals.append(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            signals += [f"{name}[{i}]" for i in range(low, high + 1)]
    if not signals:
        raise ValueError(f"{path}: empty port list")
    return signals


def read_lpf(paths):
    locate, iotype, errors = {}, {}, []
    for path in paths:
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#")[0].strip()
            if not line or line.upper().startswith(("BLOCK", "SYSCONFIG")):
                continue
            where = f"{path}:{number}"
            if m := LOCATE_RE.match(line):
                if m.group(1) in locate:
                    errors.append(f"{where}: second LOCATE for {m.group(1)}")
                locate[m.group(1)] = (m.group(2), where)
            elif m := IOBUF_RE.match(line):
                settings = dict(item.split("=") for item in m.group(2).split())
                iotype[m.group(1)] = (settings.get("IO_TYPE"), where)
            elif FREQUENCY_RE.match(line):
                pass
            else:
                errors.append(f"{where}: cannot parse: {line}")
    return locate, iotype, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/fpga/nandina_fexp_top.sv")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("lpf", nargs="+")
    args = parser.parse_args()

    try:
        signals = port_bits(args.top)
        database = json.load(open(args.database))
        package = database["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        locate, iotype, errors = read_lpf(args.lpf)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 1

    used = {}
    for signal in signals:
        if signal not in locate:
            errors.append(f"{signal}: no LOCATE")
            continue
        site, where = locate[signal]
        if site not in package:
            errors.append(f"{where}: {signal} on {site}, not a {PACKAGE} pin")
            continue
        pio = package[site]
        meta = metadata.get((pio["row"], pio["col"], pio["pio"]))
        if meta is None:
            errors.append(f"{where}: {site} has no PIO metadata")
            continue
        if site in used:
            errors.append(f"{where}: {site} used by {used[site]} and {signal}")
        used[site] = signal

        function = meta.get("function", "")
        for prefix, banks in BANKS.items():
            if signal.startswith(prefix) and meta["bank"] not in banks:
                errors.append(f"{where}: {signal} on {site} in bank {meta['bank']}, "
                              f"needs bank {sorted(banks)}")
        if signal in ("usb_clk", "clk_osc") and not function.startswith("PCLKT"):
            errors.append(f"{where}: {signal} on {site} ({function or 'plain I/O'}), "
                          "needs a primary clock input (PCLKT)")
        if signal.startswith("usb_") and signal != "usb_clk" and function.startswith("PCLK"):
            errors.append(f"{where}: {signal} takes clock pin {site}")

        standard, where_io = iotype.get(signal, (None, None))
        if standard != "LVCMOS33":
            errors.append(f"{where_io or signal}: {signal} IO_TYPE {standard}, needs LVCMOS33")

    for name, (site, where) in locate.items():
        if name not in signals:
            errors.append(f"{where}: LOCATE for {name}, which is not a top-level port")

    for error in errors:
        print(f"check_pins: {error}", file=sys.stderr)
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"check_pins: PASS, {len(signals)} signals on {len(used)} sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
