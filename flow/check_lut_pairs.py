#!/usr/bin/env python3
# =============================================================================
# check_lut_pairs.py : every flip-flop fed on DI sits beside its LUT
# =============================================================================
"""Usage: check_lut_pairs.py PLACED.json

A TRELLIS_FF that takes its data on DI takes it straight from the LUT in the
same half of its slice (K0 beside FF0, K1 beside FF1), so a placement where
the driving LUT is elsewhere cannot be routed. nextpnr finds this only in the
router, hours later. Exits 1 on any such flip-flop, 2 on a netlist it cannot
read (no top module, a cell without a site).
"""
import json
import sys


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    design = json.load(open(argv[1]))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        print(f"check_lut_pairs: expected one module, found {len(modules)}", file=sys.stderr)
        return 2
    cells = modules[0]["cells"]

    def site(name):
        bel = cells[name]["attributes"].get("NEXTPNR_BEL")
        if not bel:
            raise KeyError(name)
        return bel.rsplit(".", 1)

    lut_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            for port in ("F", "OFX"):
                bits = cell["connections"].get(port)
                if bits:
                    lut_of[bits[0]] = name

    checked = 0
    apart = []
    try:
        for name, cell in cells.items():
            bits = cell["connections"].get("DI") if cell["type"] == "TRELLIS_FF" else None
            if not bits or bits[0] not in lut_of:
                continue
            lut = lut_of[bits[0]]
            checked += 1
            ff_tile, ff_bel = site(name)
            lut_tile, lut_bel = site(lut)
            if ff_tile != lut_tile or ff_bel[-1] != lut_bel[-1]:
                apart.append(f"{name} at {ff_tile}.{ff_bel} takes DI from {lut} at {lut_tile}.{lut_bel}")
    except KeyError as missing:
        print(f"check_lut_pairs: cell {missing} has no site", file=sys.stderr)
        return 2
    for line in apart:
        print(f"check_lut_pairs: {line}")
    print(f"check_lut_pairs: {checked} flip-flops fed on DI by a LUT, {len(apart)} apart from it")
    if checked == 0:
        print("check_lut_pairs: no flip-flop fed on DI, not a placed ECP5 netlist", file=sys.stderr)
        return 2
    return 1 if apart else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
