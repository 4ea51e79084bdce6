# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a gate netlist
# -----------------------------------------------------------------------------

import re

from check_common import CannotRun

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;", re.M)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
ANY_FLOP = re.compile(r"^(DFF|SDF)")
SCAN_MUX = re.compile(r"^AO22")


def clean(net):
    return net.strip().lstrip("\\")


class Netlist:
    """Instances and their pin connections in one module of a netlist."""

    def __init__(self, path, module):
        text = open(path, errors="replace").read()
        start = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\(", text, re.M)
        if not start:
            raise CannotRun(f"{path} has no module {module}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.find(";") + 1:]
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = {}
        alias = {}
        for match in ASSIGN.finditer(body):
            alias[clean(match.group(1))] = clean(match.group(2))
        for match in STATEMENT.finditer(body):
            cell, name = match.group(1), clean(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    # a bus as a concatenation, most significant bit first
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[name] = cell
            self.pins[name] = pins
        self.alias = alias
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.resolve(net), []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def output_ports(self, net):
        """Ports driven by a net through assigns."""
        return [port for port, source in self.alias.items() if self.resolve(source) == net] + [net]

    def flops(self):
        return [name for name, cell in self.cells.items() if ANY_FLOP.match(cell)]


def successors(netlist, net, blocks):
    """Next scan elements on a net: (kind, instance, inversions) through buffers."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_ports(current):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif SCAN_MUX.match(cell) and pin == "A2" and name.endswith("_scan_mux"):
                flop = name[:-len("_scan_mux")]
                if flop in netlist.cells and ASYNC_FLOP.match(netlist.cells[flop]):
                    found.append(("flop", flop, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inversions))
            elif PASS_THROUGH.match(cell) and pin == "A" and "Y" in netlist.pins[name]:
                frontier.append((netlist.resolve(netlist.pins[name]["Y"]),
                                 inversions + bool(INVERTING.match(cell))))
    return found


def trace(netlist, scan_in, blocks=None):
    """Flops, inversions and the end port of the chain starting at a port.

    blocks maps a hardened block's cell name to its own chains, by scan_in
    pin name: (length, inversions, scan_out pin)."""
    blocks = blocks or {}
    length = inversions = 0
    order = []
    net = netlist.resolve(scan_in)
    visited = set()
    while True:
        found = successors(netlist, net, blocks)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
            return {"length": length, "inversions": inversions, "end": None, "order": order,
                    "broken": f"after {length} flops the chain reaches {names}"}
        kind, target, more = found[0]
        inversions += more
        if kind == "port":
            return {"length": length, "inversions": inversions, "end": target, "order": order, "broken": None}
        if kind == "block":
            name, pin = target
            if pin not in blocks[netlist.cells[name]]:
                return {"length": length, "inversions": inversions, "end": None, "order": order + [f"{name}/{pin}"],
                        "broken": f"after {length} flops the chain enters {name}/{pin}, whose own chain is broken"}
            block_length, block_inversions, out_pin = blocks[netlist.cells[name]][pin]
            length += block_length
            inversions += block_inversions
            order.append(f"{name}/{pin}")
            net = netlist.resolve(netlist.pins[name].get(out_pin, ""))
            continue
        if target in visited:
            return {"length": length, "inversions": inversions, "end": None, "order": order,
                    "broken": f"the chain loops at {target}"}
        visited.add(target)
        length += 1
        inversions += 1
        order.append(target)
        net = netlist.resolve(netlist.pins[target].get("QN", ""))
