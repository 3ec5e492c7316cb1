#!/usr/bin/env python3
"""usage: unit_utilization.py STAT_JSON [TOP]"""
import json
import sys

# LUT4 equivalents: a CCU2C holds two LUT4s
WEIGHTS = {
    "LUT4": ("lut", 1), "CCU2C": ("lut", 2), "TRELLIS_DPR16X4": ("lut", 4),
    "TRELLIS_FF": ("ff", 1), "DP16KD": ("ebr", 1), "PDPW16KD": ("ebr", 1),
    "MULT18X18D": ("mult", 1), "ALU54B": ("alu", 1),
}
FIELDS = ("lut", "ff", "ebr", "mult")


def main(argv):
    if not argv:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        modules = json.load(handle).get("modules")
    if not modules:
        sys.exit("unit_utilization: no modules section in the stat report")
    modules = {name.lstrip("\\"): data for name, data in modules.items()}

    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        sums = dict.fromkeys(FIELDS + ("alu",), 0)
        for cell, count in modules[name].get("num_cells_by_type", {}).items():
            cell = cell.lstrip("\\")
            if cell in modules:
                for field, value in total(cell).items():
                    sums[field] += count * value
            elif cell in WEIGHTS:
                field, weight = WEIGHTS[cell]
                sums[field] += count * weight
        totals[name] = sums
        return sums

    instances = {name: 0 for name in modules}
    for data in modules.values():
        for cell, count in data.get("num_cells_by_type", {}).items():
            cell = cell.lstrip("\\")
            if cell in instances:
                instances[cell] += count

    print(f"{'module':40} {'inst':>5} {'LUT4':>8} {'FF':>8} {'EBR':>5} {'MULT18':>6}")
    for name in sorted(modules, key=lambda item: -total(item)["lut"]):
        sums = total(name)
        print(f"{name[:40]:40} {instances[name]:5} {sums['lut']:8} {sums['ff']:8} "
              f"{sums['ebr']:5} {sums['mult']:6}")


if __name__ == "__main__":
    main(sys.argv[1:])
