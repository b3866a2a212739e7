#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two netlists
# ============================================================================
"""Plan a functional ECO from two synthesized netlists of one design.

Usage: eco_cones.py --start OLD.v --new NEW.v --routed ROUTED.v --edits EDITS.tcl
                    --names NAMES.sed --lib FILE [--lib FILE ...]

Every input pin of a register, clock gate or macro, and every output port,
is an endpoint. An endpoint of the new netlist whose input cone differs
from the start netlist's, both in structure and in a bit-parallel random
simulation, is changed, and so is every endpoint that the start netlist
lacks. For each, the new cone is written as edits for the routed database:
new cells and nets under the prefix eco_, and the endpoint moved to the new
cone's output. Buffers of the new netlist are left out. The cone's leaves
are register, macro and port nets of the routed netlist, found by the
instance and pin names that synthesis keeps.

The report on standard output lists the changed endpoints and the size of
each cone. It exits 1 when an endpoint or a leaf can't be found.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile|stack_channel)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = {"TIELOx1_ASAP7_75t_R": 0, "TIEHIx1_ASAP7_75t_R": 1}
WIDTH = 2048
SEGMENTS = 8


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body.split("timing")[0])
                pins[pin_match.group(1)] = (
                    direction.group(1) if direction else "input",
                    function.group(1) if function else None,
                )
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus_match.end():bus_match.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus_match.group(1) + "[*]"] = (direction.group(1) if direction else "input", None)
            cells.setdefault(name, pins)
    return cells


def pin_direction(cells, cell, pin):
    pins = cells.get(cell)
    if pins is None:
        raise KeyError(f"cell {cell} is in no library")
    if pin in pins:
        return pins[pin][0]
    bus = re.sub(r"\[\d+\]$", "[*]", pin)
    if bus in pins:
        return pins[bus][0]
    raise KeyError(f"pin {pin} of {cell} is in no library")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [item.strip() for item in names.split(",")]:
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, connections in instance.findall(body):
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [item.strip().lstrip("\\").strip() for item in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\").strip()
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin_direction(cells, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


def is_sequential(cell):
    return bool(SEQUENTIAL.match(cell))


def register_key(name):
    """Instance name without the flop-kind suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", name)


