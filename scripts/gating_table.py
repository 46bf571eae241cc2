#!/usr/bin/env python3
"""Register groups of alf_top with their clock's duty, their flops' changes and their power."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import power_netlist as pn  # noqa: E402

CLOCK_PORT = "core_clk"
TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def read_saif(path, scope):
    """Pin activity of each cell under the scope: {instance: {pin: (T1, TC)}}, and the window in ps."""
    header = {}
    cells = {}
    stack = []
    depth = 0
    target = scope.split("/")
    found = False
    with open(path) as handle:
        for line in handle:
            if depth <= 2 and not stack:
                match = re.search(r"\((TIMESCALE|DURATION)\s+(\d+)\s*(\w*)\)", line)
                if match:
                    header[match.group(1)] = (int(match.group(2)), match.group(3))
            instance = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if instance:
                stack.append((instance.group(1), depth))
                if [name for name, _ in stack] == target:
                    found = True
            elif stack and len(stack) == len(target) + 1 and [name for name, _ in stack[:-1]] == target:
                pin = re.match(r"\s*\((\S+)\s+\(T0 \d+\)\s*\(T1 (\d+)\).*\(TC (\d+)\)", line)
                if pin:
                    cells.setdefault(stack[-1][0], {})[pin.group(1)] = (int(pin.group(2)), int(pin.group(3)))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if "TIMESCALE" not in header or "DURATION" not in header:
        raise SystemExit("SAIF %s: no TIMESCALE or DURATION" % path)
    if not found or not cells:
        raise SystemExit("SAIF %s: no scope %s with cells under it" % (path, scope))
    number, unit = header["TIMESCALE"]
    if unit not in TIME_UNITS:
        raise SystemExit("SAIF %s: time unit %r" % (path, unit))
    return cells, header["DURATION"][0] * number * TIME_UNITS[unit] / 1e-12


def register_name(name):
    """A flop's RTL register: its name without the synthesis suffix and bit indices."""
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def group_name(gate):
    return re.sub(r"(\.u_cg)?\.u_icg$", "", gate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True, help="netlist of alf_top that the table and SAIF were made on")
    parser.add_argument("--saif", required=True, help="SAIF of the measured window")
    parser.add_argument("--scope", default="alf_tb/dut", help="scope of alf_top in the SAIF")
    parser.add_argument("--period-ns", type=float, default=0.8)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--top", type=int, default=0, help="print only the heaviest rows")
    parser.add_argument("--out", help="file for the whole table")
    options = parser.parse_args()

    for path in (options.table, options.netlist, options.saif):
        if not os.path.isfile(path):
            raise SystemExit("gating table: no file %s" % path)
    power = {name: values for name, _, values in pn.read_table(options.table)}
    liberty = pn.read_liberty(options.platform)
    instances, _ = pn.read_netlist(options.netlist)
    drivers, sinks = pn.connectivity(instances, liberty)
    activity, window_ps = read_saif(options.saif, options.scope)
    cycles = window_ps / (options.period_ns * 1000.0)

    def kind(name):
        return liberty[instances[name][0]].kind

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin in liberty[cell].outputs for net in pins.get(pin, [])]

    # Sinks of each clock gate, through the tree's buffers below it
    gates = sorted(name for name in instances if kind(name) == "gate")
    members = {}
    buffers = {}
    for gate in gates:
        flops, macros, tree = [], [], []
        nets = list(outputs(gate))
        while nets:
            for sink, pin in sinks.get(nets.pop(), []):
                if kind(sink) == "flop":
                    flops.append(sink)
                elif kind(sink) == "macro":
                    macros.append(sink)
                elif kind(sink) == "logic" and pn.row_of_name(sink) == pn.CLOCK_TREE:
                    tree.append(sink)
                    nets.extend(outputs(sink))
                elif kind(sink) != "gate":
                    raise SystemExit("gating table: %s behind %s drives %s.%s, neither a register nor the tree"
                                     % (gate, gate, sink, pin))
        members[gate] = (flops, macros)
        buffers[gate] = tree

    # Every other flop must hang on the ungated tree from the clock port
    gated = {flop for flops, _ in members.values() for flop in flops}
    ungated = {}
    spare_flops = 0
    for name in instances:
        if kind(name) != "flop" or name in gated:
            continue
        if pn.row_of_name(name) == pn.SPARES:
            spare_flops += 1
            continue
        net = instances[name][1]["CLK"][0]
        while net != CLOCK_PORT:
            driver = drivers.get(net)
            if not driver or kind(driver[0]) != "logic" or len(instances[driver[0]][1]) != 2:
                raise SystemExit("gating table: the clock of %s comes from %s, not from a gate or %s"
                                 % (name, driver[0] if driver else net, CLOCK_PORT))
            net = [value for pin, value in instances[driver[0]][1].items() if pin != driver[1]][0][0]
        ungated.setdefault(register_name(name), []).append(name)

    def pin_activity(name, pins):
        if name not in activity:
            raise SystemExit("SAIF %s: no activity for %s" % (options.saif, name))
        for pin in pins:
            if pin in activity[name]:
                return activity[name][pin]
        raise SystemExit("SAIF %s: %s has none of the pins %s" % (options.saif, name, pins))

    def mw(names):
        missing = [name for name in names if name not in power]
        if missing:
            raise SystemExit("table %s: no row for %s" % (options.table, missing[0]))
        return sum(power[name][3] for name in names) * 1e3

    def changes(flops):
        if not flops:
            return 0.0
        total = sum(pin_activity(flop, sorted(liberty[instances[flop][0]].outputs))[1] for flop in flops)
        return total / (cycles * len(flops))

    rows = []
    for gate in gates:
        flops, macros = members[gate]
        duty = pin_activity(gate, ["GCLK"])[1] / (2.0 * cycles)
        register_mw = mw(flops + macros)
        clock_mw = mw([gate] + buffers[gate])
        rows.append((group_name(gate), "gated", len(flops), len(macros), duty, changes(flops),
                     register_mw, clock_mw))
    for register, flops in ungated.items():
        rows.append((register, "ungated", len(flops), 0, 1.0, changes(flops), mw(flops), 0.0))
    gated_macros = {macro for _, macros in members.values() for macro in macros}
    for name in sorted(instances):
        if kind(name) == "macro" and name not in gated_macros:
            rows.append((name, "ungated", 0, 1, 1.0, 0.0, mw([name]), 0.0))
    rows.sort(key=lambda row: -(row[6] + row[7]))

    head = "%-64s %-7s %6s %6s %6s %8s %9s %9s %9s" % ("register group", "clock", "flops", "macros", "duty",
                                                       "changes", "sinks mW", "clock mW", "total mW")
    lines = [head]
    for name, clock, flops, macros, duty, change, register_mw, clock_mw in rows:
        lines.append("%-64s %-7s %6d %6d %6.3f %8.4f %9.4f %9.4f %9.4f" % (
            name, clock, flops, macros, duty, change, register_mw, clock_mw, register_mw + clock_mw))
    gated_flops = sum(row[2] for row in rows if row[1] == "gated")
    ungated_flops = sum(row[2] for row in rows if row[1] == "ungated")
    summary = ["gating table: %d gates over %d flops, %d flops on the ungated clock in %d registers, "
               "%d spare flops left out, %.1f cycles in the window" % (len(gates), gated_flops, ungated_flops,
                                                                  len(ungated), spare_flops, cycles),
               "duty is the gated clock's toggles / 2 a cycle, changes are each flop's output toggles a cycle, "
               "sinks mW is the group's flops or macro, clock mW the gate and the tree buffers below it",
               "rows sum to %.4f mW" % sum(row[6] + row[7] for row in rows)]
    if options.out:
        with open(options.out, "w") as handle:
            handle.write("\n".join(summary + lines) + "\n")
    shown = lines[:options.top + 1] if options.top else lines
    print("\n".join(summary + shown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
