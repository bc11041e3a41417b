# =============================================================================
# floorplan.py : placement regions of the stripe channels and sys units
# =============================================================================
# Run by nextpnr-ecp5 --pre-place. Each channel's cells are kept in a box of
# its own, so its labeler and estimator stay compact. Channels 0 to 3 run left
# to right along the top half, 4 to 7 right to left along the bottom half, so
# neighbouring stripes share an edge for the seams. The bottom half has one
# multiplier row of 52 sites, 13 DSP blocks of four, and three blocks straddle
# the column cuts. Bottom boxes that took exactly their 13 sites left two
# channels sharing a block, and the static placer's strict legaliser then never
# finished, so the bottom boxes reach up to row 30 and take the multiplier row
# at y 34 as well, overlapping the top boxes there.
#
# The sys units get boxes by their pins: the SRAM controller, the counting core
# and the record stage under the SRAM pins along the top edge, the MAC by the
# PHY pins on the right edge. The event sort sits at the centre, where the
# channel boxes meet, so its inputs travel at most half the die. These boxes
# overlap the channel boxes, which the placer shares out.
#
# BOXES may replace the channel plan with "stripe x0 y0 x1 y1" entries
# separated by commas. The sys boxes are used only with SYS_FLOORPLAN=1: the
# static placer's global phase does not see regions, and its strict legaliser,
# which must then pull every bound cell into its box, did not finish with them
# on any seed tried.
# FLOORPLAN_REGIONS names a file that receives every region for the picture.
# FLOORPLAN_KINDS, a list of cell types separated by spaces, holds only those
# cells of the channels in their boxes (MULT18X18D DP16KD: each channel's
# multipliers and block RAMs stay by the channel's box, and its logic is free
# to follow them); unset, every movable cell is held.
import collections
import os

boxes = {
    0: (2, 2, 31, 47),   1: (32, 2, 61, 47),  2: (62, 2, 91, 47),  3: (92, 2, 124, 47),
    7: (2, 30, 31, 93),  6: (32, 30, 61, 93), 5: (62, 30, 91, 93), 4: (92, 30, 124, 93),
}
if os.environ.get("BOXES"):
    boxes = {}
    for entry in os.environ["BOXES"].split(","):
        stripe, x0, y0, x1, y1 = (int(value) for value in entry.split())
        boxes[stripe] = (x0, y0, x1, y1)

# region name, box, cell name prefixes
regions = [(f"channel_{stripe}", box, (f"pipeline.g_stripe[{stripe}].channel.",))
           for stripe, box in sorted(boxes.items())]
sys_regions = [
    ("memory", (34, 1, 106, 22), ("variant.", "shell.sram.", "pipeline.record_stage.")),
    ("mac",    (100, 38, 125, 66), ("shell.mac.",)),
    ("sort",   (46, 38, 80, 57), ("pipeline.sort.",)),
]
if os.environ.get("SYS_FLOORPLAN", "0") == "1":
    regions += sys_regions
# SHELL_FLOORPLAN=1 holds only the MAC's block RAMs (receive FIFO, transmit
# ring, register mirror, loss totals) in the box by the PHY pins (x 126, rows
# 47 to 56), so the register file and the settings crossing's sys side follow
# them there instead of spreading over the die, as they did in the shell-free
# placements that shell maps were taken from.
KINDS_OF = {}
if os.environ.get("SHELL_FLOORPLAN", "0") == "1":
    if os.environ.get("SYS_FLOORPLAN", "0") == "1":
        raise RuntimeError("floorplan: SHELL_FLOORPLAN and SYS_FLOORPLAN both bind the MAC")
    regions.append(("mac_memory", (100, 38, 125, 66), ("shell.mac.",)))
    KINDS_OF["mac_memory"] = {"DP16KD"}
# MERGE_FLOORPLAN=1 holds the multipliers of the merge unit's moments and of
# the seam estimator (11) in a box under the merge logic, which the placer
# puts about the die's centre column in its lower half. Left free they went
# to the sites the channel boxes left, up to 50 columns away (027971a, seeds 4
# and 5 with the map: stripe_clk 82.19 and 87.21 MHz on a moment register into
# its multiplier's output register, 11.91 and 11.21 ns with no LUT).
if os.environ.get("MERGE_FLOORPLAN", "0") == "1":
    regions.append(("merge_multipliers", (40, 50, 86, 93),
                    ("pipeline.merge.", "pipeline.seam_estimator.")))
    KINDS_OF["merge_multipliers"] = {"MULT18X18D"}
# VARIANT_FLOORPLAN=1 holds the variant core's block RAMs (the packetizer's
# buffer, two blocks in either image) in the block RAM row nearest the SRAM
# pins, right of centre, by the packetizer logic. Left free they went to any
# site the channel boxes left, up to row 70 (6af9c97 seed 1 with the map:
# 8.69 ns from the buffer's fill count to its read pointer, 7.75 ns of it
# wire, the worst sys_clk path of the run).
if os.environ.get("VARIANT_FLOORPLAN", "0") == "1":
    if os.environ.get("SYS_FLOORPLAN", "0") == "1":
        raise RuntimeError("floorplan: VARIANT_FLOORPLAN and SYS_FLOORPLAN both bind the variant core")
    regions.append(("variant_memory", (80, 20, 124, 24), ("variant.",)))
    KINDS_OF["variant_memory"] = {"DP16KD"}