def endpoints(netlist, cells):
    """(instance, pin) of each sequential input, and ("", port) of each output port."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if not is_sequential(cell):
            continue
        for pin, net in pins.items():
            if pin_direction(cells, cell, pin) != "output":
                points[(register_key(name), pin)] = net
    for port in netlist.outputs:
        points[("", port)] = port
    return points


class Cones:
    """Structural signatures and simulated values of nets in one netlist."""

    def __init__(self, netlist, cells, leaf_values):
        self.netlist = netlist
        self.cells = cells
        self.leaf_values = leaf_values
        self.signatures = {}
        self.values = {}

    def leaf(self, net):
        """Leaf key of a net that a port, register, macro or tie drives, else None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        cell = self.netlist.instances[name][0]
        if is_sequential(cell):
            return ("register", register_key(name), pin)
        if cell in TIE:
            return ("constant", TIE[cell])
        return None

    def through_buffers(self, net):
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "":
                return net
            cell, pins = self.netlist.instances[driver[0]]
            if not BUFFER.match(cell):
                return net
            net = pins["A"]

    def signature(self, net):
        net = self.through_buffers(net)
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = sorted((p, self.through_buffers(n)) for p, n in pins.items()
                            if pin_direction(self.cells, cell, p) != "output")
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            family = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", cell)
            text = repr((family, pin, [(p, self.signatures[n]) for p, n in inputs]))
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = (1 << WIDTH) - 1 if leaf[1] else 0
                else:
                    self.values[current] = self.leaf_values(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if pin_direction(self.cells, cell, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[cell][pin][1]
            if function is None:
                raise KeyError(f"{cell}/{pin} has no function")
            self.values[current] = evaluate(function, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def evaluate(function, inputs):
    mask = (1 << WIDTH) - 1
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {}, {"v": inputs}) & mask


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--lib", action="append", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    start = Netlist(options.start, cells)
    new = Netlist(options.new, cells)
    routed = Netlist(options.routed, cells)
    routed_registers = {register_key(name): name for name, (cell, _) in routed.instances.items()
                        if is_sequential(cell)}

    seed = random.Random(1)
    leaf_values = {}

    # Each segment of the patterns sets a leaf with its own probability,
    # so that wide AND and OR terms are not taken for constants
    segment = WIDTH // SEGMENTS

    def biased(level):
        if level == 0:
            return seed.getrandbits(segment)
        word = seed.getrandbits(segment)
        for _ in range(abs(level)):
            word = word & seed.getrandbits(segment) if level < 0 else word | seed.getrandbits(segment)
        return word

    def value_of(leaf):
        if leaf not in leaf_values:
            value = 0
            for index, level in enumerate((0, -1, 1, -2, 2, -4, 4, 0)):
                value |= biased(level) << (index * segment)
            leaf_values[leaf] = value
        return leaf_values[leaf]

    start_cones = Cones(start, cells, value_of)
    new_cones = Cones(new, cells, value_of)
    start_points = endpoints(start, cells)
    new_points = endpoints(new, cells)

    # Endpoints whose function changed, and new ones
    changed = []
    structural_only = 0
    for point, net in sorted(new_points.items()):
        if point not in start_points:
            changed.append((point, "new"))
            continue
        if new_cones.signature(net) == start_cones.signature(start_points[point]):
            continue
        if new_cones.value(net) == start_cones.value(start_points[point]):
            structural_only += 1
            continue
        changed.append((point, "changed"))
    removed = sorted(set(start_points) - set(new_points))

    # Functions that the routed netlist already has, at the output pin of a
    # routed cell. Repair rebuilds some cones under their old names, so the
    # routed netlist is simulated itself.
    routed_cones = Cones(routed, cells, value_of)
    mask = (1 << WIDTH) - 1
    existing = {}
    for name, (cell, pins) in routed.instances.items():
        if is_sequential(cell) or BUFFER.match(cell) or cell in TIE:
            continue
        for pin, net in pins.items():
            if pin_direction(cells, cell, pin) == "output" and (net in routed.loads or net in routed.outputs):
                value = routed_cones.value(net)
                if value not in (0, mask):
                    existing.setdefault(value, (name, pin, net))

    def support(cones, net):
        """Leaves of the cone behind a net."""
        leaves = set()
        seen = set()
        stack = [cones.through_buffers(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = cones.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = cones.netlist.driver[current]
            cell, pins = cones.netlist.instances[name]
            for input_pin, input_net in pins.items():
                if pin_direction(cells, cell, input_pin) != "output":
                    stack.append(cones.through_buffers(input_net))
        return leaves

    def match(net, value):
        """A start pin with this function and the same leaves, or None."""
        found = existing.get(value)
        if found is None or support(routed_cones, found[2]) != support(new_cones, net):
            return None
        return found[:2]

    new_registers = {}
    for point, kind in changed:
        if kind == "new" and point[0] and point[0] not in routed_registers:
            for name, (cell, _) in new.instances.items():
                if register_key(name) == point[0]:
                    new_registers[point[0]] = (name, cell)

    lines = [f"eco_register {{{name}}} {cell}" for name, cell in sorted(new_registers.values())]

    # Registers that synthesis of the new sources names after another kind of
    # flop keep their routed names. The equivalence proof's copy of the final
    # netlist takes the new names, so that the new synthesis's hints pair them.
    renamed = []
    for name, (cell, _) in sorted(new.instances.items()):
        key = register_key(name)
        if is_sequential(cell) and key in routed_registers and routed_registers[key] != name:
            renamed.append((routed_registers[key], name))
    escape = lambda text: re.sub(r"([\\\[\].$*^/])", r"\\\1", text)
    Path(options.names).write_text("".join(
        f"s/\\\\{escape(old)} /\\\\{new} /\n" for old, new in renamed))
    status = 0
    net_names = {}
    copied = {}
    reused = {}

    def eco_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names) + 1}"
            lines.append(f"eco_net {net_names[net]}")
        return net_names[net]

    def register_pin(name, pin):
        nonlocal status
        if name in new_registers:
            return f"{{register {{{new_registers[name][0]}}} {pin}}}"
        if name not in routed_registers:
            print(f"error: leaf {name}/{pin} is not in the routed netlist")
            status = 1
        return f"{{pin {{{routed_registers.get(name, name)}}} {pin}}}"

    def reference(net):
        """Routed-side reference of a net of the new netlist, copying what is missing."""
        nonlocal status
        net = new_cones.through_buffers(net)
        leaf = new_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                if leaf[1] not in routed.inputs:
                    print(f"error: port {leaf[1]} is not an input of the routed netlist")
                    status = 1
                return f"{{port {{{leaf[1]}}}}}"
            if leaf[0] == "register":
                return register_pin(leaf[1], leaf[2])
            if leaf[0] == "constant":
                return f"{{constant {leaf[1]}}}"
            print(f"error: net {net} of the new netlist has no driver")
            status = 1
            return "{}"
        if net in net_names:
            return f"{{net {net_names[net]}}}"
        value = new_cones.value(net)
        same = match(net, value)
        inverted = match(net, value ^ mask) if same is None else None
        if same is not None:
            name, pin = same
            reused[net] = "same"
            return f"{{pin {{{name}}} {pin}}}"
        if inverted is not None:
            name, pin = inverted
            copied[("inverted", net)] = f"eco_{len(copied) + 1}"
            inverter = copied[("inverted", net)]
            reused[net] = "inverted"
            lines.append(f"eco_cell {inverter} INVx1_ASAP7_75t_R")
            lines.append(f"eco_connect {inverter} A {{pin {{{name}}} {pin}}}")
            lines.append(f"eco_connect {inverter} Y {{net {eco_net(net)}}}")
            return f"{{net {net_names[net]}}}"
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        output = eco_net(net)
        if name in copied:
            lines.append(f"eco_connect {copied[name]} {pin} {{net {output}}}")
            return f"{{net {output}}}"
        copied[name] = f"eco_{len(copied) + 1}"
        inputs = [(p, reference(n)) for p, n in sorted(pins.items())
                  if pin_direction(cells, cell, p) != "output"]
        lines.append(f"eco_cell {copied[name]} {cell}")
        for input_pin, target in inputs:
            lines.append(f"eco_connect {copied[name]} {input_pin} {target}")
        lines.append(f"eco_connect {copied[name]} {pin} {{net {output}}}")
        return f"{{net {output}}}"

    sys.setrecursionlimit(100000)
    print(f"{'endpoint':70s} {'kind':8s} {'copied':>6s}")
    for point, kind in changed:
        name, pin = point
        net = new_points[point]
        before = len(copied)
        if name in new_registers and pin == "CLK":
            leaf = new_cones.leaf(new_cones.through_buffers(net))
            port = leaf[1] if leaf[0] == "port" else ""
            lines.append(f"eco_clock {{{new_registers[name][0]}}} {pin} {{{port}}}")
        elif name:
            target = reference(net)
            if name in new_registers:
                lines.append(f"eco_endpoint {{register {{{new_registers[name][0]}}} {pin}}} {target}")
            else:
                lines.append(f"eco_endpoint {{pin {{{routed_registers.get(name, name)}}} {pin}}} {target}")
        else:
            lines.append(f"eco_endpoint {{port {{{pin}}}}} {reference(net)}")
        label = f"{name}/{pin}" if name else pin
        print(f"{label:70s} {kind:8s} {len(copied) - before:6d}")
    for point in removed:
        print(f"error: endpoint {point[0]}/{point[1]} is gone from the new netlist")
        status = 1

    print(f"changed endpoints  {len(changed)}")
    print(f"new registers      {len(new_registers)}")
    print(f"cells copied       {len(copied)}")
    print(f"nets reused        {sum(1 for kind in reused.values() if kind == 'same')}")
    print(f"nets reused, inverted {sum(1 for kind in reused.values() if kind == 'inverted')}")
    print(f"structural only    {structural_only}")
    for old_name, new_name in renamed:
        print(f"renamed            {old_name} -> {new_name}")
    Path(options.edits).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
