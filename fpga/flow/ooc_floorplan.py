# nextpnr-ecp5 --pre-place script for out-of-context runs: the block RAMs of the store, the ROM and
# the microprogram store take their sites in the image, and the logic is left to the placer. A unit
# run alone has them under its own instance names (u_store, u_rom, u_uprog).

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_rams import microprogram_sites, store_sites

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, str(bel)))
for row in rows.values():
    row.sort()

cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell.type
memories = {name for name, kind in cells.items() if kind == "DP16KD"}


def present(prefix):
    return any(name.startswith(prefix) for name in memories)


wanted = []
if present("u_store."):
    wanted += store_sites("u_store.", "u_rom." if present("u_rom.") else None)
if present("u_uprog."):
    wanted += microprogram_sites(cells, "u_uprog.", rows[82])

placed = {}
for cell_name, row, index in wanted:
    bel = rows[row][index][1]
    if cell_name not in memories or cell_name in placed.values() or bel in placed:
        raise RuntimeError(f"ooc floorplan: {cell_name} missing, or placed twice, or {bel} taken")
    ctx.cells[cell_name].setAttr("BEL", bel)
    placed[bel] = cell_name

# a block RAM left out would let the static placer stack it again
left = sorted(memories - set(placed.values()))
if not placed or left:
    raise RuntimeError(f"ooc floorplan: {len(placed)} block RAMs pinned, without a site: {left[:4]}")
print(f"ooc floorplan: {len(placed)} block RAMs pinned")
