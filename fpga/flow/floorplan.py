# nextpnr-ecp5 --pre-place script: the floorplan of the prototype image
# lanes 0 and 1 take the two halves of DSP row 10, lanes 2 and 3 those of row 34,
# the stores and their steering the band around EBR rows 22 and 46, the bridge the
# left edge beside its pins and the SDRAM logic the right edge

REGIONS = [
    ("lane0", (0, 1, 62, 21), ["subsystem.u_engine.g_mul[0]."]),
    ("lane1", (63, 1, 125, 21), ["subsystem.u_engine.g_mul[1]."]),
    ("lane2", (0, 23, 62, 45), ["subsystem.u_engine.g_mul[2]."]),
    ("lane3", (63, 23, 125, 45), ["subsystem.u_engine.g_mul[3]."]),
    ("steering", (0, 12, 125, 56),
     ["subsystem.u_engine.u_store.", "subsystem.u_engine.u_operand.", "subsystem.u_engine.u_writeback."]),
    ("bridge", (1, 47, 24, 92),
     ["pins.", "parser.", "builder.", "record.", "registers.", "monitor."]),
    ("sdram", (102, 47, 125, 92), ["sdram.", "trace."]),
]

for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, _, _ in REGIONS}
for cell_name, cell in ctx.cells:
    for name, _, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: region {name} matched no cell")
