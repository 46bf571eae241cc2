#!/usr/bin/env python3
"""Netlist query: the coefficient register drives lane L2 registers alone, where its selection meets the lane's data."""

import argparse
import glob
import gzip
import os
import re
import sys
import time

COEF_PREFIX = "u_coef_store.u_coef_word."
COEF_WIDTH = 221
CORRECTION_LOW = 210
LANE_NAME = re.compile(r"g_lane\[(\d+)\]\.")
STAGE_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_l(\d+)\.")
BIT_NAME = re.compile(r"group_q\[(\d+)\]")
SCAN_PINS = ("SI", "SE")
SCAN_IN = "SI"
SCAN_OUT = "scan_out"
SHOWN = 8


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\[ \t]*\r?\n|\n|[{}();:]|[^\s{}();:"\\]+|\\', re.S)
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.function = {}
        self.power_pins = set()
        self.storage = False
        self.clock_gate = False

    @property
    def sequential(self):
        return self.storage or self.clock_gate or bool(self.clock_pins)

    @property
    def flop(self):
        return self.storage and not self.clock_gate

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def buffer_or_inverter(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = self.inputs[0]
        function = re.sub(r"[\s()]", "", self.function.get(self.outputs[0], ""))
        return function in (source, "!" + source, source + "'")


def cell_body(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return text[start:match.end()]
    raise ValueError("unbalanced braces")


def parse_cell(name, body):
    cell = Cell(name)
    # A simple attribute ends at its semicolon or, where that is left out, at the end of its line
    tokens = [token for token in LIBERTY_TOKEN.findall(body) if not token.startswith(("/*", "\\"))]
    stack = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            argument = " ".join(word for word in tokens[index + 2:close] if word != "\n").strip('"')
            after = close + 1
            while after < count and tokens[after] == "\n":
                after += 1
            if after < count and tokens[after] == "{":
                stack.append((token, argument))
                if len(stack) == 2 and token in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell.storage = True
                if len(stack) == 2 and token == "pg_pin":
                    cell.power_pins.add(argument)
                index = after + 1
            else:
                index = close + 2 if close + 1 < count and tokens[close + 1] == ";" else close + 1
        elif index + 1 < count and tokens[index + 1] == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "\n"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            if len(stack) == 1 and token == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if len(stack) == 2 and stack[1][0] in ("pin", "bus", "bundle"):
                for pin in [part.strip() for part in stack[1][1].split(",")]:
                    if token == "direction":
                        cell.direction[pin] = value
                    elif token == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif token == "function":
                        cell.function[pin] = value
            index = end + 1
        else:
            index += 1
    return cell


def corner_rank(path):
    match = re.search(r"_(SS|TT|FF)_", os.path.basename(path))
    return ("SS", "TT", "FF").index(match.group(1)) if match else 0


def read_liberty(folder, wanted):
    """Cells are the same at every corner, so files are read one corner first until every cell is found."""
    paths = glob.glob(os.path.join(folder, "*.lib")) + glob.glob(os.path.join(folder, "*.lib.gz"))
    paths.sort(key=lambda path: (corner_rank(path), os.path.basename(path)))
    cells = {}
    read = 0
    for path in paths:
        if wanted <= set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        read += 1
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, cell_body(text, match.start()))
    return cells, len(paths), read


# Netlist

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\"[^\"]*\")|(\S)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1")


class Instance:
    __slots__ = ("name", "cell", "connections", "span")

    def __init__(self, name, cell, span):
        self.name = name
        self.cell = cell
        self.connections = []
        self.span = span


class Netlist:
    def __init__(self, path, top):
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            escaped, name, sized, number, string, other = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped, match.start(), match.end()))
            elif name is not None:
                self.tokens.append(("name", name, match.start(), match.end()))
            elif sized is not None:
                self.tokens.append(("sized", sized, match.start(), match.end()))
            elif number is not None:
                self.tokens.append(("number", number, match.start(), match.end()))
            elif string is not None:
                self.tokens.append(("string", string, match.start(), match.end()))
            elif other is not None:
                self.tokens.append(("symbol", other, match.start(), match.end()))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.assigns = []
        self.instances = []
        self.modules = []
        self.parse(top)

    # Token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            line = self.text.count("\n", 0, token[2]) + 1
            raise ValueError("%s:%d: expected '%s', found '%s'" % (self.path, line, value, token[1]))
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise ValueError("%s: no '%s' before the end" % (self.path, value))
            self.take()
        return self.take()

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token[0] == "end":
                raise ValueError("%s: unbalanced parentheses" % self.path)
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1

    def number(self):
        token = self.take()
        if token[0] != "number":
            raise ValueError("%s: expected a number, found '%s'" % (self.path, token[1]))
        return int(token[1])

    # Statements
    def parse(self, top):
        found = False
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                continue
            name = self.take()[1]
            self.modules.append(name)
            if name != top:
                self.skip_to("endmodule")
                continue
            found = True
            self.skip_to(";")
            self.module_body()
        if not found:
            raise ValueError("%s: no module %s" % (self.path, top))

    def module_body(self):
        while True:
            token = self.peek()
            if token[0] == "end":
                raise ValueError("%s: no endmodule" % self.path)
            word = token[1]
            if word == "endmodule":
                self.take()
                return
            if word in DECLARATIONS:
                self.declaration()
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    self.assigns.append((target, source))
                    if self.take()[1] == ";":
                        break
            elif token[0] == "name":
                self.instance()
            else:
                line = self.text.count("\n", 0, token[2]) + 1
                raise ValueError("%s:%d: unexpected '%s'" % (self.path, line, word))

    def declaration(self):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()[1]
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take()[1] == ";":
                break

    def instance(self):
        start = self.peek()[2]
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_parentheses()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise ValueError("%s: instance array %s is not supported" % (self.path, name))
        item = Instance(name, cell, None)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[0] == "end":
                raise ValueError("%s: the file ends inside instance %s" % (self.path, name))
            if self.peek()[1] != ".":
                raise ValueError("%s: %s connects by position, which is not supported" % (self.path, name))
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            first = self.peek()[2]
            value = self.expression() if self.peek()[1] != ")" else []
            last = self.tokens[self.position - 1][3]
            self.take(")")
            item.connections.append((pin, value, (first, last)))
        self.take(")")
        end = self.take(";")[3]
        item.span = (start, end)
        self.instances.append(item)

    def expression(self):
        """A list of bit references, most significant first; None stands for a constant bit."""
        token = self.take()
        kind, word = token[0], token[1]
        if word == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                repeat = self.number()
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * repeat
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "sized":
            width = re.match(r"(\d*)", word).group(1)
            return [None] * (int(width) if width else 32)
        if kind == "number":
            return [None] * 32
        if kind != "name":
            raise ValueError("%s: unexpected '%s' in a connection" % (self.path, word))
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("range", word, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [("bit", word, high)]
        return [("whole", word)]

    def bits(self, references):
        """Net names of a connection, with whole buses expanded by their declared range."""
        names = []
        for reference in references:
            if reference is None:
                names.append(None)
            elif reference[0] == "whole" and reference[1] in self.ranges:
                high, low = self.ranges[reference[1]]
                step = -1 if high >= low else 1
                names.extend("%s[%d]" % (reference[1], bit) for bit in range(high, low + step, step))
            elif reference[0] == "whole":
                names.append(reference[1])
            else:
                names.append("%s[%d]" % (reference[1], reference[2]))
        return names


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.alias = {}
        for target, source in netlist.assigns:
            targets = netlist.bits(target)
            sources = netlist.bits(source)
            for left, right in zip(reversed(targets), reversed(sources)):
                if left is not None and right is not None:
                    self.join(left, right)

        self.instances = netlist.instances
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.missing = set()
        for index, instance in enumerate(self.instances):
            cell = cells.get(instance.cell)
            pins_in = []
            pins_out = []
            if cell is None:
                if instance.connections:
                    self.missing.add(instance.cell)
                self.inputs.append(pins_in)
                self.outputs.append(pins_out)
                continue
            for pin, value, _ in instance.connections:
                if pin in cell.power_pins:
                    continue
                direction = cell.direction.get(pin)
                if direction is None:
                    raise ValueError("%s: pin %s of %s (%s) is not in the Liberty" % (
                        netlist.path, pin, instance.name, instance.cell))
                for net in netlist.bits(value):
                    if net is None:
                        continue
                    net = self.find(net)
                    if direction == "output":
                        self.driver[net] = (index, pin)
                        pins_out.append((pin, net))
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
                        pins_in.append((pin, net))
            self.inputs.append(pins_in)
            self.outputs.append(pins_out)
        for name, kind in netlist.ports.items():
            for net in netlist.bits([("whole", name)]):
                net = self.find(net)
                if kind == "input":
                    self.driver[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", net))

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def cell(self, index):
        return self.cells.get(self.instances[index].cell)

    def sequential(self, index):
        cell = self.cell(index)
        return cell is not None and cell.sequential

    def data_pin(self, index, pin):
        cell = self.cell(index)
        return pin not in cell.clock_pins and pin not in SCAN_PINS

    def reach(self, nets):
        """Sequential pins and output ports reached from the nets through combinational cells."""
        seen = set(nets)
        work = list(nets)
        reached = set()
        while work:
            net = work.pop()
            for load in self.loads.get(net, ()):
                if load[0] == "port":
                    reached.add(load)
                    continue
                index, pin = load
                if self.sequential(index):
                    reached.add(load)
                    continue
                for _, output in self.outputs[index]:
                    if output not in seen:
                        seen.add(output)
                        work.append(output)
        return reached

    def fan_in(self, index):
        """Sources (instance indexes or input ports) and combinational cells behind the data pins of one register."""
        work = [net for pin, net in self.inputs[index] if self.data_pin(index, pin)]
        seen = set(work)
        sources = set()
        logic = set()
        while work:
            net = work.pop()
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                sources.add(driver)
                continue
            source = driver[0]
            if self.sequential(source):
                sources.add(source)
                continue
            logic.add(source)
            for _, input_net in self.inputs[source]:
                if input_net not in seen:
                    seen.add(input_net)
                    work.append(input_net)
        return sources, logic


# Checks

def lane_stage(name):
    match = STAGE_NAME.match(name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def describe(graph, source):
    if isinstance(source, tuple):
        return "port %s" % source[1]
    return graph.instances[source].name


class Report:
    def __init__(self):
        self.failed = False

    def result(self, number, passed, text, details=()):
        self.failed |= not passed
        print("%s %s: %s" % ("PASS" if passed else "FAIL", number, text))
        details = list(details)
        for line in details[:SHOWN]:
            print("    " + line)
        if len(details) > SHOWN:
            print("    ... %d more" % (len(details) - SHOWN))


def run(options):
    report = Report()
    began = time.time()

    netlist = Netlist(options.netlist, options.top)
    wanted = {instance.cell for instance in netlist.instances}
    cells, files, read = read_liberty(options.liberty_dir, wanted)
    graph = Graph(netlist, cells)
    if len(netlist.modules) > 1:
        print("note: the netlist also defines %s, which are not looked into" % ", ".join(
            name for name in netlist.modules if name != options.top))
    print("netlist %s: %d instances, %d cell types, Liberty from %d of %d files in %s" % (
        options.netlist, len(netlist.instances), len(wanted), read, files, options.liberty_dir))
    if graph.missing:
        report.result(0, False, "cells with no Liberty: %s" % " ".join(sorted(graph.missing)))
        return report

    # Registers by role
    coefficient = []
    bit_of = {}
    clock_gates = 0
    lanes = {}
    for index, instance in enumerate(netlist.instances):
        cell = cells.get(instance.cell)
        if cell is None or not cell.sequential:
            continue
        if instance.name.startswith(COEF_PREFIX):
            if cell.flop:
                coefficient.append(index)
                match = BIT_NAME.search(instance.name)
                if match:
                    bit_of[index] = int(match.group(1))
            else:
                clock_gates += 1
        match = LANE_NAME.match(instance.name)
        if match:
            lanes.setdefault(int(match.group(1)), 0)
            lanes[int(match.group(1))] += 1
    coefficient_set = set(coefficient)
    by_bit = {}
    for index, bit in bit_of.items():
        by_bit.setdefault(bit, []).append(index)
    mapped = len(bit_of) == len(coefficient) and set(by_bit) == set(range(COEF_WIDTH))
    missing_bits = sorted(set(range(COEF_WIDTH)) - set(by_bit))
    doubled = sum(1 for flops in by_bit.values() if len(flops) > 1)
    found = bool(coefficient) and (mapped or not bit_of)
    report.result(0, found, "coefficient register: %d flops, %d bits held twice, %d clock gates, bit mapping %s" % (
        len(coefficient), doubled, clock_gates,
        "from the names (correction is bits %d to %d)" % (CORRECTION_LOW, COEF_WIDTH - 1) if mapped
        else "not recovered, flops told apart by their loads' fan-in"),
        ["bits %s have no flop" % ", ".join(map(str, missing_bits))] if bit_of and missing_bits else [])
    if not coefficient:
        return report

    # Loads of every coefficient flop
    loads_of = {}
    reached_by = {}
    scan_loads = 0
    scan_outputs = 0
    for index in coefficient:
        outputs = [net for _, net in graph.outputs[index]]
        reached = graph.reach(outputs)
        kept = set()
        for load in reached:
            if load[0] != "port" and load[1] == SCAN_IN:
                scan_loads += 1
                continue
            # A chain may end on a coefficient flop, whose output then also drives the chain's scan output
            if load[0] == "port" and load[1].startswith(SCAN_OUT):
                scan_outputs += 1
                continue
            kept.add(load)
            reached_by.setdefault(load[0] if load[0] != "port" else load, set()).add(index)
        loads_of[index] = kept

    # 1. loads are lane L2 data pins
    registers = {}
    wrong = []
    for index in coefficient:
        for load in loads_of[index]:
            if load[0] == "port":
                wrong.append("%s reaches output port %s" % (netlist.instances[index].name, load[1]))
                continue
            target, pin = load
            name = netlist.instances[target].name
            place = lane_stage(name)
            if not graph.data_pin(target, pin):
                wrong.append("%s reaches %s/%s, a clock or scan pin" % (netlist.instances[index].name, name, pin))
            elif place is None or place[1] != 2 or target in coefficient_set or not graph.cell(target).flop:
                wrong.append("%s reaches %s/%s" % (netlist.instances[index].name, name, pin))
            else:
                registers.setdefault(place[0], set()).add(target)
    unloaded = [index for index in coefficient if not loads_of[index]]
    counts = ", ".join("lane %d: %d" % (lane, len(registers.get(lane, ()))) for lane in sorted(lanes))
    report.result(1, not wrong, "every load of the coefficient register is a lane L2 register (%s; %d scan-in "
                  "pins and %d scan outputs left out; %d flops without loads)" % (
                      counts, scan_loads, scan_outputs, len(unloaded)),
                  sorted(wrong) + ["no loads: %s" % netlist.instances[index].name for index in unloaded])

    # 2. every lane has loads
    expected = list(range(options.lanes))
    empty = [lane for lane in expected if not registers.get(lane)]
    report.result(2, sorted(lanes) == expected and not empty, "lanes %s in the netlist, %d expected, lanes without "
                  "loads: %s" % (" ".join(map(str, sorted(lanes))) or "none", options.lanes,
                                 " ".join(map(str, empty)) or "none"))

    # 3. selection meets the lane's data in the same stage
    selection = set()
    for index in coefficient:
        if not mapped or bit_of[index] < CORRECTION_LOW:
            selection.add(index)
    data_fed = 0
    correction_fed = []
    faults = []
    targets = set(target for target in reached_by if not isinstance(target, tuple))
    for target in sorted(targets):
        name = netlist.instances[target].name
        place = lane_stage(name)
        sources, logic = graph.fan_in(target)
        lane = place[0] if place else None
        own_first = [source for source in sources if not isinstance(source, tuple)
                     and lane_stage(netlist.instances[source].name) == (lane, 1)]
        coefficient_sources = sources & coefficient_set
        if own_first:
            data_fed += 1
            continue
        if sources and sources <= coefficient_set:
            correction_fed.append(target)
            plain = all(graph.cell(cell).buffer_or_inverter() for cell in logic)
            single = len(coefficient_sources) == 1
            source = next(iter(coefficient_sources))
            from_correction = not mapped or bit_of[source] >= CORRECTION_LOW
            # The registered correction goes on to L3, so an L2 load means a late selection
            later = graph.reach([net for _, net in graph.outputs[target]])
            late = sorted(netlist.instances[load[0]].name for load in later if load[0] != "port"
                          and graph.data_pin(*load) and (lane_stage(netlist.instances[load[0]].name) or (0, 0))[1] == 2)
            if place is None or place[1] != 2 or not plain or not single or not from_correction or late:
                why = []
                if place is None or place[1] != 2:
                    why.append("not an L2 register")
                if not plain:
                    why.append("logic other than buffers and inverters in its fan-in")
                if not single:
                    why.append("%d coefficient flops in its fan-in" % len(coefficient_sources))
                if not from_correction:
                    why.append("holds selection bit %d of %s a cycle later" % (bit_of[source], describe(graph, source)))
                if late:
                    why.append("drives %d L2 registers such as %s" % (len(late), late[0]))
                faults.append("%s: %s" % (name, ", ".join(why)))
            continue
        if reached_by[target] & selection:
            faults.append("%s: a coefficient-derived selection with no L1 register of its lane in its fan-in" % name)
        else:
            faults.append("%s: fed by the coefficient register and %s" % (
                name, ", ".join(sorted(describe(graph, source) for source in sources - coefficient_set)[:3])))
    report.result(3, not faults, "%d registers reached from the coefficient register, %d of them with an L1 register "
                  "of their lane in the fan-in, %d with coefficient flops alone in it" % (
                      len(targets), data_fed, len(correction_fed)), faults)
    by_stage = {}
    for target in correction_fed:
        place = lane_stage(netlist.instances[target].name)
        by_stage.setdefault("lane %d L%d" % place if place else "outside the lane stages", []).append(target)
    for stage in sorted(by_stage):
        print("    coefficient flops alone (registered correction), %s: %d" % (stage, len(by_stage[stage])))

    # 4. no lane register outside L2 has a coefficient flop behind it, searched backwards
    behind = {}

    def reaches_coefficient(start):
        work = [start]
        opened = set()
        while work:
            net = work[-1]
            if net in behind:
                work.pop()
                continue
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port":
                behind[net] = False
                work.pop()
                continue
            if graph.sequential(driver[0]):
                behind[net] = driver[0] in coefficient_set
                work.pop()
                continue
            inputs = [input_net for _, input_net in graph.inputs[driver[0]]]
            if net not in opened:
                opened.add(net)
                work.extend(input_net for input_net in inputs if input_net not in behind and input_net not in opened)
                continue
            work.pop()
            behind[net] = any(behind.get(input_net, False) for input_net in inputs)
        return behind[start]

    outside = []
    checked = 0
    for index, instance in enumerate(netlist.instances):
        if not LANE_NAME.match(instance.name) or not graph.sequential(index):
            continue
        place = lane_stage(instance.name)
        if place is not None and place[1] == 2:
            continue
        checked += 1
        nets = [net for pin, net in graph.inputs[index] if graph.data_pin(index, pin)]
        if any(reaches_coefficient(net) for net in nets):
            outside.append(instance.name)
    report.result(4, not outside, "no lane register outside L2 has a coefficient flop in its fan-in "
                  "(%d registers and clock gates searched)" % checked, sorted(outside))

    # 5. L2 reads the coefficient register and its own lane's L1 alone
    strangers = []
    second_stage = 0
    for index, instance in enumerate(netlist.instances):
        place = lane_stage(instance.name)
        if place is None or place[1] != 2 or not graph.sequential(index) or not graph.cell(index).flop:
            continue
        second_stage += 1
        sources, _ = graph.fan_in(index)
        for source in sources:
            if source in coefficient_set:
                continue
            if not isinstance(source, tuple) and lane_stage(netlist.instances[source].name) == (place[0], 1):
                continue
            strangers.append("%s is fed by %s" % (instance.name, describe(graph, source)))
    report.result(5, second_stage > 0 and not strangers, "every lane L2 register is fed by the coefficient register "
                  "and its own lane's L1 registers alone (%d L2 registers)" % second_stage, sorted(strangers))

    print("checked in %.1f s" % (time.time() - began))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist of the top")
    parser.add_argument("--top", default="alf_top")
    parser.add_argument("--lanes", type=int, default=2, help="number of filter lanes")
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    options = parser.parse_args()

    # A check that cannot run fails
    try:
        if not os.path.isfile(options.netlist):
            raise ValueError("no netlist %s" % options.netlist)
        if not os.path.isdir(options.liberty_dir):
            raise ValueError("no Liberty folder %s" % options.liberty_dir)
        report = run(options)
    except (ValueError, OSError) as error:
        print("FAIL: coefficient load check could not run: %s" % error)
        return 1
    print("coefficient load check: %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
