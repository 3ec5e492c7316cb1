# nextpnr-ecp5 --pre-place script: the floorplan of the prototype image
#
# The datapath is laid out bit-sliced across the die: bit i of every 384-bit bus sits at
# about the same column, so the buses run vertically between the units. The stores'
# 36-bit EBR columns go in ascending order along EBR row 22 (bank A of the three
# contexts side by side) and row 46 (bank B and the ROM column beside them), and each
# multiplier lane puts its digit products in ascending order along a DSP row, two lanes
# interleaved per row. The bridge logic sits at the left edge beside its pins and the
# SDRAM logic at the right edge.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_rams import microprogram_sites, store_sites

MUL_ROWS = {0: (10, 0), 1: (10, 1), 2: (58, 0), 3: (58, 1)}

# region, box, cells by name, the clock of its side of a crossing buffer, and the edge it sits on
REGIONS = [
    ("bridge", (2, 47, 24, 92), ["pins.", "parser.", "builder.", "record.", "registers.", "monitor.",
                                 "reader.", "register_record."], "usb_clk", "left"),
    ("sdram", (102, 47, 124, 92), ["store.", "sync_sdram."], "clk_sdram", "right"),
]

# crossing buffers: the side clocked by the region's clock goes in that region, with the buffer's
# distributed memory, or only the registers of the memory's write port, where marked, and the
# block RAMs take the EBR row given, from the first site counted from the region's edge. Row 46
# starts with store column 0 at the left edge, so the bridge buffers use row 70 and the readback
# buffer row 82. The trace buffer's 17 block RAMs hold two bits each, in bit order, and drive the
# SDRAM data pins directly, whose low bits lie lowest on the right edge; the first nine take row
# 70 from the right edge and the rest row 82. Its SDRAM side goes in the sdram region. The
# readback request buffer has a side in each region: its bridge side stays by the bridge, because
# the reader reads its ready, and its memory goes with the SDRAM side, whose read address follows
# the trace store's choice in the same cycle. The readback buffer's write side goes with the
# trace store, whose chunk choice drives it, and its block RAMs stay by the bridge, whose read
# address is the slower path. The registers of their write port stay with the trace store as
# well, so that the crossing of the die is the one net from each register to the block RAMs
# (the placer put most address registers by the block RAMs, behind the chunk choice). The
# readback request buffer's bridge side leaves its write-port registers to the placer.
CROSSINGS = [
    ("job_buffer", "bridge", (70, 0), "memory"),
    ("result_buffer", "bridge", (70, 2), "memory"),
    ("request_buffer", "bridge", None, "memory"),
    ("answer_buffer", "bridge", None, "memory"),
    ("readback_buffer", "bridge", (82, 0), "memory"),
    ("readback_buffer", "sdram", None, "write port"),
    ("readback_request_buffer", "bridge", None, None),
    ("readback_request_buffer", "sdram", None, "memory"),
    ("trace_buffer", "sdram", [(70, 0), (82, 0)], "memory"),
]
WRITE_PORT = (".write_address", ".write_data", ".write_pending")


def write_port(cell_name):
    return any(part in cell_name for part in WRITE_PORT)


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
    bel = sites[(kind, row)][index][1]
    if cell_name not in cells or cell_name in placed.values():
        raise RuntimeError(f"floorplan: cell {cell_name} missing or placed twice")
    if bel in placed:
        raise RuntimeError(f"floorplan: {cell_name} and {placed[bel]} both on {bel}")
    ctx.cells[cell_name].setAttr("BEL", bel)
    placed[bel] = cell_name


cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell.type

# store and ROM columns, and the microprogram store
engine = "subsystem.u_engine."
for cell_name, row, index in store_sites(f"{engine}u_store.", f"{engine}u_rom."):
    pin(cell_name, "DP16KD", row, index)
for cell_name, row, index in microprogram_sites(cells, f"{engine}u_sequencer.u_uprog.", sites[("DP16KD", 82)]):
    pin(cell_name, "DP16KD", row, index)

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

