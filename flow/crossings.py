#!/usr/bin/env python3
# =============================================================================
# crossings.py : check routed clock-crossing delays against their bounds
# =============================================================================
"""Check every clock-domain crossing of a routed nextpnr report against the bound of its synchronizer."""

import argparse
import json
import re
import sys
from collections import defaultdict

# clock frequencies in MHz, matched as substrings of nextpnr's clock names
CLOCKS = [
    ("rx_left_clk",  100.0),
    ("rx_right_clk", 100.0),
    ("rgmii_rx_clk", 125.0),
    ("rgmii_rxc",    125.0),
    ("stripe_clk",    90.0),
    ("sys_clk",      125.0),
    ("ref_clk",       25.0),
    ("reference_clock", 25.0),
]

# Each crossing must end in a register of the crossing library, found by the
# source line yosys keeps on every cell. The bound is a multiple of the source
# (S) or destination (D) period, or of the shorter of the two (M).
LIBRARY = {
    "reset_sync.sv": (("M", 1.0), "reset synchronizer"),
    "reset_sync_copies.sv": (("M", 1.0), "reset synchronizer"),
    "gray_sync.sv":  (("S", 1.0), "Gray count"),
    "pulse_sync.sv": (("D", 1.0), "toggle handshake"),
    "bus_sync.sv":   (("D", 2.0), "handshake word"),
    "sync_2ff.sv":   (("D", 1.0), "two-flop synchronizer"),
}
FIFO_STORAGE = (("D", 2.0), "FIFO storage read")
# The gearing start drives the reset and stop pins of the receiver's clock and
# input primitives from ref_clk registers on purpose; each step waits a
# ref_clk period, so the routed delay must stay within one.
GEARING_START = (("S", 1.0), "gearing start")
FIFO_POINTER = (("S", 1.0), "Gray pointer")

LUT_DELAY_NS = 0.4


def period(event):
    for name, mhz in CLOCKS:
        if name in event:
            return 1000.0 / mhz
    return None


def classify(cell, sources, fifo_storage_line, driver=""):
    source = sources.get(cell, "")
    # nextpnr merges a lane's DELAYF and IDDRX2F into a new IOLOGIC cell named
    # after the pad, which has no source line of its own
    if re.fullmatch(r"(left|right)_sensor_lane\[\d\]\$tr_io\$IOL", cell):
        source = "rtl/rx/rx_io.sv"
    if "rtl/rx/rx_io.sv" in source and "rtl/rx/rx_clock_start.sv" in sources.get(driver, ""):
        return GEARING_START
    match = re.search(r"rtl/common/(\w+\.sv):(\d+)", source)
    if not match:
        return None, None
    if match.group(1) == "async_fifo.sv":
        return FIFO_STORAGE if int(match.group(2)) == fifo_storage_line else FIFO_POINTER
    return LIBRARY.get(match.group(1), (None, None))


def netlist_sources(path):
    modules = json.load(open(path))["modules"]
    sources = {}
    for module in modules.values():
        for name, cell in module.get("cells", {}).items():
            if "src" in cell.get("attributes", {}):
                sources[name] = cell["attributes"]["src"]
    return sources


def storage_line(root):
    text = open(root + "/rtl/common/async_fifo.sv").read().splitlines()
    for number, line in enumerate(text, 1):
        if "read_data <= memory" in line:
            return number - 1
    raise SystemExit("crossings: storage read not found in async_fifo.sv")


