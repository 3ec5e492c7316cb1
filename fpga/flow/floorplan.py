# nextpnr-ecp5 --pre-place script: the floorplan of the prototype image
#
# The datapath is laid out bit-sliced across the die: bit i of every 384-bit bus sits at
# about the same column, so the buses run vertically between the units. The stores'
# 36-bit EBR columns go in ascending order along EBR row 22 (bank A of the three
# contexts side by side) and row 46 (bank B and the ROM column beside them), and each
# multiplier lane puts its digit products in ascending order along a DSP row, two lanes
# interleaved per row. The bridge logic sits at the left edge beside its pins and the
# SDRAM logic at the right edge.

STORE_COLUMNS = 11
MUL_ROWS = {0: (10, 0), 1: (10, 1), 2: (58, 0), 3: (58, 1)}

REGIONS = [
    ("bridge", (2, 47, 24, 92), ["pins.", "parser.", "builder.", "record.", "registers.", "monitor.",
                                 "reader."]),
    ("sdram", (102, 47, 124, 92), ["store."]),
]

sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, str(bel)))
for key in sites:
    sites[key].sort()

placed = {}


def pin(cell_name, kind, row, index):
    if cell_name not in placed.values() and cell_name in cells:
        bel = sites[(kind, row)][index][1]
        ctx.cells[cell_name].setAttr("BEL", bel)
        placed[bel] = cell_name
    else:
        raise RuntimeError(f"floorplan: cell {cell_name} missing or placed twice")


cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell.type

# store and ROM columns
engine = "subsystem.u_engine."
for column in range(STORE_COLUMNS):
    first = round(column * 52 / STORE_COLUMNS)
    for context in range(3):
        pin(f"{engine}u_store.g_context[{context}].u_bank_a.memory.0.{column}", "DP16KD", 22, first + context)
        pin(f"{engine}u_store.g_context[{context}].u_bank_b.memory.0.{column}", "DP16KD", 46, first + context)
    pin(f"{engine}u_rom.memory.0.{column}", "DP16KD", 46, first + 3)

# multiplier lanes: the quotient product first, then digit products 0 to 22
for lane, (row, offset) in MUL_ROWS.items():
    prefix = f"{engine}g_mul[{lane}].u_mul."
    quotient = [name for name, kind in cells.items()
                if kind == "MULT18X18D" and name.startswith(prefix) and ".g_row[" not in name]
    if len(quotient) != 1:
        raise RuntimeError(f"floorplan: lane {lane} has {len(quotient)} quotient multipliers")
    pin(quotient[0], "MULT18X18D", row, offset)
    for digit in range(23):
        pin(f"{prefix}g_row[{digit}].u_product.u_dsp", "MULT18X18D", row, 2 * (digit + 1) + offset)

unplaced = [name for name, kind in cells.items()
            if kind == "MULT18X18D" and name not in placed.values()]
if unplaced:
    raise RuntimeError(f"floorplan: multipliers without a site: {unplaced[:4]}")
print(f"floorplan: {len(placed)} memories and multipliers pinned")

# regions
for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, _, _ in REGIONS}
for cell_name in cells:
    for name, _, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: region {name} matched no cell")
