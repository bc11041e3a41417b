# =============================================================================
# shell_netlist.py : packer groups across the shell boundary
# =============================================================================
# Shared by export_shell_placement.py (on a routed JSON netlist) and by
# apply_shell_placement.py (inside nextpnr, on its packed netlist), so that the
# export and the apply find the same partners. The rules are those of the ECP5
# packer as seen in the routed netlists of this design: a LUT whose output is
# the DI of exactly one flip-flop shares a slice with it, K0 with FF0 and K1
# with FF1, whatever else the output drives (all 22,574 such pairs of the
# counting image of b6ac4f2, 2,812 of them with other loads, among them the
# packer's constant drivers), and a carry chain (FCO to FCI) is placed as one
# group.


class Netlist:
    """Connectivity of a JSON netlist: cells, drivers and loads by net bit."""

    def __init__(self, document):
        module = next(iter(document["modules"].values()))
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                bits = cell["connections"].get(port, [])
                if not bits or not isinstance(bits[0], int):
                    continue
                if direction == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.loads.setdefault(bits[0], []).append((name, port))

    def kind(self, name):
        return self.cells[name]["type"]

    def net(self, name, port):
        bits = self.cells[name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def driver_of(self, name, port):
        net = self.net(name, port)
        return self.driver.get(net) if net is not None else None

    def loads_of(self, name, port):
        net = self.net(name, port)
        return self.loads.get(net, []) if net is not None else []

    def partners(self, prefix):
        return find_partners(self, prefix)


def flip_flop_of(netlist, lut):
    """The flip-flop paired with a LUT, or None."""
    if netlist.kind(lut) != "TRELLIS_COMB":
        return None
    flip_flops = [name for name, port in netlist.loads_of(lut, "F")
                  if port == "DI" and netlist.kind(name) == "TRELLIS_FF"]
    return flip_flops[0] if len(flip_flops) == 1 else None


def lut_of(netlist, flip_flop):
    """The LUT paired with a flip-flop, or None."""
    if netlist.kind(flip_flop) != "TRELLIS_FF":
        return None
    source = netlist.driver_of(flip_flop, "DI")
    if source and source[1] == "F" and flip_flop_of(netlist, source[0]) == flip_flop:
        return source[0]
    return None


def chain_step(netlist, cell, direction):
    """The next (+1) or previous (-1) carry cell of a chain, or None."""
    if netlist.kind(cell) != "TRELLIS_COMB":
        return None
    if direction > 0:
        loads = [name for name, port in netlist.loads_of(cell, "FCO") if port == "FCI"]
        return loads[0] if len(loads) == 1 else None
    source = netlist.driver_of(cell, "FCI")
    return source[0] if source and source[1] == "FCO" else None


def follow(netlist, anchor, relation):
    """The cell that a relation names from an anchor, or None."""
    if relation == "flip-flop of":
        return flip_flop_of(netlist, anchor)
    if relation == "LUT of":
        return lut_of(netlist, anchor)
    if relation.startswith("chain "):
        steps = int(relation.split()[1])
        cell = anchor
        for _ in range(abs(steps)):
            cell = chain_step(netlist, cell, 1 if steps > 0 else -1)
            if cell is None:
                return None
        return cell
    raise ValueError(f"shell_netlist: unknown relation {relation}")


def find_partners(netlist, prefix):
    """(anchor, relation, partner) for every cell without the prefix that the
    packer groups with a shell cell."""
    inside = lambda name: name.startswith(prefix)
    found = []
    for name in netlist.cells:
        if not inside(name):
            continue
        partner = flip_flop_of(netlist, name)
        if partner and not inside(partner):
            found.append((name, "flip-flop of", partner))
        partner = lut_of(netlist, name)
        if partner and not inside(partner):
            found.append((name, "LUT of", partner))
        for direction in (1, -1):
            cell, steps = name, 0
            while True:
                cell = chain_step(netlist, cell, direction)
                if cell is None or inside(cell):
                    break
                steps += direction
                found.append((name, f"chain {steps}", cell))
    return found
