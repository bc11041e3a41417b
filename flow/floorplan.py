# =============================================================================
# floorplan.py : one placement region per stripe channel
# =============================================================================
# Run by nextpnr-ecp5 --pre-place. Each channel's cells are kept in a box of
# its own, so its labeler and estimator stay compact; every other cell is free.
# Channels 0 to 3 run left to right along the top half, 4 to 7 right to left
# along the bottom half, so neighbouring stripes share an edge for the seams.
# The bottom half has one multiplier row of 52 sites, so its column cuts give
# each box exactly 13, the channel's count. BOXES may replace the plan with
# "stripe x0 y0 x1 y1" entries separated by commas.
import collections
import os

boxes = {
    0: (2, 2, 31, 47),   1: (32, 2, 61, 47),  2: (62, 2, 91, 47),  3: (92, 2, 124, 47),
    7: (2, 48, 31, 93),  6: (32, 48, 61, 93), 5: (62, 48, 91, 93), 4: (92, 48, 124, 93),
}
if os.environ.get("BOXES"):
    boxes = {}
    for entry in os.environ["BOXES"].split(","):
        stripe, x0, y0, x1, y1 = (int(value) for value in entry.split())
        boxes[stripe] = (x0, y0, x1, y1)

kinds = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
sites = {stripe: collections.Counter() for stripe in boxes}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    kind = str(ctx.getBelType(bel))
    if kind not in kinds:
        continue
    for stripe, (x0, y0, x1, y1) in boxes.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[stripe][kind] += 1

for stripe, (x0, y0, x1, y1) in boxes.items():
    ctx.createRectangularRegion(f"channel_{stripe}", x0, y0, x1, y1)

def stripe_of(name):
    for stripe in boxes:
        if name.startswith(f"pipeline.g_stripe[{stripe}].channel."):
            return stripe
    return None

# Yosys merges equal logic of the eight channels into one cell, named after one
# of them, and the packer may pair such a LUT with a flip-flop of another
# channel or outside every channel. Both cells of a pair across a boundary are
# left free, because a box cannot hold a pair whose halves belong elsewhere.
free = set()
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "DI" not in cell.ports:
        continue
    net = cell.ports["DI"].net
    if net is None or net.driver.cell is None:
        continue
    source = net.driver.cell.name
    if stripe_of(source) != stripe_of(name):
        free.update((source, name))

cells = {stripe: collections.Counter() for stripe in boxes}
for name, cell in ctx.cells:
    stripe = stripe_of(name)
    if stripe is None or name in free:
        continue
    ctx.constrainCellToRegion(name, f"channel_{stripe}")
    cells[stripe][str(cell.type)] += 1
print(f"floorplan: {len(free)} cells of flip-flop pairs across a box boundary left free")

short = []
for stripe in sorted(boxes):
    shares = "  ".join(f"{kind} {cells[stripe][kind]}/{sites[stripe][kind]}" for kind in kinds)
    print(f"floorplan: channel {stripe} in {boxes[stripe]}: {shares}")
    if sum(cells[stripe].values()) == 0:
        short.append(f"channel {stripe} has no cell")
    short += [f"channel {stripe} needs {cells[stripe][kind]} {kind}, its box has {sites[stripe][kind]}"
              for kind in kinds if cells[stripe][kind] > sites[stripe][kind]]
if short:
    raise RuntimeError("floorplan: " + "; ".join(short))
