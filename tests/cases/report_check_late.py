# nextpnr --pre-place script: the late clock's lut at the far corner, its flip-flops near the pins
ctx.createRectangularRegion("far", 110, 80, 120, 90)
ctx.createRectangularRegion("near", 2, 2, 12, 12)
ctx.constrainCellToRegion(ctx.nets["late_clock"].driver.cell.name, "far")
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "near")