# crossing buffer block RAMs, in name order along the row from the region's edge
edges = {name: edge for name, _, _, _, edge in REGIONS}
for buffer, region, ebr, holds in CROSSINGS:
    if holds != "memory":
        continue
    memories = sorted((name for name, kind in cells.items()
                       if kind == "DP16KD" and name.startswith(buffer + ".")),
                      key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    if ebr is None:
        if memories:
            raise RuntimeError(f"floorplan: {buffer} has block RAMs {memories[:2]} but no row")
        continue
    if not memories:
        raise RuntimeError(f"floorplan: {buffer} has no block RAM")
    rows = ebr if isinstance(ebr, list) else [ebr]
    share = -(-len(memories) // len(rows))
    for offset, name in enumerate(memories):
        row, first = rows[offset // share]
        index = first + offset % share
        pin(name, "DP16KD", row, index if edges[region] == "left" else -1 - index)
print(f"floorplan: {len(placed)} memories and multipliers pinned")


# one side of a crossing buffer: its flip-flops on that side's clock, its distributed memory,
# the logic that feeds them, logic whose every load is already on that side, and carry chains
# that continue from it. The nextpnr containers are walked with plain loops, because their
# iterators cannot be taken again inside a comprehension.
def wiring(cell_name):
    drivers, loads = {}, []
    for entry in ctx.cells[cell_name].ports:
        net = entry.second.net
        if net is None:
            continue
        source = net.driver.cell
        if source is not None and source.name == cell_name:
            for user in net.users:
                if user.cell is not None:
                    loads.append(user.cell.name)
        else:
            drivers[str(entry.first)] = (source.name if source is not None else None, net.name)
    return drivers, loads


def side_cells(buffer, clock, prefixes, holds):
    members = {name: kind for name, kind in cells.items() if name.startswith(buffer + ".")}
    links = {name: wiring(name) for name in members}
    side = set()
    for name, kind in members.items():
        drivers, _ = links[name]
        if kind == "TRELLIS_FF" and clock in drivers.get("CLK", (None, ""))[1]:
            if holds is not None or not write_port(name):
                side.add(name)
        elif holds == "memory" and ".memory." in name and kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            side.add(name)
    if holds == "write port" and not any(cells[name] == "TRELLIS_FF" and write_port(name) for name in side):
        raise RuntimeError(f"floorplan: {buffer} has no write-port register on {clock}")
    memory = {name for name, kind in members.items()
              if ".memory." in name and kind in ("TRELLIS_COMB", "TRELLIS_RAMW")}

    def on_side(load):
        return load in side or any(load.startswith(prefix) for prefix in prefixes)

    changed = True
    while changed:
        changed = False
        for name, kind in members.items():
            if name in side or kind != "TRELLIS_COMB":
                continue
            drivers, loads = links[name]
            if name in memory or holds is None and write_port(name):
                continue
            chained = drivers.get("FCI", (None, ""))[0] in side
            if chained or any(load in side for load in loads) or (loads and all(map(on_side, loads))):
                side.add(name)
                changed = True
    return side


# regions
for name, (x0, y0, x1, y1), _, _, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, _, _, _, _ in REGIONS}
for cell_name in cells:
    for name, _, prefixes, _, _ in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

regions = {name: (prefixes, clock) for name, _, prefixes, clock, _ in REGIONS}
sides = {}
for buffer, region, _, holds in CROSSINGS:
    prefixes, clock = regions[region]
    side = side_cells(buffer, clock, prefixes, holds)
    if not any(cells[name] == "TRELLIS_FF" for name in side):
        raise RuntimeError(f"floorplan: {buffer} has no flip-flop on {clock}")
    for cell_name in side:
        if sides.setdefault(cell_name, region) != region:
            raise RuntimeError(f"floorplan: {cell_name} falls in regions {sides[cell_name]} and {region}")
        ctx.constrainCellToRegion(cell_name, region)
    counts[region] += len(side)
    print(f"floorplan: {len(side)} cells of {buffer} in region {region}")

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: region {name} matched no cell")
