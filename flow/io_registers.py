#!/usr/bin/env python3
# =============================================================================
# io_registers.py : I/O cell registers of the SRAM and RGMII pins
# =============================================================================

import argparse
import json
import os
import re
import sys

PREFIXES = ("sram_", "rgmii_")
IO_SUFFIX = "$tr_io"
IOLOGIC_SUFFIX = "$IOL"
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
IOLOGIC_MODES = ("IREG_OREG", "IDDRX1_ODDRX1", "IDDRXN", "ODDRXN", "NONE")


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unparsed(f"{path} is not JSON: {error}")
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if not tops and len(modules) == 1:
        tops = list(modules)
    if len(tops) != 1:
        raise Unparsed(f"{path}: expected one top module, found {len(tops)}")
    module = modules[tops[0]]
    if not module.get("cells"):
        raise Unparsed(f"{path}: top module has no cells")
    ports = dict(module.get("ports", {}))
    # nextpnr writes its netlist without the top module's ports, whose nets
    # keep the port names there
    if not ports:
        ports = {name: net for name, net in module.get("netnames", {}).items()
                 if "." not in name.split("[")[0] and not name.startswith("$")}
    return module["cells"], ports


def pin_names(cells, ports):
    # An inferred buffer is named after its pin, an instantiated one after its
    # instance, so the pin is found from the port bit on the pad side.
    bits = {}
    for port, description in ports.items():
        width = len(description.get("bits", []))
        for index, bit in enumerate(description.get("bits", [])):
            bits[bit] = port if width == 1 else f"{port}[{index}]"
    names = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        pad = cell.get("connections", {}).get("B", [])
        if len(pad) == 1 and pad[0] in bits:
            names[name] = bits[pad[0]]
        elif name.endswith(IO_SUFFIX):
            names[name] = name[:-len(IO_SUFFIX)]
        else:
            raise Unparsed(f"I/O cell {name} is on no port of the top module")
    return names


def index_drivers(cells):
    drivers = {}
    users = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))
    return drivers, users


