# nextpnr-ecp5 --pre-place script: the cells of the per-port histograms are placed inside their area
# on the left edge and every other cell outside it (doc/floorplan.rst).
import re

AREA = (2, 51, 23, 92)  # x0, y0, x1, y1 in tiles, inclusive
HISTOGRAM_CELLS = r"^u_cell_core\.(u_hist\.|hist_stage_)"  # the unit and its last register stage

x0, y0, x1, y1 = AREA
ctx.createRectangularRegion("base", 0, 0, 0, 0)
ctx.createRectangularRegion("histogram", x0, y0, x0, y0)
inside = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if x0 <= location.x <= x1 and y0 <= location.y <= y1:
        ctx.addBelToRegion("histogram", bel)
        inside += 1
    else:
        ctx.addBelToRegion("base", bel)

# GROUPS
# The packer splits long carry chains with cells of its own ($nextpnr_CCU2C_n), and a flip-flop fed
# on DI by a LUT is placed in that LUT's slice. Neither can be placed across two regions, so every
# cell of a chain or of a LUT and its DI flip-flops takes the region that most of its named cells ask.
chain_of = {}


def root(name):
    while chain_of.get(name, name) != name:
        name = chain_of[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name not in ("FCI", "DI") or port.net is None or port.net.driver.cell is None:
            continue
        if port_name == "FCI" or port.net.driver.cell.type == "TRELLIS_COMB":
            chain_of[root(port.net.driver.cell.name)] = root(name)

histogram = re.compile(HISTOGRAM_CELLS)
votes = {}
for name, cell in ctx.cells:
    if name.startswith("$nextpnr_"):
        continue
    tally = votes.setdefault(root(name), [0, 0])
    tally[0 if histogram.match(name) else 1] += 1

counts = {"base": 0, "histogram": 0}
for name, cell in ctx.cells:
    histogram_cells, base_cells = votes.get(root(name), [0, 1])
    region = "histogram" if histogram_cells > base_cells else "base"
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print(f"keepout: {inside} bels in X{x0}..{x1} Y{y0}..{y1} take {counts['histogram']} histogram cells, "
      f"the rest take {counts['base']} base cells")
