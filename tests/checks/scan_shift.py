#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift bench set-up
# ============================================================================
"""Usage:
  scan_shift.py prepare LEVEL NETLIST [--partition NETLIST] --work DIR
  scan_shift.py judge LEVEL --work DIR --log FILE --status CODE
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_DIR = ROOT / "rtl" / "macros"
BENCH = ROOT / "tests" / "checks" / "scan_shift.sv"

# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------
# A chain maps to the clock port of its domain, or at the top to the
# partition chain and stack that it passes through.
PARTITION = "stack_channel"
PARTITION_CHAINS = {0: "clk_stk", 1: "clk_core"}
STACKS = 4
LEVELS = {
    "stack_channel": dict(PARTITION_CHAINS),
    "reorder_buffer": {
        **{2 * stack + inner: (inner, stack) for stack in range(STACKS) for inner in PARTITION_CHAINS},
        8: "clk_core",
        9: "hclk",
    },
}
CLOCKS = {"clk_core", "clk_stk", "clk_stk0", "clk_stk1", "clk_stk2", "clk_stk3", "hclk"}
RESET = re.compile(r"^(rst_\w*_n|ahb_hresetn)$")

# Shift edges past twice the longest chain
EXTRA_EDGES = 64

SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expression_bits(tokens, ranges):
    """Bits of a connection or assign side, most significant first."""
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            raise CheckError(f"cannot read '{' '.join(tokens[:8])}'")
        position += 1
        return tokens[position - 1]

    def item():
        nonlocal position
        if tokens[position] == "{":
            take("{")
            result = item()
            while tokens[position] == ",":
                take(",")
                result += item()
            take("}")
            return result
        token = take()
        if "'" in token:
            width, base, digits = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)", token).groups()
            if re.search(r"[xXzZ?]", digits):
                raise CheckError(f"unknown constant {token}")
            value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = plain_name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            msb = lsb = int(take())
            if tokens[position] == ":":
                take(":")
                lsb = int(take())
            take("]")
            return bit_names(name, msb, lsb)
        if name in ranges:
            return bit_names(name, *ranges[name])
        return [name]

    if not tokens:
        return []
    result = item()
    if position != len(tokens):
        raise CheckError(f"cannot read '{' '.join(tokens[:8])}'")
    return result


def read_instance(path, tokens, ranges):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise CheckError(f"{path}: not an instance: {' '.join(tokens[:8])}")
    name = plain_name(tokens[1])
    body = tokens[3:-1]
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise CheckError(f"{path}: connections by order on {name}")
        end = body.index(")", position + 3)
        connections[plain_name(body[position + 1])] = expression_bits(body[position + 3:end], ranges)
        position = end + 1
    return plain_name(tokens[0]), name, connections


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        word = tokens[0]
        if word == "module":
            current = Module(plain_name(tokens[1]))
            modules[current.name] = current
        elif word == "endmodule":
            current = None
        elif current is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(tokens[:8])}")
        elif word in ("input", "output", "inout", "wire", "reg", "tri"):
            position = 1
            span = None
            if tokens[1] == "[":
                span = (int(tokens[2]), int(tokens[4]))
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = plain_name(token)
                if span:
                    current.ranges[name] = span
                if word in ("input", "output", "inout"):
                    current.direction[name] = word
                    current.ports.append(name)
        elif word == "assign":
            equal = tokens.index("=")
            left = expression_bits(tokens[1:equal], current.ranges)
            right = expression_bits(tokens[equal + 1:], current.ranges)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {' '.join(tokens[:8])}")
            current.aliases += zip(left, right)
        elif word not in ("parameter", "localparam", "supply0", "supply1"):
            current.instances.append(read_instance(path, tokens, current.ranges))
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def model_files():
    files = sorted(CELL_DIR.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {CELL_DIR}")
    return files + [CELL_DIR / "empty.v"]


# Port order and directions of each model, by module name
def model_ports(files):
    ports = {}
    for path in files:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            direction = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", names)):
                    direction[port] = kind
            ports[name] = (re.findall(r"\w+", header or ""), direction)
    return ports


def model_name(master):
    flavor = FLAVOR.match(master)
    return f"{flavor.group(1)}_ASAP7_75t_R" if flavor else master


# The platform models only the RVT cells, so each LVT and SLVT cell used
# is a wrapper of its RVT twin.
def wrapper_text(masters, ports):
    lines = []
    for master in sorted(masters):
        base = model_name(master)
        if base == master or not FLAVOR.match(master):
            continue
        if base not in ports:
            raise CheckError(f"no model for {master}")
        order, direction = ports[base]
        lines.append(f"module {master} ({', '.join(order)});")
        lines += [f"  {direction[port]} {port};" for port in order]
        lines.append(f"  {base} model ({', '.join(f'.{port}({port})' for port in order)});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Connectivity of one flat module
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, module, ports, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for master, name, connections in module.instances:
            if master in blocks:
                block = blocks[master].design.module
                widths, directions = block.ranges, block.direction
            else:
                widths, directions = {}, ports.get(model_name(master), ([], {}))[1]
            self.masters[name] = master
            self.pins[name] = {}
            for pin, nets in connections.items():
                if pin in widths:
                    labels = bit_names(pin, *widths[pin])
                else:
                    labels = [pin] if len(nets) == 1 else bit_names(pin, len(nets) - 1, 0)
                if len(labels) != len(nets):
                    raise CheckError(f"{name}.{pin}: {len(nets)} bits on a {len(labels)}-bit pin")
                for label, net in zip(labels, nets):
                    net = self.root(net)
                    self.pins[name][label] = net
                    if directions.get(pin) == "input":
                        self.loads[net].append((name, label))
                    elif directions.get(pin) == "output":
                        self.driver[net] = (name, label)

        self.ports_on = defaultdict(list)
        for port in module.ports:
            span = module.ranges.get(port)
            for bit in (bit_names(port, *span) if span else [port]):
                self.ports_on[self.root(bit)].append(bit)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right

    def is_input(self, bit):
        return self.module.direction.get(bit.split("[")[0]) == "input"

    # Input port behind a clock net, through buffers, inverters and gates
    def clock_source(self, net):
        for _ in range(256):
            if net is None:
                return None
            inputs = [port for port in self.ports_on.get(net, []) if self.is_input(port)]
            if inputs:
                return inputs[0]
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            master = self.masters[instance]
            if PASS_CELL.match(master):
                net = self.pins[instance].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[instance].get("CLK")
            else:
                return None
        return None

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    # Scan inputs and scan outputs reached from a net through buffers and
    # inverters, each with the inversions on the way
    def scan_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports_on.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, parity))
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                inner = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, parity))
                elif PASS_CELL.match(master) and pin == "A" and "Y" in self.pins[instance]:
                    pending.append((self.pins[instance]["Y"], parity + bool(INVERTER.match(master))))
                elif master == PARTITION and inner:
                    found.append(("block", instance, int(inner.group(1)), parity))
        return found


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_chain(design, index, blocks):
    chain = {"order": [], "traced": 0, "inversion": 0, "problem": None}
    net = design.root(f"scan_in[{index}]")
    visited = set()
    inversions = 0
    while True:
        loads = design.scan_loads(net)
        if not loads:
            chain["problem"] = f"stops after {chain['traced']} flops on net {net}"
            break
        if len(loads) > 1:
            names = ", ".join(load[1] for load in loads[:4])
            chain["problem"] = f"forks after {chain['traced']} flops into {names}"
            break
        kind, name, inner, parity = loads[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain["problem"] = f"ends on {name}"
            break
        if name in visited:
            chain["problem"] = f"loops back to {name} after {chain['traced']} flops"
            break
        visited.add(name)
        if kind == "flop":
            chain["order"].append(name)
            chain["traced"] += 1
            inversions += 1
            net = design.pins[name].get("QN")
        else:
            block_chain = blocks[design.masters[name]].chains[inner]
            chain["order"].append(f"{name}/{inner}")
            chain["traced"] += block_chain["traced"]
            inversions += block_chain["inversion"]
            if block_chain["problem"]:
                chain["problem"] = f"runs into {name} chain {inner}, which {block_chain['problem']}"
                break
            net = design.pins[name].get(f"scan_out[{inner}]")
        if net is None:
            chain["problem"] = f"stops at the open output of {name}"
            break
    chain["inversion"] = inversions % 2
    return chain


class Level:
    def __init__(self, name, module, ports, blocks):
        self.name = name
        self.design = Design(module, ports, blocks)
        self.domains = defaultdict(list)
        for flop in self.design.scan_flops():
            self.domains[self.design.clock_source(self.design.pins[flop].get("CLK"))].append(flop)

        self.chains = {}
        for index, plan in LEVELS[name].items():
            chain = trace_chain(self.design, index, blocks)
            if isinstance(plan, tuple):
                inner, stack = plan
                instance = f"u_channel{stack}"
                block = blocks[PARTITION]
                pin = PARTITION_CHAINS[inner]
                source = self.design.clock_source(self.design.pins.get(instance, {}).get(pin))
                chain["clock"] = f"{source} ({instance})"
                chain["expected"] = block.chains[inner]["expected"]
                if chain["problem"] is None and chain["order"] != [f"{instance}/{inner}"]:
                    chain["problem"] = f"does not run through {instance} chain {inner} alone"
            else:
                chain["clock"] = plan
                chain["expected"] = len(self.domains.get(plan, []))
            if chain["expected"] == 0 and chain["problem"] is None:
                chain["problem"] = "no flops on its clock"
            if chain["problem"] is None and chain["traced"] != chain["expected"]:
                chain["problem"] = f"{chain['traced']} flops traced of {chain['expected']} on its clock"
            self.chains[index] = chain

        clocks = {plan for plan in LEVELS[name].values() if isinstance(plan, str)}
        self.stray = sum(len(flops) for clock, flops in self.domains.items() if clock not in clocks)


def load_level(level, netlist, partition, ports):
    blocks = {}
    if level == "reorder_buffer":
        if partition is None:
            raise CheckError("the top needs the partition netlist")
        modules = read_netlist(partition)
        if PARTITION not in modules:
            raise CheckError(f"{partition}: no module {PARTITION}")
        blocks[PARTITION] = Level(PARTITION, modules[PARTITION], ports, {})
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist}: no module {level}")
    return Level(level, modules[level], ports, blocks), blocks


# ----------------------------------------------------------------------------
# Bench header
# ----------------------------------------------------------------------------
def header_text(module, chains, edges):
    count = len(chains)
    lengths = ", ".join(str(chains[index]["expected"]) for index in range(count))
    inversions = ", ".join(f"1'b{chains[index]['inversion']}" for index in range(count))
    connections = []
    for port in module.ports:
        if module.direction[port] == "output":
            value = "scan_out[CHAINS-1:0]" if port == "scan_out" else ""
        elif port in CLOCKS:
            value = "shift_clock"
        elif port == "scan_en":
            value = "scan_en"
        elif port == "scan_in":
            value = "scan_in[CHAINS-1:0]"
        elif RESET.match(port):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"  .{port:<20} ({value})")
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int EDGES  = {edges};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERT [CHAINS] = '{{{inversions}}};",
        "",
        f"{module.name} dut (",
        ",\n".join(connections),
        ");",
    ]
    return "\n".join(lines) + "\n"


def prepare(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(arguments.netlist)] + ([Path(arguments.partition)] if arguments.partition else [])
    for path in netlists:
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
    models = model_files()
    ports = model_ports(models)
    level, blocks = load_level(arguments.level, arguments.netlist, arguments.partition, ports)

    # Macros take their models from the RTL
    masters = set(level.design.masters.values())
    for block in blocks.values():
        masters |= set(block.design.masters.values())
    macros = []
    for master in sorted(masters - set(blocks)):
        if model_name(master) in ports:
            continue
        if not (MACRO_DIR / f"{master}.sv").is_file():
            raise CheckError(f"no model for {master}")
        macros.append(MACRO_DIR / f"{master}.sv")

    edges = 2 * max(chain["expected"] for chain in level.chains.values()) + EXTRA_EDGES
    (work / "cells.v").write_text(wrapper_text(masters, ports))
    (work / "scan_shift_dut.svh").write_text(header_text(level.design.module, level.chains, edges))
    sources = [f"-v {path}" for path in models + [work / "cells.v"] + macros]
    sources += [str(path.resolve()) for path in reversed(netlists)] + [str(BENCH)]
    (work / "sources.f").write_text("\n".join(sources) + "\n")

    summary = {"level": arguments.level, "netlist": str(Path(arguments.netlist).resolve()),
               "edges": edges, "stray": level.stray, "chains": {}}
    with open(work / "order.txt", "w") as order:
        for index, chain in sorted(level.chains.items()):
            order.writelines(f"{index} {name}\n" for name in chain["order"])
            summary["chains"][index] = {key: chain[key] for key in
                                        ("clock", "expected", "traced", "inversion", "problem")}
            note = chain["problem"] or f"{chain['order'][0]} to {chain['order'][-1]}"
            print(f"trace chain {index}: {chain['traced']} of {chain['expected']} flops on "
                  f"{chain['clock']}, {note}")
    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"trace: {level.stray} scan flops on no chain's clock, {edges} shift edges")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
ROW = re.compile(r"^CHAIN (\d+) length (\d+) invert (\d) compared (\d+) lost (\d+) unknown (\d+) "
                 r"first_known (-?\d+)$", re.M)


def judge(arguments):
    summary = json.loads((Path(arguments.work) / "chains.json").read_text())
    log = Path(arguments.log).read_text(errors="replace") if Path(arguments.log).is_file() else ""
    rows = {int(match.group(1)): [int(value) for value in match.groups()[1:]] for match in ROW.finditer(log)}
    finished = re.search(r"^RESULT scan_shift edges (\d+)", log, re.M)

    print(f"{'chain':>5}  {'clock':<20} {'length':>6} {'invert':>6} {'compared':>8} {'lost':>6} "
          f"{'unknown':>7}  note")
    failed = []
    for key, chain in sorted(summary["chains"].items(), key=lambda item: int(item[0])):
        index = int(key)
        note = chain["problem"] or ""
        if index not in rows:
            failed.append(index)
            print(f"{index:>5}  {chain['clock']:<20} {chain['expected']:>6}  no result from the simulation")
            continue
        length, invert, compared, lost, unknown, first_known = rows[index]
        if first_known != length - 1:
            note = f"{note}, " if note else ""
            note += f"first known bit after {first_known + 1} edges" if first_known >= 0 else "never known"
        if lost or compared <= length or chain["problem"]:
            failed.append(index)
        print(f"{index:>5}  {chain['clock']:<20} {length:>6} {invert:>6} {compared:>8} {lost:>6} "
              f"{unknown:>7}  {note}")

    reasons = []
    if failed:
        reasons.append("chain " + " ".join(str(index) for index in failed))
    if summary["stray"]:
        reasons.append(f"{summary['stray']} scan flops on no chain's clock")
    if not finished:
        reasons.append("the simulation did not finish")
    if arguments.status != 0:
        reasons.append(f"simulator exit {arguments.status}")
    if reasons:
        print(f"FAIL scan_shift {arguments.level}: {', '.join(reasons)}, {summary['netlist']}")
        return 1
    print(f"PASS scan_shift {arguments.level}: {len(rows)} chains, {finished.group(1)} shift edges, "
          f"{summary['netlist']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("level", choices=sorted(LEVELS))
    step.add_argument("netlist")
    step.add_argument("--partition")
    step.add_argument("--work", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("level", choices=sorted(LEVELS))
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan_shift {arguments.level}: {type(error).__name__} {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