# The sys boxes overlap the channel boxes, and their block RAMs and multipliers
# are left free, in case the channels took those sites inside a sys box before
# the sys cells bound to it were placed. That did not make the sys boxes
# legalise either.
LOGIC_ONLY = {name for name, _, _ in sys_regions}

kinds = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
sites = {name: collections.Counter() for name, _, _ in regions}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    kind = str(ctx.getBelType(bel))
    if kind not in kinds:
        continue
    for name, (x0, y0, x1, y1), _ in regions:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

for name, (x0, y0, x1, y1), _ in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

def region_of(cell_name):
    for name, _, prefixes in regions:
        if cell_name.startswith(prefixes):
            return name
    return None

region = {}
for name, cell in ctx.cells:
    region[name] = region_of(name)

# The packer adds carry cells of its own at the ends of a chain, named after
# nothing in the source, and the placer must keep a chain in one piece. A chain
# goes to the one region its other cells name, and is left free if they name
# two.
carry_driver = {}
for name, cell in ctx.cells:
    if "FCO" in cell.ports and cell.ports["FCO"].net is not None:
        carry_driver[cell.ports["FCO"].net.name] = name
carry_next = {}
for name, cell in ctx.cells:
    if "FCI" in cell.ports and cell.ports["FCI"].net is not None:
        source = carry_driver.get(cell.ports["FCI"].net.name)
        if source is not None:
            carry_next[source] = name
chains = []
for head in set(carry_next) - set(carry_next.values()):
    chain = [head]
    while chain[-1] in carry_next:
        chain.append(carry_next[chain[-1]])
    chains.append(chain)
split_chains = 0
for chain in chains:
    named = {region[member] for member in chain} - {None}
    if len(named) > 1:
        split_chains += 1
    target = named.pop() if len(named) == 1 else None
    for member in chain:
        region[member] = target

# Yosys merges equal logic of the eight channels into one cell, named after one
# of them, and the packer may pair such a LUT with a flip-flop of another
# region or outside every region. Both cells of a pair across a boundary are
# left free, because a box cannot hold a pair whose halves belong elsewhere.
pairs = []
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF" and "DI" in cell.ports:
        net = cell.ports["DI"].net
        if net is not None and net.driver.cell is not None:
            pairs.append((net.driver.cell.name, name))
free = set()
changed = True
while changed:
    changed = False
    for source, sink in pairs:
        if (sink not in free or source not in free) and \
           (None if source in free else region[source]) != (None if sink in free else region[sink]):
            free.update((source, sink))
            changed = True
    for chain in chains:
        if free.intersection(chain) and not free.issuperset(chain):
            free.update(chain)
            changed = True

# I/O cells, their IOLOGIC and the clock buffers stay on their own sites
movable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
if os.environ.get("FLOORPLAN_KINDS"):
    held = set(os.environ["FLOORPLAN_KINDS"].split())
    if not held <= movable:
        raise RuntimeError(f"floorplan: FLOORPLAN_KINDS names {sorted(held - movable)}, "
                           f"not one of {sorted(movable)}")
    movable = held
cells = {name: collections.Counter() for name, _, _ in regions}
for name, cell in ctx.cells:
    if region[name] is None or name in free or str(cell.type) not in movable:
        continue
    if region[name] in LOGIC_ONLY and str(cell.type) in ("DP16KD", "MULT18X18D"):
        continue
    if region[name] in KINDS_OF and str(cell.type) not in KINDS_OF[region[name]]:
        continue
    ctx.constrainCellToRegion(name, region[name])
    cells[region[name]][str(cell.type)] += 1
print(f"floorplan: {len(chains)} carry chains, {split_chains} across two regions left free")
print(f"floorplan: {len(free)} cells of flip-flop pairs across a box boundary left free")

short = []
for name, box, _ in regions:
    shares = "  ".join(f"{kind} {cells[name][kind]}/{sites[name][kind]}" for kind in kinds)
    print(f"floorplan: {name} in {box}: {shares}")
    if sum(cells[name].values()) == 0:
        short.append(f"{name} has no cell")
    short += [f"{name} needs {cells[name][kind]} {kind}, its box has {sites[name][kind]}"
              for kind in kinds if cells[name][kind] > sites[name][kind]]
if short:
    raise RuntimeError("floorplan: " + "; ".join(short))

if os.environ.get("FLOORPLAN_REGIONS"):
    with open(os.environ["FLOORPLAN_REGIONS"], "w") as handle:
        for name, (x0, y0, x1, y1), _ in regions:
            handle.write(f"{name} {x0} {y0} {x1} {y1}\n")
