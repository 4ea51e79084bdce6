# -----------------------------------------------------------------------------
# netlist_graph.py
# Register stages between registers across both levels
# -----------------------------------------------------------------------------

import re
import subprocess

from check_common import CannotRun
from scan_chains import Netlist

GROUP = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*(\w+)"
                   r"|\bclock\s*:\s*true|\b(ff|latch|statetable|clock_gating_integrated_cell)\b")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASYNC_PINS = {"RESETN", "SETN", "SE", "SI"}
SLICES = ["u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"]


def base(pin):
    return pin.split("[")[0]


class Library:
    """Pin directions, clock pins and sequential cells from Liberty."""

    def __init__(self, paths):
        self.direction = {}
        self.clocks = {}
        self.sequential = set()
        self.gates = set()
        for path in paths:
            opener = "zcat" if path.endswith(".gz") else "cat"
            text = subprocess.run([opener, path], capture_output=True, text=True, check=True).stdout
            cell = pin = None
            for match in GROUP.finditer(text):
                kind, name, direction, sequential = match.group(1), match.group(2), match.group(3), match.group(4)
                if kind == "cell":
                    cell, pin = name, None
                    self.direction.setdefault(cell, {})
                    self.clocks.setdefault(cell, set())
                elif kind in ("pin", "bus") and cell:
                    pin = base(name)
                elif direction and cell and pin:
                    self.direction[cell][pin] = direction
                elif match.group(0).startswith("clock") and cell and pin:
                    self.clocks[cell].add(pin)
                elif sequential and cell:
                    if sequential in ("statetable", "clock_gating_integrated_cell"):
                        self.gates.add(cell)
                    else:
                        self.sequential.add(cell)

    def knows(self, cell):
        return cell in self.direction


def ports(path, module):
    """Port directions of a module by bit."""
    text = open(path, errors="replace").read()
    start = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"{path} has no module {module}")
    body = text[start.end():text.find("endmodule", start.end())]
    found = {}
    for match in DECLARATION.finditer(body):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                found[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    found[f"{name}[{bit}]"] = direction
    return found


class Design:
    """The top netlist with the slice netlist behind each slice instance.

    A net is (scope, name): scope "" is the top, else a slice instance."""

    def __init__(self, top_path, slice_path, library):
        self.top = Netlist(top_path, "eri_cluster")
        self.slice = Netlist(slice_path, "eri_slice")
        self.slice_ports = ports(slice_path, "eri_slice")
        self.library = library
        found = sorted(name for name, cell in self.top.cells.items() if cell == "eri_slice")
        if found != sorted(SLICES):
            raise CannotRun(f"the top instantiates eri_slice as {found}, not {SLICES}")
        missing = sorted({cell for netlist in (self.top, self.slice) for cell in netlist.cells.values()
                          if cell != "eri_slice" and not library.knows(cell)
                          and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell)})
        if missing:
            raise CannotRun(f"no Liberty for cells {', '.join(missing[:5])}")
        self.drivers = {}
        for scope, netlist in (("", self.top), ("slice", self.slice)):
            for name, pins in netlist.pins.items():
                for pin, net in pins.items():
                    if self.pin_direction(netlist.cells[name], pin) == "output":
                        self.drivers[(scope, netlist.resolve(net))] = (name, pin)

    def netlist(self, scope):
        return self.top if scope == "" else self.slice

    def pin_direction(self, cell, pin):
        if cell == "eri_slice":
            return self.slice_ports.get(pin)
        return self.library.direction.get(cell, {}).get(base(pin))

    def net_of(self, scope, instance, pin):
        netlist = self.netlist(scope)
        net = netlist.pins.get(instance, {}).get(pin)
        return None if net is None else (scope, netlist.resolve(net))

    def driver(self, net):
        """The cell and pin driving a net, seen through the slice boundary."""
        scope, name = net
        key = (scope if scope == "" else "slice", name)
        if key in self.drivers:
            instance, pin = self.drivers[key]
            return scope, instance, pin
        if scope == "":
            for instance in SLICES:
                for pin, connected in self.top.pins[instance].items():
                    if self.top.resolve(connected) == name and self.slice_ports.get(pin) == "output":
                        return self.driver((instance, self.slice.resolve(pin)))
        elif self.slice_ports.get(name) == "input":
            outer = self.net_of("", scope, name)
            if outer:
                return self.driver(outer)
        return None

    def loads(self, net):
        """Input pins on a net as (scope, instance, pin), through the slice boundary."""
        scope, name = net
        netlist = self.netlist(scope)
        found = []
        for instance, pin in netlist.loads.get(name, []):
            cell = netlist.cells[instance]
            if self.pin_direction(cell, pin) != "input":
                continue
            if cell == "eri_slice":
                found += self.loads((instance, self.slice.resolve(pin)))
            else:
                found.append((scope, instance, pin))
        if scope != "":
            for port in netlist.output_ports(name):
                if self.slice_ports.get(port) == "output":
                    outer = self.net_of("", scope, port)
                    if outer:
                        found += self.loads(outer)
        return found

    def kind(self, scope, instance):
        cell = self.netlist(scope).cells[instance]
        if cell in self.library.gates:
            return "gate"
        if cell in self.library.sequential or re.match(r"^(fake|eri_pll)", cell):
            return "register"
        return "logic"

    def outputs(self, scope, instance):
        netlist = self.netlist(scope)
        cell = netlist.cells[instance]
        return [(scope, netlist.resolve(net)) for pin, net in netlist.pins[instance].items()
                if self.pin_direction(cell, pin) == "output"]

    def captures(self, scope, instance, pin):
        """Whether a register input pin takes data in the functional mode."""
        cell = self.netlist(scope).cells[instance]
        if pin in self.library.clocks.get(cell, set()) or base(pin) in ASYNC_PINS:
            return False
        return True

    def source_register(self, net):
        """The register that drives a net through buffers and inverters."""
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            scope, instance, pin = found
            if self.kind(scope, instance) == "register":
                return scope, instance
            cell = self.netlist(scope).cells[instance]
            if not re.match(r"^(BUF|HB|INV|CKINV)", cell):
                return None
            net = self.net_of(scope, instance, "A")
        return None

    def stages(self, start, is_target, most):
        """Register stages from a register to the first target register pin.

        Each register passed adds one stage, and so does the target's own
        capture. Scan inputs, clocks and asynchronous pins are not followed,
        and a scan multiplexer passes only its functional input."""
        seen = {start}
        frontier = [start]
        for stage in range(1, most + 1):
            reached = []
            nets = [net for scope, instance in frontier for net in self.outputs(scope, instance)]
            visited = set()
            while nets:
                net = nets.pop()
                if net in visited:
                    continue
                visited.add(net)
                for scope, instance, pin in self.loads(net):
                    kind = self.kind(scope, instance)
                    if kind == "gate":
                        continue
                    if kind == "logic":
                        if instance.endswith("_scan_mux") and pin != "B2":
                            continue
                        nets += self.outputs(scope, instance)
                        continue
                    if not self.captures(scope, instance, pin):
                        continue
                    if is_target(scope, instance, pin):
                        return stage, (scope, instance, pin)
                    if (scope, instance) not in seen:
                        seen.add((scope, instance))
                        reached.append((scope, instance))
            frontier = reached
            if not frontier:
                break
        return None, None