def single_bit(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if len(bits) == 1 else None


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def fabric_source(cells, drivers, bit, pin, what):
    if bit is None:
        return "unconnected"
    if bit in ("0", "1"):
        return f"constant {bit}"
    if bit not in drivers:
        raise Unparsed(f"{pin}: {what} has no driver")
    name, port = drivers[bit]
    kind = cells[name]["type"]
    if name in ("$PACKER_GND", "$PACKER_VCC"):
        return "constant " + ("0" if name == "$PACKER_GND" else "1")
    if kind == "TRELLIS_FF" and port == "Q":
        return f"fabric register {name}"
    if kind == "TRELLIS_COMB" and name.endswith("$invert_T"):
        inner = single_bit(cells[name], "A")
        return "inverter LUT after " + fabric_source(cells, drivers, inner, pin, what)
    if kind == "TRELLIS_COMB":
        return f"fabric LUT {name}"
    raise Unparsed(f"{pin}: {what} driven by cell {name} of type {kind}")


def fabric_sink(cells, users, bit, pin):
    sinks = users.get(bit, [])
    kinds = sorted({cells[name]["type"] for name, _ in sinks})
    if not sinks:
        return "unconnected"
    if kinds == ["DCCA"]:
        return "clock buffer"
    if kinds == ["TRELLIS_FF"]:
        return "fabric register"
    if set(kinds) <= {"TRELLIS_FF", "TRELLIS_COMB"}:
        return "fabric logic"
    raise Unparsed(f"{pin}: input read by cells of type {', '.join(kinds)}")


def parameter(cell, key, default=None):
    value = cell.get("parameters", {}).get(key, default)
    return value.strip() if isinstance(value, str) else value


def delay_taps(iologic, pin):
    value = parameter(iologic, "DELAY.DEL_VALUE", "0")
    try:
        return int(value, 2) if set(value) <= {"0", "1"} else int(value)
    except (TypeError, ValueError):
        raise Unparsed(f"{pin}: DELAY.DEL_VALUE '{value}' is not a number")


def classify(cells, drivers, users, io_name, pin):
    io = cells[io_name]
    direction = parameter(io, "DIR")
    if direction not in ("INPUT", "OUTPUT", "BIDIR"):
        raise Unparsed(f"{pin}: DIR '{direction}'")
    iologic = cells.get(io_name + IOLOGIC_SUFFIX)
    mode = None
    if iologic is not None:
        if iologic["type"] not in IOLOGIC_TYPES:
            raise Unparsed(f"{pin}: {io_name + IOLOGIC_SUFFIX} has type {iologic['type']}")
        mode = parameter(iologic, "MODE")
        if mode not in IOLOGIC_MODES:
            raise Unparsed(f"{pin}: IOLOGIC MODE '{mode}'")
    connected = lambda port: iologic is not None and single_bit(iologic, port) is not None
    row = {"pin": pin, "direction": direction, "output": "-", "enable": "-",
           "input": "-", "delay": "-"}

    # output
    if direction in ("OUTPUT", "BIDIR"):
        if parameter(io, "DATAMUX_OREG") == "IOLDO" and parameter(iologic or {}, "OUTREG.OUTREGMODE") == "FF":
            row["output"] = "IOLOGIC register"
        elif parameter(io, "DATAMUX_ODDR") == "IOLDO" and mode == "IDDRX1_ODDRX1" and connected("TXDATA1"):
            row["output"] = "IOLOGIC ODDRX1F"
        elif parameter(io, "DATAMUX_ODDR") == "IOLDO" or parameter(io, "DATAMUX_OREG") == "IOLDO":
            raise Unparsed(f"{pin}: output taken from IOLOGIC in mode {mode}")
        else:
            row["output"] = fabric_source(cells, drivers, single_bit(io, "I"), pin, "output")

    # enable
    if direction == "BIDIR":
        if parameter(io, "TRIMUX_TSREG") == "IOLTO" and parameter(iologic or {}, "TSREG.OUTREGMODE") == "FF":
            row["enable"] = "IOLOGIC register"
        else:
            row["enable"] = fabric_source(cells, drivers, single_bit(io, "T"), pin, "enable")

    # input
    if direction in ("INPUT", "BIDIR"):
        if parameter(iologic or {}, "FF.INREGMODE") == "FF" and connected("INFF"):
            row["input"] = "IOLOGIC register"
        elif mode == "IDDRX1_ODDRX1" and connected("RXDATA0"):
            row["input"] = "IOLOGIC IDDRX1F"
        elif mode == "IDDRXN" and connected("RXDATA0"):
            row["input"] = "IOLOGIC IDDRX2F"
        elif connected("PADDI") and not connected("DI"):
            raise Unparsed(f"{pin}: IOLOGIC reads the pad in mode {mode} with no register output")
        else:
            bit = single_bit(iologic, "DI") if connected("DI") else single_bit(io, "O")
            row["input"] = fabric_sink(cells, users, bit, pin)

    if iologic is not None:
        row["delay"] = str(delay_taps(iologic, pin))
    return row


def report(path, prefixes):
    cells, ports = load(path)
    drivers, users = index_drivers(cells)
    names = pin_names(cells, ports)
    natural = lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)]
    pins = sorted(((pin, name) for name, pin in names.items() if pin.startswith(prefixes)),
                  key=lambda item: natural(item[0]))
    if not pins:
        raise Unparsed(f"{path}: no I/O cell of a pin starting with {', '.join(prefixes)}")
    orphans = [name for name, cell in cells.items()
               if cell.get("type") in IOLOGIC_TYPES and name[:-len(IOLOGIC_SUFFIX)] not in names]
    if orphans:
        raise Unparsed(f"IOLOGIC without its I/O cell: {orphans[0]}")
    return [classify(cells, drivers, users, name, pin) for pin, name in pins]


def print_table(rows):
    columns = ("pin", "direction", "output", "enable", "input", "delay")
    widths = {c: max(len(c), *(len(r[c]) for r in rows)) for c in columns}
    print("  ".join(c.ljust(widths[c]) for c in columns).rstrip())
    for row in rows:
        print("  ".join(row[c].ljust(widths[c]) for c in columns).rstrip())
    registers = sum(1 for r in rows for c in ("output", "enable", "input") if r[c].startswith("IOLOGIC"))
    fabric = sum(1 for r in rows for c in ("output", "enable", "input")
                 if "fabric register" in r[c])
    print(f"io_registers: {len(rows)} pins, {registers} paths in IOLOGIC, "
          f"{fabric} paths from fabric registers")
    return fabric


