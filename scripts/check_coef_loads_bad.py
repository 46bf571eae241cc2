#!/usr/bin/env python3
"""Bad copy of a netlist for the coefficient load check: one selection bit reaches the lanes a cycle late."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_coef_loads as check  # noqa: E402

STAGE_PREFIX = re.compile(r"(g_lane\[\d+\]\.u_lane\.u_l\d+\.)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist of the top")
    parser.add_argument("output", help="bad copy to write")
    parser.add_argument("--top", default="alf_top")
    parser.add_argument("--bit", type=int, default=0, help="coefficient register bit to delay (a Booth or bound bit)")
    parser.add_argument("--name", default="g_lane[0].u_lane.u_l2.booth_late",
                        help="name of the planted register; the default passes for an L2 register by its name")
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    options = parser.parse_args()
    if not 0 <= options.bit < check.CORRECTION_LOW:
        raise SystemExit("bit %d is not a selection bit (0 to %d)" % (options.bit, check.CORRECTION_LOW - 1))

    netlist = check.Netlist(options.netlist, options.top)
    cells, _, _ = check.read_liberty(options.liberty_dir, {instance.cell for instance in netlist.instances})

    # Coefficient flop of the bit and its output net
    wanted = re.compile(re.escape(check.COEF_PREFIX) + r".*group_q\[%d\]" % options.bit)
    flops = [instance for instance in netlist.instances
             if wanted.match(instance.name) and cells.get(instance.cell) and cells[instance.cell].flop]
    if len(flops) != 1:
        raise SystemExit("%d coefficient flops hold bit %d" % (len(flops), options.bit))
    flop = flops[0]
    flop_cell = cells[flop.cell]
    outputs = [value for pin, value, _ in flop.connections if pin in flop_cell.outputs]
    if len(outputs) != 1 or len(outputs[0]) != 1 or outputs[0][0] is None:
        raise SystemExit("%s has no single output net" % flop.name)
    net = netlist.bits(outputs[0])[0]
    for target, source in netlist.assigns:
        if net in netlist.bits(target) + netlist.bits(source):
            raise SystemExit("net %s is in an assign, which this script does not follow" % net)

    # Loads to move, the scan-in pin left in place
    edits = []
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        for pin, value, span in instance.connections:
            if cell is None or cell.direction.get(pin) != "input" or net not in netlist.bits(value):
                continue
            if pin == check.SCAN_IN:
                continue
            if len(value) != 1:
                raise SystemExit("%s/%s takes net %s in a bus, which this script does not rewrite" % (
                    instance.name, pin, net))
            edits.append(span)
    if not edits:
        raise SystemExit("%s has no loads" % flop.name)

    # Clock of the stage that the name gives, else the coefficient register's own
    clock_pin = sorted(flop_cell.clock_pins)[0]
    clock = netlist.bits(dict((pin, value) for pin, value, _ in flop.connections)[clock_pin])[0]
    stage = STAGE_PREFIX.match(options.name)
    if stage:
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if instance.name.startswith(stage.group(1)) and cell and cell.flop:
                connections = dict((pin, value) for pin, value, _ in instance.connections)
                clock = netlist.bits(connections[sorted(cell.clock_pins)[0]])[0]
                break

    # The flop stores the complement of the old net, so its QN gives the old value a cycle later
    inverter = next((name for name in sorted(cells) if cells[name].buffer_or_inverter()
                     and cells[name].function[cells[name].outputs[0]].replace(" ", "").startswith("!")
                     and name in {instance.cell for instance in netlist.instances}), None)
    if inverter is None:
        raise SystemExit("no inverter cell in the netlist")
    inverter_cell = cells[inverter]
    late_input = "g2_plant_d"
    late_output = "g2_plant_q"
    pins = [".%s(%s)" % (clock_pin, clock), ".D(%s)" % late_input, ".%s(%s)" % (flop_cell.outputs[0], late_output)]
    for pin, value, span in flop.connections:
        if pin == "SE":
            pins.append(".SE(%s)" % netlist.text[span[0]:span[1]])
        elif pin == "SI":
            pins.append(".SI(1'b0)")
    planted = ("  %s g2_plant_inverter (.%s(%s), .%s(%s));\n  %s \\%s  (%s);\n" % (
        inverter, inverter_cell.inputs[0], net, inverter_cell.outputs[0], late_input,
        flop.cell, options.name, ", ".join(pins)))
    declarations = "  wire %s;\n  wire %s;\n" % (late_input, late_output)

    # Rewrite from the end, so earlier spans keep their offsets
    text = netlist.text
    first = text.rfind("\n", 0, min(instance.span[0] for instance in netlist.instances)) + 1
    end = text.index("endmodule", max(instance.span[1] for instance in netlist.instances))
    changes = [(span[0], span[1], late_output) for span in edits] + [(end, end, planted), (first, first, declarations)]
    for start, stop, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[stop:]
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    print("%s: %d load pins of %s (bit %d, net %s) moved behind %s, clocked by %s" % (
        options.output, len(edits), flop.name, options.bit, net, options.name, clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
