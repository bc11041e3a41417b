#!/usr/bin/env python3
# =============================================================================
# export_shell_placement.py : write the shell's cell-to-site map
# =============================================================================
"""Usage: export_shell_placement.py ROUTED.json MAP.json [PREFIX] [NOTE]

Every placed cell whose name starts with PREFIX (default u_shell.) is written
with its site, under "sites", beside the prefix, the generator and NOTE (the
run the map comes from). Exits 2 when no such cell is placed.

The packer ties some cells without the prefix to shell cells, and nextpnr's
placers stop when part of such a group is fixed and the rest is free. These
partners are written under "partners", each by its relation to a shell cell
rather than by its name, which differs between netlists:

  flip-flop of  the one flip-flop whose DI the shell LUT drives
  LUT of        the LUT that drives the shell flip-flop's DI and no other DI
  chain K       the carry cell K places along the carry chain from the shell
                cell (negative towards the chain's start); the packer names
                the cells it adds to a chain by a count

A cell that only shares a slice with shell cells is not written: the placer
fills the rest of a slice around the fixed cells.
"""
import json
import sys

from shell_netlist import Netlist


def main(argv):
    if len(argv) < 3:
        print("usage: export_shell_placement.py ROUTED.json MAP.json [PREFIX] [NOTE]", file=sys.stderr)
        return 2
    prefix = argv[3] if len(argv) > 3 else "u_shell."
    netlist = Netlist(json.load(open(argv[1])))
    placed = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in netlist.cells.items()
              if "NEXTPNR_BEL" in cell.get("attributes", {})}
    sites = {name: site for name, site in placed.items() if name.startswith(prefix)}
    if not sites:
        print(f"export_shell_placement: no placed cell starts with {prefix}", file=sys.stderr)
        return 2

    partners = {}
    for anchor, relation, partner in netlist.partners(prefix):
        if partner not in placed:
            print(f"export_shell_placement: partner {partner} of {anchor} is not placed", file=sys.stderr)
            return 2
        partners.setdefault(partner, {"anchor": anchor, "relation": relation, "site": placed[partner]})

    note = argv[4] if len(argv) > 4 else argv[1]
    document = {"generated_by": "flow/export_shell_placement.py", "source": note, "prefix": prefix,
                "sites": dict(sorted(sites.items())),
                "partners": sorted(partners.values(), key=lambda p: (p["anchor"], p["relation"]))}
    json.dump(document, open(argv[2], "w"), indent=0)
    print(f"export_shell_placement: {len(sites)} shell cells, {len(partners)} partners by relation")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
