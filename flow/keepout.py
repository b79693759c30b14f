# nextpnr-ecp5 --pre-place script: every cell of the base image is kept out of the area that the
# per-port histograms of the upgrade will take (doc/floorplan.rst).
import re

KEEPOUT = (2, 51, 23, 92)  # x0, y0, x1, y1 in tiles, inclusive

x0, y0, x1, y1 = KEEPOUT
ctx.createRectangularRegion("base", 0, 0, 0, 0)
kept_out = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if x0 <= location.x <= x1 and y0 <= location.y <= y1:
        kept_out += 1
        continue
    ctx.addBelToRegion("base", bel)

constrained = 0
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, "base")
    constrained += 1

print(f"keepout: {kept_out} bels in X{x0}..{x1} Y{y0}..{y1} kept free of {constrained} cells")
