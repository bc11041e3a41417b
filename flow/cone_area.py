#!/usr/bin/env python3
# =============================================================================
# cone_area.py : logic cells of a netlist by the registers they feed
# =============================================================================
"""Usage: cone_area.py TOP NETLIST.json [LATER.json]

Reads a flat synth_ecp5 netlist and charges every LUT4 (one cell) and CCU2C
(two cells) to the groups of registers, memories and outputs that its cone
reaches, split evenly when it reaches several. A group is a register's
name with its bit indices folded (stripe s of g_input[s] shows as
g_input[*]), or a memory's name. A distributed-RAM group also counts its
DPR16X4 cells at six sites each, four LUT sites and two of the write port,
as the packer places them. With a second netlist each group's change is
listed, largest first. Yosys names some register copies after the nets they
drive, so small groups move between names from one run to the next.
Exits 2 when a netlist or its top module cannot be read.
"""
import json
import re
import sys
from collections import Counter, defaultdict

COMB_OUTPUTS = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"]}
COMB_COST = {"LUT4": 1, "CCU2C": 2}
DPR_SITES = 6
SINKS = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def fail(message):
    print(f"cone_area: {message}", file=sys.stderr)
    sys.exit(2)


def folded(name):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name.lstrip("\\"))
    name = re.sub(r"(\.\d+)+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def analyse(path, top):
    try:
        module = json.load(open(path))["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {top} from {path}: {error}")
    cells = module["cells"]

    # register names from the nets their outputs drive
    bit_name = {}
    for net, entry in module["netnames"].items():
        if net.startswith("$") or re.search(r"_(LUT4|TRELLIS|CCU2C|DO)", net):
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(net) < len(bit_name[bit])):
                bit_name[bit] = net

    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)
    for port, entry in module["ports"].items():
        if entry["direction"] == "output":
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    readers[bit].append(f"<output {port}>")

    group = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            group[name] = folded(bit_name.get(cell["connections"]["Q"][0], name))
        elif cell["type"] in SINKS:
            group[name] = f"{folded(name)} <{cell['type']}>"

    # cones, walked forward to the first sink
    reached = {}

    def sinks(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        cell = cells[name]
        for port in COMB_OUTPUTS[cell["type"]]:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                for reader in readers[bit]:
                    if reader.startswith("<"):
                        found.add(reader)
                    elif cells[reader]["type"] in COMB_OUTPUTS:
                        found |= sinks(reader)
                    else:
                        found.add(group[reader])
        reached[name] = frozenset(found)
        return reached[name]

    sys.setrecursionlimit(200000)
    comb = Counter()
    flops = Counter()
    rams = Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMB_OUTPUTS:
            targets = sinks(name) or {"<unused>"}
            for target in targets:
                comb[target] += COMB_COST[kind] / len(targets)
        elif kind == "TRELLIS_FF":
            flops[group[name]] += 1
        elif kind == "TRELLIS_DPR16X4":
            rams[group[name]] += 1
    return comb, flops, rams


def sites(result, name):
    comb, _, rams = result
    return comb.get(name, 0) + DPR_SITES * rams.get(name, 0)


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: cone_area.py TOP NETLIST.json [LATER.json]")
    results = [analyse(path, argv[1]) for path in argv[2:]]
    names = set()
    for comb, flops, rams in results:
        names |= set(comb) | set(flops) | set(rams)

    if len(results) == 1:
        (comb, flops, rams), = results
        rows = sorted(names, key=lambda name: -sites(results[0], name))
        print(f"{'sites':>8}  {'group':<60} {'LUT4+CCU2':>9} {'FF':>5} {'DPR':>4}")
        for name in rows:
            print(f"{sites(results[0], name):8.1f}  {name[:60]:<60} {comb.get(name, 0):9.1f} "
                  f"{flops.get(name, 0):5d} {rams.get(name, 0):4d}")
        return 0

    before, after = results
    rows = sorted(names, key=lambda name: -(sites(after, name) - sites(before, name)))
    print(f"{'change':>8}  {'group':<60} {'LUT4+CCU2':>17} {'FF':>11} {'DPR':>9}")
    for name in rows:
        print(f"{sites(after, name) - sites(before, name):8.1f}  {name[:60]:<60} "
              f"{before[0].get(name, 0):7.1f} > {after[0].get(name, 0):7.1f} "
              f"{before[1].get(name, 0):4d} > {after[1].get(name, 0):4d} "
              f"{before[2].get(name, 0):3d} > {after[2].get(name, 0):3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
