#!/usr/bin/env python3
# =============================================================================
# pins.py : check the pin constraints against the device database
# =============================================================================
"""Check the pin constraints against the package database and the bank plan."""

import argparse
import json
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# bank plan: port prefix, allowed banks
PLAN = [
    ("reference_clock",   {3}),
    ("left_sensor_",      {7}),
    ("right_sensor_",     {2}),
    ("sram_",             {0, 1, 7}),
    ("rgmii_",            {3}),
    ("phy_",              {3}),
    ("scan_",             {2}),
    ("led",               {2}),
    ("sensor_",           {6}),
    ("flash_",            {8}),
    ("program_n",         {8}),
]

VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 1.8, 7: 2.5, 8: 3.3}
IO_TYPES = {2.5: {"LVCMOS25", "LVDS"}, 1.8: {"LVCMOS18"}, 3.3: {"LVCMOS33"}}

# clock inputs and the pin function each must sit on
CLOCK_PINS = {
    "reference_clock":    "LRC_GPLL0T_IN",
    "left_sensor_clock":  "PCLKT7_0",
    "right_sensor_clock": "PCLKT2_0",
    "rgmii_rxc":          "PCLKT3_",
}

# pins per bank in the plan, LVDS complements included
PLANNED_COUNT = {0: 27, 1: 33, 7: 26, 2: 23, 3: 17, 6: 7, 8: 4}


