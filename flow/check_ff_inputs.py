#!/usr/bin/env python3
# =============================================================================
# check_ff_inputs.py : each flip-flop's data select in the bitstream matches its input
# =============================================================================
"""Usage: check_ff_inputs.py ROUTED.json IMAGE.config

A slice flip-flop takes its data on DI (from the LUT beside it) or on M (from
the fabric), and the slice's SD bit selects which (1: DI, 0: M). The shell map
can move a flip-flop's data from DI to M (flow/apply_shell_placement.py sets
the cell's SD), so this check reads nextpnr's text configuration and compares
each flip-flop's REGn.SD with the port its data net is connected to in the
routed netlist. Exits 1 on any difference, 2 on input it cannot read (a
flip-flop without a site, a site without an SD entry, no flip-flop at all).
"""
import json
import os
import re
import sys


def read_config(path):
    """{(tile, slice, register): SD} from the .tile sections of the text configuration."""
    sd = {}
    tile = None
    pattern = re.compile(r"^enum: (SLICE[A-D])\.REG([01])\.SD ([01])$")
    for line in open(path):
        line = line.strip()
        if line.startswith(".tile "):
            tile = line.split()[1]
            continue
        match = pattern.match(line)
        if match:
            if tile is None:
                raise ValueError(f"SD entry before any tile: {line}")
            sd[(tile, match.group(1), match.group(2))] = match.group(3)
    return sd


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    for path in argv[1:]:
        if not os.path.isfile(path):
            print(f"check_ff_inputs: {path} does not exist", file=sys.stderr)
            return 2
    design = json.load(open(argv[1]))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        print(f"check_ff_inputs: expected one module, found {len(modules)}", file=sys.stderr)
        return 2
    try:
        sd = read_config(argv[2])
    except ValueError as error:
        print(f"check_ff_inputs: {error}", file=sys.stderr)
        return 2
    site = re.compile(r"^X(\d+)/Y(\d+)/(SLICE[A-D])\.FF([01])$")

    checked = no_data = 0
    differ = []
    for name, cell in modules[0]["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        match = site.match(bel)
        if not match:
            print(f"check_ff_inputs: flip-flop {name} has no slice site ({bel!r})", file=sys.stderr)
            return 2
        column, row, slice_name, register = match.groups()
        key = (f"R{row}C{column}:PLC2", slice_name, register)
        if key not in sd:
            print(f"check_ff_inputs: no SD entry for {name} at {bel} in {argv[2]}", file=sys.stderr)
            return 2
        connections = cell["connections"]
        on_di = bool(connections.get("DI"))
        on_m = bool(connections.get("M"))
        if on_di == on_m:
            # no data net (a constant the packer folded) or both, neither of which the map makes
            no_data += 1
            continue
        checked += 1
        expected = "1" if on_di else "0"
        if sd[key] != expected:
            differ.append(f"{name} at {bel} takes its data on {'DI' if on_di else 'M'}, "
                          f"the configuration has SD {sd[key]}")
    for line in differ:
        print(f"check_ff_inputs: {line}")
    print(f"check_ff_inputs: {checked} flip-flops with one data input, {len(differ)} with the other "
          f"input selected; {no_data} without a single data input")
    if checked == 0:
        print("check_ff_inputs: no flip-flop with a data input, not a routed ECP5 netlist", file=sys.stderr)
        return 2
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
