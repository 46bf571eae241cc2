#!/usr/bin/env python3
"""Netlist check: each macro's clock pin is behind a clock gate of its own.

The pin's net is driven by a clock gate, or by a chain of buffers and inverters from one; that gate
and its chain drive nothing but this one macro's pin; and the gate's clock input is not itself behind
another macro's gate. Exit 0 only if every macro passes.
"""

import argparse
import re
import sys

MACRO = re.compile(r"^fakeram")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
# A cell's output pins, by the kit's naming; a macro's outputs are rd_out
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class CannotRun(Exception):
    pass


def statements(text):
    body = re.search(r"\bmodule\s+alf_top\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CannotRun("no module alf_top in the netlist")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        if statement.startswith("(") or statement.startswith("//"):
            continue
        yield statement


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    cells = {}
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun("unparsed statement: %s" % statement[:120])
        master, name, ports = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            pins[pin] = " ".join(net.split())
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise CannotRun("no cells in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    options = parser.parse_args()
    try:
        cells = read_netlist(options.netlist)
    except CannotRun as error:
        print("FAIL macro gates: %s" % error)
        return 1

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net or net.startswith("{") or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    macros = sorted(name for name, (master, _) in cells.items() if MACRO.match(master))
    if not macros:
        print("FAIL macro gates: no macro in the netlist")
        return 1
    failed = 0
    gates_seen = {}
    for macro in macros:
        net = cells[macro][1].get("clk")
        chain = []
        gate = None
        problem = None
        while net:
            if net not in drivers:
                problem = "net %s has no driving cell (a port or the tree's root)" % net
                break
            name, _ = drivers[net]
            master = cells[name][0]
            others = [load for load in loads.get(net, []) if load[0] != (chain[-1] if chain else macro)]
            if others:
                problem = "net %s also drives %s" % (net, ", ".join("%s/%s" % load for load in others[:3]))
                break
            if GATE.match(master):
                gate = name
                break
            if not BUFFER.match(master):
                problem = "net %s is driven by %s (%s), neither a clock gate nor a buffer" % (net, name, master)
                break
            chain.append(name)
            net = cells[name][1].get("A")
        if gate and gate in gates_seen:
            problem = "gate %s also clocks %s" % (gate, gates_seen[gate])
        if gate and not problem:
            gates_seen[gate] = macro
            pins = cells[gate][1]
            print("PASS %s: clock pin behind gate %s (enable %s, test enable %s) through %s" % (
                macro, gate, pins.get("ENA"), pins.get("SE"), " ".join(chain) or "no buffer"))
        else:
            failed += 1
            print("FAIL %s: %s" % (macro, problem or "no clock gate ahead of its clock pin"))
    print("%s macro gates: %d of %d macros behind a gate of their own" % (
        "PASS" if not failed else "FAIL", len(macros) - failed, len(macros)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
