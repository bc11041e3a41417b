#!/usr/bin/env python3
# =============================================================================
# local_constants.py : image flip-flops take a constant D from their own LUT
# =============================================================================
"""Usage: local_constants.py NETLIST.json [EXCLUDED_PREFIX]

A flag that is set and cleared through its enable and reset has a constant D.
nextpnr's packer puts that constant on the flip-flop's M input, from the one
net that carries the constant to every such input of the design, and the
static placer then pulls the flip-flop towards the middle of that net, away
from its own loads: at ec25b5e, seed 4, the record stage's and packet stages'
spare flags sat 50 to 107 tiles from the logic they drive. This gives every
such flip-flop outside EXCLUDED_PREFIX (default "shell.", whose places the
shell map fixes) a LUT4 of its own that drives the constant with no input,
which the packer pairs with the flip-flop in its slice. Rewrites NETLIST.json;
exits 2 when no flip-flop has a constant D.
"""
import json
import sys

INIT = {"0": "0" * 16, "1": "1" * 16}


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    excluded = argv[2] if len(argv) > 2 else "shell."
    document = json.load(open(argv[1]))
    tops = [module for module in document["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"local_constants: {len(tops)} top modules in {argv[1]}", file=sys.stderr)
        return 2
    top = tops[0]
    next_bit = 1 + max(bit for module in document["modules"].values()
                       for net in module.get("netnames", {}).values()
                       for bit in net["bits"] if isinstance(bit, int))
    added = {}
    for name, cell in list(top["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or name.startswith(excluded):
            continue
        data = cell["connections"].get("DI")
        if not data or not isinstance(data[0], str):
            continue
        if data[0] not in INIT:
            print(f"local_constants: {name} has D {data[0]!r}", file=sys.stderr)
            return 2
        driver = f"{name}_DI_CONSTANT"
        top["cells"][driver] = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": INIT[data[0]]},
            "attributes": {},
            "port_directions": {"Z": "output"},
            "connections": {"Z": [next_bit]},
        }
        top["netnames"][f"{name}_DI_CONSTANT_Z"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        cell["connections"]["DI"] = [next_bit]
        added[data[0]] = added.get(data[0], 0) + 1
        next_bit += 1
    if not added:
        print(f"local_constants: no flip-flop with a constant D in {argv[1]}", file=sys.stderr)
        return 2
    json.dump(document, open(argv[1], "w"))
    print(f"local_constants: {added.get('1', 0)} flip-flops with D 1 and {added.get('0', 0)} with D 0 "
          f"take it from a LUT of their own")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
