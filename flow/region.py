# =============================================================================
# region.py : constrain every cell of a unit to one box
# =============================================================================
# Run by nextpnr-ecp5 --pre-place with REGION="x0 y0 x1 y1" (tiles, inclusive).
# An out-of-context unit then sees about the density it has in the full image.
import collections
import os

x0, y0, x1, y1 = (int(value) for value in os.environ["REGION"].split())
ctx.createRectangularRegion("unit_box", x0, y0, x1, y1)

sites = collections.Counter()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if x0 <= location.x <= x1 and y0 <= location.y <= y1:
        sites[str(ctx.getBelType(bel))] += 1

cells = collections.Counter()
for name, cell in ctx.cells:
    cells[str(cell.type)] += 1
    ctx.constrainCellToRegion(name, "unit_box")

for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
    share = 100.0 * cells[kind] / sites[kind] if sites[kind] else float("inf")
    print(f"region: {kind:14s} {cells[kind]:6d} of {sites[kind]:6d} sites ({share:.1f}%)")
    if cells[kind] > sites[kind]:
        raise RuntimeError(f"region: {kind} does not fit the box")
