# =============================================================================
# apply_shell_placement.py : fix shell cells to their sites in nextpnr
# =============================================================================
# Run by nextpnr-ecp5 --pre-place with SHELL_MAP naming the map. Cells are bound
# after packing, because the packer splits carry cells and would give both
# halves one site if the map were applied as BEL attributes before it.
import json
import os

placement = json.load(open(os.environ["SHELL_MAP"]))
bound = 0
for name, cell in ctx.cells:
    site = placement.get(name)
    if site is None:
        continue
    # The packer gives the edge-clock cells a BEL attribute from the pins, and
    # the placer binds them from it. They are checked and left to the placer,
    # because a second bind stops it.
    if cell.bel is not None or "BEL" in cell.attrs:
        packed = str(cell.bel) if cell.bel is not None else str(cell.attrs["BEL"])
        if packed != site:
            raise RuntimeError(f"apply_shell_placement: {name} packed at {packed}, map has {site}")
        bound += 1
        continue
    ctx.bindBel(site, cell, STRENGTH_USER)
    bound += 1
if bound != len(placement):
    raise RuntimeError(f"apply_shell_placement: {bound} of {len(placement)} shell cells found")
print(f"apply_shell_placement: {bound} cells fixed")
