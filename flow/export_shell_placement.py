#!/usr/bin/env python3
# =============================================================================
# export_shell_placement.py : write the shell's cell-to-site map
# =============================================================================
"""Usage: export_shell_placement.py ROUTED.json MAP.json [PREFIX]

Every placed cell whose name starts with PREFIX (default u_shell.) is written
with its site. Exits 2 when no such cell is placed.
"""
import json
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: export_shell_placement.py ROUTED.json MAP.json [PREFIX]", file=sys.stderr)
        return 2
    prefix = argv[3] if len(argv) > 3 else "u_shell."
    design = json.load(open(argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    sites = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in cells.items()
             if name.startswith(prefix) and "NEXTPNR_BEL" in cell.get("attributes", {})}
    if not sites:
        print(f"export_shell_placement: no placed cell starts with {prefix}", file=sys.stderr)
        return 2
    json.dump(dict(sorted(sites.items())), open(argv[2], "w"), indent=0)
    print(f"export_shell_placement: {len(sites)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