def analyse(report, sources, fifo_storage_line):
    nets = report.get("detailed_net_timings")
    if not nets:
        raise SystemExit("crossings: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    # cell input delays, for walking back through LUTs
    inputs = defaultdict(list)
    for net in nets:
        for endpoint in net["endpoints"]:
            inputs[endpoint["cell"]].append((net, endpoint))

    def arrival(net, endpoint, depth=0):
        delay = max(endpoint["delay"])
        driver = net["driver"]
        if "LUT4" in driver and depth < 8:
            upstream = [arrival(n, e, depth + 1) for n, e in inputs.get(driver, [])]
            delay += LUT_DELAY_NS + (max(upstream) if upstream else 0.0)
        return delay

    rows, failures = [], []
    for net in nets:
        for endpoint in net["endpoints"]:
            source, destination = net["event"], endpoint["event"]
            if source == destination or "async" in source or "async" in destination:
                continue
            bound_rule, structure = classify(endpoint["cell"], sources, fifo_storage_line, net["driver"])
            delay = arrival(net, endpoint)
            source_period, destination_period = period(source), period(destination)
            if structure is None:
                failures.append(f"{net['driver']} -> {endpoint['cell']}: crossing {source} to {destination} through no synchronizer")
                continue
            if source_period is None or destination_period is None:
                failures.append(f"{endpoint['cell']}: unknown clock in {source} or {destination}")
                continue
            base = {"S": source_period, "D": destination_period,
                    "M": min(source_period, destination_period)}[bound_rule[0]]
            bound = base * bound_rule[1]
            rows.append((structure, source, destination, endpoint["cell"], delay, bound))
            if delay > bound:
                failures.append(f"{endpoint['cell']}: {structure} {delay:.2f} ns over its bound {bound:.2f} ns")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("netlist", help="the synthesized JSON netlist that was placed")
    parser.add_argument("--self-test", action="store_true", help="plant faults in a copy and require each to fail")
    parser.add_argument("--list", action="store_true", help="print every crossing endpoint")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"crossings: cannot read {args.report}: {error}")
        return 1

    root = __file__.rsplit("/flow/", 1)[0] if "/flow/" in __file__ else "."
    sources = netlist_sources(args.netlist)
    fifo_line = storage_line(root)
    rows, failures = analyse(report, sources, fifo_line)
    if not rows and not failures:
        print("crossings: no crossing found in the report")
        return 1

    if args.self_test:
        if failures:
            print("crossings self-test: the report itself fails")
            return 1
        caught = 0
        net = next(n for n in report["detailed_net_timings"]
                   if any(e["event"] != n["event"] for e in n["endpoints"]))
        endpoint = next(e for e in net["endpoints"] if e["event"] != net["event"])
        saved = dict(endpoint)

        endpoint["cell"], endpoint["port"] = "plain_register_TRELLIS_FF_Q", "M"
        caught += bool(analyse(report, sources, fifo_line)[1])
        print(f"crossings self-test: unsynchronized crossing: {'caught' if analyse(report, sources, fifo_line)[1] else 'missed'}")
        endpoint.update(saved)

        endpoint["delay"] = [100.0, 100.0]
        caught += bool(analyse(report, sources, fifo_line)[1])
        print(f"crossings self-test: delay over its bound: {'caught' if analyse(report, sources, fifo_line)[1] else 'missed'}")
        endpoint.update(saved)

        print(f"crossings self-test: {caught} passed, {2 - caught} failed")
        return 0 if caught == 2 else 1

    summary = defaultdict(lambda: [0, 0.0, 0.0])
    for structure, source, destination, cell, delay, bound in rows:
        key = (structure, source, destination)
        summary[key][0] += 1
        if delay > summary[key][1]:
            summary[key][1], summary[key][2] = delay, bound
        if args.list:
            print(f"  {structure:24s} {source:28s} {destination:28s} {delay:6.2f} / {bound:6.2f} ns  {cell}")
    print(f"{'structure':24s} {'from':28s} {'to':28s} {'count':>5s} {'worst':>7s} {'bound':>7s}")
    for (structure, source, destination), (count, worst, bound) in sorted(summary.items()):
        print(f"{structure:24s} {source:28s} {destination:28s} {count:5d} {worst:7.2f} {bound:7.2f}")
    for message in failures:
        print(f"crossings: FAIL {message}")
    print(f"crossings: {len(rows) - sum(1 for f in failures if 'over its bound' in f)} passed, {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