def load_pins(iodb_path):
    data = json.loads(Path(iodb_path).read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, location in data["packages"]["CABGA381"].items():
        key = (location["row"], location["col"], location["pio"])
        info = meta.get(key, {})
        pins[name] = {"key": key, "bank": info.get("bank"), "function": info.get("function", "")}
    return pins


def top_ports(top_path):
    text = Path(top_path).read_text()
    header = text[text.index("module camera_top"):text.index(");", text.index(") ("))]
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", re.M)
    for match in pattern.finditer(header):
        name = match.group(4)
        if match.group(2) is None:
            ports.append(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            ports.extend(f"{name}[{i}]" for i in range(low, high + 1))
    return ports


def parse_lpf(lpf_path):
    sites, io_types, problems = {}, {}, []
    for number, raw in enumerate(Path(lpf_path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match.group(1) in sites:
                problems.append(f"line {number}: {match.group(1)} located twice")
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            io_types[match.group(1)] = attributes.get("IO_TYPE")
            continue
        if re.fullmatch(r'(FREQUENCY\s+PORT\s+"[^"]+"\s+[\d.]+\s+MHZ|BLOCK\s+\w+)\s*;', line):
            continue
        problems.append(f"line {number}: not understood: {raw.strip()}")
    return sites, io_types, problems


def planned_banks(port):
    for prefix, banks in PLAN:
        if port.startswith(prefix):
            return banks
    return None


def doc_rows(doc_path):
    rows = {}
    pattern = re.compile(r"^(\w+(?:\[\d+\])?)\s+([A-Y]\d{1,2})\s+(\d)\s+(LVDS|LVCMOS\d\d)\b")
    for line in Path(doc_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            rows[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4))
    return rows


def check(lpf_path, top_path, iodb_path, doc_path, quiet=False):
    pins = load_pins(iodb_path)
    by_key = {info["key"]: name for name, info in pins.items()}
    ports = top_ports(top_path)
    sites, io_types, failures = parse_lpf(lpf_path)
    passed = 0
    used = Counter()
    per_bank = defaultdict(int)

    def verdict(ok, message):
        nonlocal passed
        if ok:
            passed += 1
        else:
            failures.append(message)
        return ok

    for port in sorted(set(sites) - set(ports)):
        verdict(False, f"{port}: located but not a port of camera_top")

    for port in ports:
        site = sites.get(port)
        if not verdict(site is not None, f"{port}: no LOCATE"):
            continue
        if not verdict(site in pins, f"{port}: site {site} is not a CABGA381 pin"):
            continue
        pin = pins[site]
        used[site] += 1
        per_bank[pin["bank"]] += 1

        banks = planned_banks(port)
        verdict(banks is not None and pin["bank"] in banks,
                f"{port}: {site} is in bank {pin['bank']}, plan {sorted(banks or [])}")

        io_type = io_types.get(port)
        if verdict(io_type is not None, f"{port}: no IO_TYPE"):
            verdict(io_type in IO_TYPES[VCCIO[pin["bank"]]],
                    f"{port}: {io_type} on bank {pin['bank']} at {VCCIO[pin['bank']]} V")

        if io_type == "LVDS":
            row, col, pio = pin["key"]
            complement = by_key.get((row, col, {"A": "B", "C": "D"}.get(pio, "?")))
            if verdict(pio in "AC" and complement is not None,
                       f"{port}: {site} is not the true pin of a differential pair"):
                used[complement] += 1
                per_bank[pin["bank"]] += 1

        for clock, function in CLOCK_PINS.items():
            if port == clock:
                verdict(pin["function"].startswith(function),
                        f"{port}: {site} is {pin['function'] or 'a plain pin'}, needs {function}")

    for site, count in used.items():
        verdict(count == 1, f"site {site} used {count} times")

    documented = doc_rows(doc_path) if doc_path else {}
    for port in ports if doc_path else []:
        if port in sites and sites[port] in pins:
            expected = (sites[port], pins[sites[port]]["bank"], io_types.get(port))
            verdict(documented.get(port) == expected,
                    f"{port}: pin table says {documented.get(port)}, constraints give {expected}")

    for bank, count in sorted(PLANNED_COUNT.items()):
        verdict(per_bank.get(bank, 0) == count,
                f"bank {bank}: {per_bank.get(bank, 0)} pins used, plan {count}")

    if not quiet:
        for message in failures:
            print(f"pins: FAIL {message}")
        total = sum(per_bank.values())
        print("pins: " + ", ".join(f"bank {b} {per_bank[b]}" for b in sorted(per_bank)) + f", total {total}")
        print(f"pins: {passed} passed, {len(failures)} failed")
    return not failures


def self_test(args):
    lpf = Path(args.lpf).read_text()
    faults = {
        "pin in another bank":  (r'(LOCATE COMP "sram_address\[0\]"\s+SITE )"\w+"', r'\1"G2"'),
        "complement pin":       (r'(LOCATE COMP "left_sensor_lane\[0\]"\s+SITE )"\w+"', r'\1"B1"'),
        "clock off PCLK":       (r'(LOCATE COMP "right_sensor_clock"\s+SITE )"\w+"', r'\1"E16"'),
        "pin not in package":   (r'(LOCATE COMP "led\[1\]"\s+SITE )"\w+"', r'\1"Y20"'),
        "wrong I/O standard":   (r'(IOBUF PORT "sensor_trigger"\s+IO_TYPE=)\w+', r'\1LVCMOS25'),
    }
    caught = 0
    if not check(args.lpf, args.top, args.iodb, args.doc, quiet=True):
        print("pins self-test: the unmodified constraints fail")
        return False
    for name, (pattern, replacement) in faults.items():
        planted, count = re.subn(pattern, replacement, lpf, count=1)
        if count != 1:
            print(f"pins self-test: {name}: pattern not found")
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".lpf", delete=False) as copy:
            copy.write(planted)
        failed = not check(copy.name, args.top, args.iodb, None, quiet=True)
        Path(copy.name).unlink()
        print(f"pins self-test: {name}: {'caught' if failed else 'missed'}")
        caught += failed
    # pin table out of step with the constraints
    doc = Path(args.doc).read_text()
    planted, count = re.subn(r"^(led\[1\]\s+)E18", r"\1E19", doc, count=1, flags=re.M)
    with tempfile.NamedTemporaryFile("w", suffix=".rst", delete=False) as copy:
        copy.write(planted)
    failed = count == 1 and not check(args.lpf, args.top, args.iodb, copy.name, quiet=True)
    Path(copy.name).unlink()
    print(f"pins self-test: pin table: {'caught' if failed else 'missed'}")
    caught += failed

    print(f"pins self-test: {caught} passed, {len(faults) + 1 - caught} failed")
    return caught == len(faults) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default=str(ROOT / "constraints/camera_top.lpf"))
    parser.add_argument("--top", default=str(ROOT / "rtl/top/camera_top.sv"))
    parser.add_argument("--iodb", default=str(IODB))
    parser.add_argument("--doc", default=str(ROOT / "doc/spec/pins.rst"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not Path(args.iodb).exists():
        print(f"pins: {args.iodb} not found")
        return 1
    ok = self_test(args) if args.self_test else check(args.lpf, args.top, args.iodb, args.doc)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
