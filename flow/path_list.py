#!/usr/bin/env python3
# =============================================================================
# path_list.py : the worst register-to-register paths of one clock, routed
# =============================================================================
"""Usage: path_list.py ROUTED.json NET_DELAYS.tsv CLOCK [COUNT]

nextpnr reports one critical path per clock. This lists the COUNT (default
30) worst endpoints of the clock whose global net name contains CLOCK, one
line per endpoint register group (bit suffixes folded), with its start, its
arrival time and its LUT levels, so that a run shows every path to change
before the next one.

Net delays are the routed delays that flow/net_delays.py writes from nextpnr
(nextpnr's report lists only part of the nets). Cell
delays follow the figures in nextpnr's own path reports for this device: LUT
0.18 ns, carry in to carry out 0.06 ns, flip-flop clock to output 0.40 ns,
LSR setup 0.29 ns, block RAM clock to output 4.10 ns without its output
register (the stripe channel's run memory, out of context at 97c5a80). No
report of this design shows a multiplier's delay, so 2.8 ns from input to
output is assumed, and paths through a multiplier rank by that assumption.
Paths between clocks are not listed.
Exits 2 when the clock has no endpoint, a net delay is missing or a line of
the delay file does not parse.
"""
import json
import re
import sys
from collections import defaultdict

LUT = 0.18
CARRY = 0.06
CLK_TO_Q = 0.40
LSR_SETUP = 0.29
RAM_CLK_TO_OUT = 4.10
MULT = 2.8

sys.setrecursionlimit(1000000)


def main(argv):
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    count = int(argv[4]) if len(argv) > 4 else 30
    clock_key = argv[3]
    module = next(iter(json.load(open(argv[1]))["modules"].values()))
    cells = module["cells"]

    # Nets are identified by their bit number; the report names each net by
    # one of its aliases.
    bits_of = {name: net["bits"] for name, net in module["netnames"].items()}
    bit_name = {}
    for name, bits in bits_of.items():
        for bit in bits:
            if isinstance(bit, int):
                bit_name.setdefault(bit, name)

    def net_of(cell, port):
        bits = cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                net = net_of(name, port)
                if net is not None:
                    driver[net] = (name, port)

    delay = {}
    for number, line in enumerate(open(argv[2]), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in bits_of:
            raise KeyError(f"path_list: {argv[2]} line {number} does not parse or names no net: {line.strip()}")
        delay[(bits_of[fields[0]][0], fields[1], fields[2])] = float(fields[3])

    clocks = [net for net in {net_of(n, "CLK") for n, c in cells.items() if c["type"] == "TRELLIS_FF"}
              if net is not None and clock_key in bit_name.get(net, "")]
    if len(clocks) != 1:
        print(f"path_list: clock {clock_key} matches {sorted(bit_name[c] for c in clocks)}", file=sys.stderr)
        return 2
    clock = clocks[0]

    memo = {}

    def arrival(net):
        """(time, levels, previous net or start cell) at the end of the driver's output."""
        if net in memo:
            return memo[net]
        memo[net] = None
        source = driver.get(net)
        result = None
        if source:
            name, port = source
            cell = cells[name]
            kind = cell["type"]
            if kind == "TRELLIS_FF" and port == "Q":
                if net_of(name, "CLK") == clock:
                    result = (CLK_TO_Q, 0, name)
            elif kind == "DP16KD" and port.startswith("DO"):
                if net_of(name, "CLK" + port[2]) == clock:
                    result = (RAM_CLK_TO_OUT, 0, name)
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"):
                if kind == "TRELLIS_COMB":
                    inputs = ["A", "B", "C", "D", "FCI"]
                elif kind == "TRELLIS_RAMW":
                    inputs = ["A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"]
                else:
                    inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
                best = None
                for pin in inputs:
                    pin_net = net_of(name, pin)
                    if pin_net is None:
                        continue
                    before = arrival(pin_net)
                    if before is None:
                        continue
                    step = (CARRY if (pin == "FCI" and port == "FCO") else
                            MULT if kind == "MULT18X18D" else
                            0.0 if kind == "TRELLIS_RAMW" else LUT)
                    wire = wire_delay(delay, pin_net, name, pin, bit_name)
                    levels = before[1] + (1 if kind == "TRELLIS_COMB" and step == LUT else 0)
                    candidate = (before[0] + wire + step, levels, (pin_net, name, pin))
                    if best is None or candidate[0] > best[0]:
                        best = candidate
                result = best
        memo[net] = result
        return result

    def trace(net):
        steps = []
        while True:
            time, levels, previous = memo[net]
            if isinstance(previous, str):
                return previous, steps
            steps.append(previous[1])
            net = previous[0]

    endpoints = []
    for name, cell in cells.items():
        kind = cell["type"]
        pins = []
        if kind == "TRELLIS_FF" and net_of(name, "CLK") == clock:
            pins = [("DI", 0.0), ("M", 0.0), ("CE", 0.0), ("LSR", LSR_SETUP)]
        elif kind == "DP16KD":
            for side in "AB":
                if net_of(name, "CLK" + side) == clock:
                    pins += [(p, 0.0) for p, d in cell["port_directions"].items()
                             if d == "input" and p.endswith(side) or re.match(f"^(AD|DI|CE|OCE|WE|CS.?){side}", p)]
        elif kind == "TRELLIS_COMB" and net_of(name, "WCK") == clock:
            pins = [(p, 0.0) for p in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]
        for pin, setup in pins:
            pin_net = net_of(name, pin)
            if pin_net is None:
                continue
            before = arrival(pin_net)
            if before is None:
                continue
            total = before[0] + wire_delay(delay, pin_net, name, pin, bit_name) + setup
            endpoints.append((total, before[1], name, pin, pin_net))
    if not endpoints:
        print(f"path_list: no endpoint in {bit_name[clock]}", file=sys.stderr)
        return 2

    def group(name):
        return re.sub(r"(_TRELLIS_FF_Q|_DP16KD|_LUT4).*$", "", name)

    endpoints.sort(reverse=True)
    seen = set()
    print(f"path_list: {bit_name[clock]}, {len(endpoints)} endpoints, worst {endpoints[0][0]:.2f} ns")
    for total, levels, name, pin, pin_net in endpoints:
        start, _ = trace(pin_net)
        key = (group(start), group(name))
        if key in seen:
            continue
        seen.add(key)
        print(f"  {total:6.2f} ns  {levels:2d} LUT  {group(start)}  ->  {group(name)}.{pin}")
        if len(seen) >= count:
            break
    return 0


def wire_delay(delay, net, cell, pin, bit_name):
    value = delay.get((net, cell, pin))
    if value is None:
        raise KeyError(f"path_list: no routed delay for {bit_name.get(net, net)} at {cell}.{pin}")
    return value


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except KeyError as error:
        print(error, file=sys.stderr)
        sys.exit(2)
