#!/usr/bin/env python3
"""Clock gating of a netlist"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ENABLED = re.compile(r"\$_S?DFF\w*E_\w*$")
LIBRARIES = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"
CONE_DEPTHS = (1, 2, 3, 4)
CONE_INPUTS = 12
ENABLE_INPUTS = 8


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base_name(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(expression):
    """Liberty's !, * and + as operations on truth tables, with M all ones"""
    tokens = re.findall(r"\w+|[!*+()&|^]", expression)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(M ^ %s)" % atom()
        if token == "(":
            return "(%s)" % sequence(")")
        return "v[%r]" % token

    def sequence(end):
        nonlocal position
        output = []
        while position < len(tokens) and tokens[position] != end:
            token = tokens[position]
            if token in ("*", "&", "+", "|", "^"):
                output.append({"*": "&", "+": "|"}.get(token, token))
                position += 1
            else:
                output.append(atom())
        position += 1
        return " ".join(output)

    return compile(sequence(None), expression, "eval")


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit("clock gating: no module %s in %s" % (top, path))
    cells = {}
    for cell, name, body in INSTANCE.findall(match.group(1)):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(body)))
    if not cells:
        sys.exit("clock gating: no cells read from %s" % path)
    return cells


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--least-bank", type=int, default=8)
    parser.add_argument("--test-port", default="test_mode")
    parser.add_argument("--source-gate", action="append", default=[],
                        help="a gate of the clock source, such as a lock gate, which gates no bank")
    parser.add_argument("--liberty", nargs="*",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              LIBRARIES))))
    args = parser.parse_args()

    print("clock gating: reading %s" % args.netlist)
    cells = read_netlist(args.netlist, args.top)
    functions = read_functions(args.liberty)
    if not functions:
        sys.exit("clock gating: no cell functions in %s" % " ".join(args.liberty))

    # Index the driver of each net
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)

    # Walk up through buffers and inverters, counting the inversions
    def source_of(net):
        inverted = False
        for _ in range(4096):
            if net not in driver:
                return net, inverted
            name, _ = driver[net]
            cell, pins = cells[name]
            if cell.startswith("INV"):
                inverted = not inverted
            elif not cell.startswith(("BUF", "HB")):
                return name, inverted
            net = pins.get("A")
        return None, inverted

    registers = [name for name, (cell, _) in cells.items() if is_register(cell)]
    gates = {name for name, (cell, _) in cells.items() if cell.startswith("ICG")}
    sources = {name for name in gates if any(re.search(pattern, name) for pattern in args.source_gate)}
    if len(sources) != len(args.source_gate):
        sys.exit("clock gating: %d source gates found for %d patterns" % (len(sources), len(args.source_gate)))

    # Check that test mode opens every gate
    untested = []
    for name in sorted(gates):
        source, inverted = source_of(cells[name][1].get("SE"))
        if source != args.test_port or inverted:
            untested.append(name)
    print("clock gating: %d of %d clock gates take their test enable from %s" %
          (len(gates) - len(untested), len(gates), args.test_port))
    for name in untested[:10]:
        print("clock gating: clock gate %s takes its test enable from %s" % (name, cells[name][1].get("SE")))

    # Find the registers behind a bank's gate
    behind = set()
    for name in registers:
        source, _ = source_of(cells[name][1].get("CLK"))
        if source in gates and source not in sources:
            behind.add(name)
    enabled = [name for name in registers if ENABLED.search(name)]
    free = [name for name in enabled if name not in behind]
    print("clock gating: %d registers, %d clock gates (%d of the clock source), %d registers behind a bank's gate" %
          (len(registers), len(gates), len(sources), len(behind)))
    print("clock gating: %d registers built with an enable, %d of them behind a bank's gate (%.1f%%)" %
          (len(enabled), len(enabled) - len(free), 100.0 * (len(enabled) - len(free)) / max(len(enabled), 1)))

    # Find each free register's enables: the function of a few inputs of its
    # data cone that gives exactly the cases in which it keeps its value
    def hold_conditions(name):
        pins = cells[name][1]
        own = pins.get("QN") or pins.get("Q")
        found = set()
        for depth in CONE_DEPTHS:
            leaves = []
            expressions = {}

            def expand(net, level):
                if net in expressions or net in leaves:
                    return
                if net == own or net not in driver or level >= depth:
                    leaves.append(net)
                    return
                source, pin = driver[net]
                cell, source_pins = cells[source]
                function = functions.get(base_name(cell), {}).get(pin)
                if function is None or is_register(cell) or cell.startswith("ICG"):
                    leaves.append(net)
                    return
                inputs = {pin_name: value for pin_name, value in source_pins.items() if pin_name not in OUTPUT_PINS}
                for input_net in inputs.values():
                    expand(input_net, level + 1)
                expressions[net] = (function, inputs)

            expand(pins.get("D"), 0)
            if own not in leaves or len(leaves) > CONE_INPUTS:
                continue
            size = 1 << len(leaves)
            full = (1 << size) - 1
            tables = {}
            for index, net in enumerate(leaves):
                tables[net] = sum(1 << row for row in range(size) if row >> index & 1)

            def value(net):
                if net not in tables:
                    function, inputs = expressions[net]
                    tables[net] = eval(function, {"M": full, "v": {pin_name: value(input_net)
                                                                  for pin_name, input_net in inputs.items()}})
                return tables[net]

            data = value(pins.get("D"))
            stored = tables[own] ^ full if "QN" in pins else tables[own]
            keeps = ~(data ^ stored) & full
            # The rows that hold whatever the register stores, as a function of
            # the inputs that it depends on
            step = 1 << leaves.index(own)
            region = 0
            for row in range(size):
                if keeps >> row & 1 and keeps >> (row ^ step) & 1:
                    region |= 1 << row
            if not region:
                continue
            support = []
            for index, net in enumerate(leaves):
                ones = tables[net]
                if net != own and (region & ones) >> (1 << index) != region & (ones ^ full):
                    support.append(index)
            if not support or len(support) > ENABLE_INPUTS:
                continue
            table = 0
            for code in range(1 << len(support)):
                row = sum(1 << index for bit, index in enumerate(support) if code >> bit & 1)
                table |= (region >> row & 1) << code
            found.add((tuple(leaves[index] for index in support), table))
        return found

    # Join registers that hold under one and the same function into one bank
    parent = {name: name for name in free}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    holders = defaultdict(list)
    unknown = defaultdict(list)
    for name in free:
        conditions = hold_conditions(name)
        if not conditions:
            unknown[re.sub(r"(\[\d+\])?\$_\w+$", "", name)].append(name)
        for condition in conditions:
            holders[condition].append(name)
    for members in holders.values():
        for other in members[1:]:
            parent[root(other)] = root(members[0])
    banks = defaultdict(list)
    for name in free:
        if any(name in group for group in unknown.values()):
            continue
        banks[root(name)].append(name)
    large = sorted((group for group in banks.values() if len(group) >= args.least_bank), key=len, reverse=True)
    unknown_large = {key: group for key, group in unknown.items() if len(group) >= args.least_bank}
    print("clock gating: the %d free ones hold in %d banks of up to %d bits; %d with no hold found" %
          (len(free), len(banks), max((len(group) for group in banks.values()), default=0),
           sum(len(group) for group in unknown.values())))
    for group in large[:20]:
        print("clock gating: bank of %d registers free of gates, such as %s" % (len(group), sorted(group)[0]))
    for key, group in sorted(unknown_large.items()):
        print("clock gating: %d registers of %s with no hold found" % (len(group), key))

    failed = False
    if untested:
        print("clock gating: FAIL, %d clock gates have another test enable than %s" % (len(untested), args.test_port))
        failed = True
    if large:
        print("clock gating: FAIL, %d banks of %d registers or more hold through their data input" %
              (len(large), args.least_bank))
        failed = True
    if unknown_large:
        print("clock gating: FAIL, %d registers of %d or more bits with an enable that the check can't find" %
              (len(unknown_large), args.least_bank))
        failed = True
    if failed:
        return 1
    print("clock gating: PASS, every enabled bank of %d registers or more is behind a gate" % args.least_bank)
    return 0


if __name__ == "__main__":
    sys.exit(main())