def fabric_paths(rows):
    return [f"{r['pin']} {c}" for r in rows for c in ("output", "enable", "input") if "fabric" in r[c]]


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def cell(kind, parameters, connections, directions):
    return {"type": kind, "parameters": parameters, "attributes": {},
            "connections": connections, "port_directions": directions}


def sample_netlist():
    buffer = "pads.data_pin[0].buffer"
    cells = {
        buffer: cell("TRELLIS_IO", {"DIR": "BIDIR", "DATAMUX_OREG": "IOLDO"},
                     {"B": [1], "IOLDO": [2], "O": [3], "T": [4]},
                     {"B": "inout", "IOLDO": "input", "O": "output", "T": "input"}),
        buffer + "$IOL": cell("SIOLOGIC", {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF",
                                           "FF.INREGMODE": "FF", "DELAY.DEL_VALUE": "1000100"},
                              {"IOLDO": [2], "PADDI": [3], "INFF": [5], "TXDATA0": [6]},
                              {"IOLDO": "output", "PADDI": "input", "INFF": "output", "TXDATA0": "input"}),
        buffer + "$invert_T": cell("TRELLIS_COMB", {}, {"A": [7], "F": [4]},
                                   {"A": "input", "F": "output"}),
        "drive": cell("TRELLIS_FF", {}, {"DI": [8], "Q": [7]}, {"DI": "input", "Q": "output"}),
    }
    ports = {"sram_data": {"direction": "inout", "bits": [1, 9]}}
    return {"modules": {"top": {"attributes": {"top": "1"}, "ports": ports, "cells": cells}}}


def self_test(directory):
    results = []

    def attempt(name, netlist, expect_pass):
        path = os.path.join(directory, name + ".json")
        if netlist is not None:
            with open(path, "w") as handle:
                json.dump(netlist, handle)
        try:
            rows = report(path, PREFIXES)
            outcome = (rows[0]["pin"] == "sram_data[0]" and rows[0]["delay"] == "68"
                       and rows[0]["enable"] == "inverter LUT after fabric register drive")
        except Unparsed as error:
            outcome = False
            print(f"self-test {name}: {error}")
        results.append(outcome == expect_pass)
        print(f"self-test {name}: {'as expected' if outcome == expect_pass else 'WRONG'}")

    attempt("good", sample_netlist(), True)
    no_port = sample_netlist()
    no_port["modules"]["top"]["ports"] = {}
    attempt("no_port", no_port, False)
    unknown_mode = sample_netlist()
    unknown_mode["modules"]["top"]["cells"]["pads.data_pin[0].buffer$IOL"]["parameters"]["MODE"] = "MIDDRX_MODDRX"
    attempt("unknown_mode", unknown_mode, False)
    unknown_driver = sample_netlist()
    unknown_driver["modules"]["top"]["cells"]["drive"]["type"] = "DP16KD"
    attempt("unknown_driver", unknown_driver, False)
    attempt("missing_file", None, False)
    passed = sum(results)
    print(f"io_registers self-test: {passed} passed, {len(results) - passed} failed")
    return passed == len(results)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="I/O cell registers per pin from a nextpnr netlist")
    parser.add_argument("netlist", nargs="?", help="packed or routed nextpnr JSON")
    parser.add_argument("--prefix", action="append", help="pin name prefix (default sram_ and rgmii_)")
    parser.add_argument("--require-iologic", action="store_true",
                        help="fail if any pin path goes through a fabric register or LUT")
    parser.add_argument("--self-test", metavar="DIRECTORY", help="run the self-test in DIRECTORY")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.self_test) else 1
    if not arguments.netlist:
        parser.error("a netlist is required")
    try:
        rows = report(arguments.netlist, tuple(arguments.prefix or PREFIXES))
    except Unparsed as error:
        print(f"io_registers: FAILED, {error}")
        return 1
    print_table(rows)
    fabric = fabric_paths(rows)
    if arguments.require_iologic and fabric:
        print(f"io_registers: FAILED, {len(fabric)} paths outside the I/O cells, first {fabric[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
