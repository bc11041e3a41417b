#!/usr/bin/env python3
# =============================================================================
# constant_data_to_m.py : shell flip-flops with a constant D take it on M
# =============================================================================
"""Usage: constant_data_to_m.py NETLIST.json [PREFIX]

nextpnr's ECP5 packer moves the constant D of a flip-flop from DI to the M
input (and sets SD to 0) on all but one flip-flop per constant, which it
pairs with its constant driver cell instead. Which flip-flop that is depends
on the whole netlist, so in one image it can be a shell flip-flop and in the
other not, and a shell map then fixes that flip-flop where its constant
driver cannot sit beside it. This does the packer's move on every flip-flop
of the synthesized shell (cells whose name starts with PREFIX, default none),
so that no shell flip-flop is ever the paired one. Rewrites NETLIST.json;
exits 2 when it holds no flip-flop at all.
"""
import json
import sys


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    prefix = argv[2] if len(argv) > 2 else ""
    document = json.load(open(argv[1]))
    flip_flops = moved = 0
    for module in document["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "TRELLIS_FF" or not name.startswith(prefix):
                continue
            flip_flops += 1
            data = cell["connections"].get("DI")
            if not data or not isinstance(data[0], str) or "M" in cell["connections"]:
                continue
            cell["connections"]["M"] = data
            del cell["connections"]["DI"]
            cell["port_directions"]["M"] = "input"
            cell["port_directions"].pop("DI", None)
            # a trailing space marks a string parameter in the JSON netlist
            cell["parameters"]["SD"] = "0 "
            moved += 1
    if not flip_flops:
        print(f"constant_data_to_m: no flip-flop in {argv[1]}", file=sys.stderr)
        return 2
    json.dump(document, open(argv[1], "w"))
    print(f"constant_data_to_m: {moved} of {flip_flops} flip-flops take their constant on M")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
