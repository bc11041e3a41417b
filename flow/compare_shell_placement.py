#!/usr/bin/env python3
# =============================================================================
# compare_shell_placement.py : compare shell placement of two images
# =============================================================================
"""Usage: compare_shell_placement.py FIRST.json SECOND.json [PREFIX]

Both inputs are routed netlists written by nextpnr. Exits 1 on any shell cell
that is missing from either image or placed at another site, 2 when an input
has no placed shell cell.
"""
import json
import sys


def shell_sites(path, prefix):
    cells = next(iter(json.load(open(path))["modules"].values()))["cells"]
    return {name: cell.get("attributes", {}).get("NEXTPNR_BEL") for name, cell in cells.items()
            if name.startswith(prefix)}


def main(argv):
    if len(argv) < 3:
        print("usage: compare_shell_placement.py FIRST.json SECOND.json [PREFIX]", file=sys.stderr)
        return 2
    prefix = argv[3] if len(argv) > 3 else "u_shell."
    first, second = shell_sites(argv[1], prefix), shell_sites(argv[2], prefix)
    if not any(first.values()) or not any(second.values()):
        print("compare_shell_placement: an input has no placed shell cell", file=sys.stderr)
        return 2
    differences = []
    for name in sorted(set(first) | set(second)):
        if first.get(name) != second.get(name) or first.get(name) is None:
            differences.append(f"{name}: {first.get(name)} != {second.get(name)}")
    for line in differences[:20]:
        print(f"  {line}")
    print(f"compare_shell_placement: {len(first)} shell cells, {len(differences)} differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
