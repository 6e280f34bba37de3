#!/usr/bin/env python3
"""Gate-level netlist helper"""

import argparse
import re
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO]")
PARTITION = "csi_partition"


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep the port bit as the name of the joined net
        if second.split("[")[0] in self.ports:
            first, second = second, first
        self.parent[second] = first


class Parser:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, got {token!r} at token {self.index}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def expression(self, module):
        """Bits of an expression, most significant first"""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            self.take()
            width, _, value = token.partition("'")
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(bin(int(d, 16))[2:].zfill(4) if d not in "xXzZ" else d * 4 for d in digits)
            else:
                binary = bin(int(digits, 8 if base == "o" else 10))[2:]
            binary = binary.zfill(width)[-width:]
            return [f"1'b{b.lower()}" for b in binary]
        net = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        if net in module.ranges and module.ranges[net] is not None:
            high, low = module.ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        return [net]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name())
            self.skip_statement()
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword in ("input", "output", "inout", "wire"):
                    self.take()
                    span = self.range()
                    while True:
                        net = self.name()
                        module.ranges[net] = span
                        if keyword != "wire":
                            module.ports[net] = keyword
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                else:
                    cell = self.name()
                    name = self.name()
                    pins = {}
                    self.take("(")
                    while self.peek() != ")":
                        if self.peek() == ",":
                            self.take()
                            continue
                        self.take(".")
                        pin = self.name()
                        self.take("(")
                        pins[pin] = self.expression(module) if self.peek() != ")" else []
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances.append((cell, name, pins))
            self.take("endmodule")
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    module.join(target, source)
            found[module.name] = module
        return found


def read_netlist(path):
    start = time.time()
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    print(f"read {path}: {', '.join(modules)} in {time.time() - start:.1f} s", file=sys.stderr)
    return modules


def pin_bits(pins):
    """Pin connections by bit, the bus pins as name[i] counted from the LSB"""
    bits = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            bits[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                bits[f"{pin}[{index}]"] = net
    return bits


class Graph:
    """Net connectivity of one module"""

    def __init__(self, module, macro_outputs=None):
        self.module = module
        self.macro_outputs = macro_outputs or {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            bits = pin_bits(pins)
            self.instances[name] = (cell, bits)
            for pin, net in bits.items():
                net = module.find(net)
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Macros without a netlist have no outputs here, so their pins only load nets
    def is_output(self, cell, pin):
        if cell in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[cell]
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def net(self, name):
        return self.module.find(name)

    def next_stage(self, net, ending):
        """Scan loads behind a net, through buffers and inverters, with their inversion"""
        found = []
        todo = [(self.net(net), 0)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.net(ending):
                found.append(("port", ending, inverted))
            for name, pin in self.loads.get(net, []):
                cell, bits = self.instances[name]
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (name, int(pin[8:-1])), inverted))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    todo.append((self.net(bits["Y"]), inverted ^ is_inverter(cell)))
        return found


def trace(graph, index, inner=None):
    """Stages of chain index from scan_in to scan_out, with total length and inversion"""
    ending = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    stages = []
    seen = set()
    length = 0
    inverted = 0
    while True:
        found = graph.next_stage(net, ending)
        if len(found) != 1:
            where = stages[-1] if stages else f"scan_in[{index}]"
            what = "nothing" if not found else ", ".join(str(f[1]) for f in found)
            return stages, length, inverted, f"after {where} the chain reaches {what}"
        kind, what, flip = found[0]
        inverted ^= flip
        if kind == "port":
            return stages, length, inverted, None
        if kind == "flop":
            if what in seen:
                return stages, length, inverted, f"after {stages[-1]} the chain loops back to {what}"
            seen.add(what)
            stages.append(what)
            length += 1
            inverted ^= 1
            net = graph.instances[what][1]["QN"]
        else:
            name, chain = what
            if inner is None or chain not in inner or inner[chain][3] is not None:
                return stages, length, inverted, f"{name} scan chain {chain} is not traced"
            stages.append(f"{name} chain {chain}")
            length += inner[chain][1]
            inverted ^= inner[chain][2]
            net = graph.instances[name][1][f"scan_out[{chain}]"]


def scan_ports(module):
    high, low = module.ranges["scan_in"]
    return range(min(high, low), max(high, low) + 1)


def trace_level(path, partition_path=None):
    modules = read_netlist(path)
    top = next(iter(modules.values()))
    inner = None
    macro_outputs = {}
    if partition_path:
        partition = read_netlist(partition_path)[PARTITION]
        macro_outputs[PARTITION] = {name for name, kind in partition.ports.items() if kind == "output"}
        graph = Graph(partition)
        inner = {chain: trace(graph, chain) for chain in scan_ports(partition)}
    graph = Graph(top, macro_outputs)
    chains = {chain: trace(graph, chain, inner) for chain in scan_ports(top)}
    flops = {name for name, (cell, _) in graph.instances.items() if is_scan_flop(cell)}
    stitched = {stage for stages, *_ in chains.values() for stage in stages}
    return chains, sorted(flops - stitched)


def command_chains(arguments):
    chains, loose = trace_level(arguments.netlist, arguments.partition)
    broken = 0
    print(f"{'chain':>5} {'length':>7} {'inverted':>8}  first and last stage")
    for chain, (stages, length, inverted, problem) in chains.items():
        ends = " .. ".join(dict.fromkeys([stages[0], stages[-1]])) if stages else "-"
        print(f"{chain:>5} {length:>7} {inverted:>8}  {ends}")
        if problem:
            print(f"      broken: {problem}")
            broken += 1
    if loose:
        print(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chains[c][1]) for c in sorted(chains)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(f"1'b{chains[c][2]}" for c in sorted(chains)) + "};\n")
    return 1 if broken or loose else 0


