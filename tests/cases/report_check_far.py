# nextpnr --pre-place script: the gray count's synchronizer at the far corner from its source
ctx.createRectangularRegion("far", 110, 80, 120, 90)
ctx.createRectangularRegion("near", 2, 2, 12, 12)
for name, cell in ctx.cells:
    if name.startswith("sync_count."):
        ctx.constrainCellToRegion(name, "far")
    elif cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
        ctx.constrainCellToRegion(name, "near")