def verilog_name(module, net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    bit = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if bit and module.ranges.get(bit.group(1)):
        return f"\\{bit.group(1)} [{bit.group(2)}]"
    return f"\\{net} "


def rewrite_instance(text, name, pin, net):
    """Connect one pin of a named instance to another net, in the netlist's text"""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"
    start = re.search(r"\s" + escaped + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {name}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start.end()] + body + text[end:]


def command_break_scan(arguments):
    modules = read_netlist(arguments.netlist)
    module = next(iter(modules.values()))
    graph = Graph(module)
    stages, _, _, problem = trace(graph, arguments.chain)
    flops = [stage for stage in stages if stage in graph.instances]
    if problem or not flops:
        raise SystemExit(f"chain {arguments.chain} can't be traced: {problem}")
    victim = flops[len(flops) // 2]
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(rewrite_instance(text, victim, "SE", "1'b0"))
    print(f"scan enable of {victim} (stage {stages.index(victim) + 1} of chain {arguments.chain}) tied low")
    return 0


def command_unreset(arguments):
    modules = read_netlist(arguments.netlist)
    module = next(iter(modules.values()))
    graph = Graph(module)

    # Search back from the port for the nearest register
    todo = [graph.net(arguments.port)]
    seen = set()
    register = None
    while todo and register is None:
        net = todo.pop(0)
        if net in seen or net not in graph.drivers:
            continue
        seen.add(net)
        name, _ = graph.drivers[net]
        cell, bits = graph.instances[name]
        if is_flop(cell):
            register = name
        else:
            todo += [graph.net(bit) for pin, bit in bits.items() if not graph.is_output(cell, pin)]
    if register is None:
        raise SystemExit(f"no register found behind {arguments.port}")

    cell, bits = graph.instances[register]
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(rewrite_instance(text, register, "D", verilog_name(module, bits["QN"])))
    print(f"{register} ({cell}) behind {arguments.port} now takes its own output, out of reach of reset")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="trace every scan chain, write the bench's chain table")
    chains.add_argument("netlist")
    chains.add_argument("--partition", help="netlist of csi_partition, for a top that holds it")
    chains.add_argument("--include", required=True)
    broken = commands.add_parser("break-scan", help="tie low the scan enable of the middle flop of one chain")
    broken.add_argument("netlist")
    broken.add_argument("chain", type=int)
    broken.add_argument("output")
    unreset = commands.add_parser("unreset", help="loop the register behind an output onto itself")
    unreset.add_argument("netlist")
    unreset.add_argument("port")
    unreset.add_argument("output")
    arguments = parser.parse_args()
    handlers = {"chains": command_chains, "break-scan": command_break_scan, "unreset": command_unreset}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
