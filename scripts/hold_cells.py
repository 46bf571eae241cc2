#!/usr/bin/env python3
"""Hold-repair cells of a routed layout, counted by the paths they repair."""

import argparse
import collections
import json
import re
import statistics
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
THROUGH = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REFERENCE = ("u_ref_stage1", "u_ref_stage2")
ORDER = ["scan hops", "macro inputs", "reference inputs", "port inputs", "port outputs"]

MODULE = re.compile(r"module\s+\S+\s*\(.*\)", re.S)
DECLARE = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)\s*(,|$)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def fail(message):
    sys.exit("hold_cells: " + message)


def net_name(text, where):
    name = text.strip()
    if not name or not name.startswith("\\") and re.search(r"[\s(){}]", name):
        fail("%s: cannot parse net '%s'" % (where, text))
    return name.lstrip("\\")


def read_netlist(path):
    """Masters, pin connections, net drivers and net sinks of a flat netlist."""
    masters, pins = {}, {}
    driver, sinks = {}, collections.defaultdict(list)
    statement, start, ended = "", 0, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not statement:
                start = number
                if not line.strip():
                    continue
                if line.strip() == "endmodule":
                    ended = True
                    continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.strip()[:-1].strip(), ""
            where = "%s:%d" % (path, start)
            if MODULE.fullmatch(text):
                continue
            declare = DECLARE.fullmatch(text)
            if declare:
                kind, high, low, name = declare.groups()
                bits = ["%s[%d]" % (name, i) for i in range(int(low), int(high) + 1)] if high else [name]
                for bit in bits:
                    if kind == "input":
                        driver[bit] = ("port", bit)
                    elif kind == "output":
                        sinks[bit].append(("port", bit))
                continue
            instance = INSTANCE.fullmatch(text)
            if not instance:
                fail("%s: cannot parse '%s'" % (where, text[:80]))
            master, name, body = instance.groups()
            name = name.lstrip("\\")
            masters[name], pins[name] = master, {}
            position = 0
            while position < len(body.rstrip()):
                connection = CONNECTION.match(body, position)
                if not connection:
                    fail("%s: cannot parse the pins of %s near '%s'" % (where, name, body[position:position + 40]))
                pin, value, _ = connection.groups()
                position = connection.end()
                if value.startswith("{"):
                    bits = [net_name(bit, where) for bit in value[1:-1].split(",")]
                    connected = {"%s[%d]" % (pin, len(bits) - 1 - i): bit for i, bit in enumerate(bits)}
                elif value:
                    connected = {pin: net_name(value, where)}
                else:
                    connected = {}
                for terminal, net in connected.items():
                    pins[name][terminal] = net
                    if pin in OUTPUTS:
                        if net in driver:
                            fail("%s: net %s has two drivers" % (where, net))
                        driver[net] = (name, terminal)
                    else:
                        sinks[net].append((name, terminal))
    if statement or not ended:
        fail("%s ends inside a statement or without endmodule (truncated?)" % path)
    undriven = [net for net, loads in sinks.items() if net not in driver and any(c != "port" for c, _ in loads)]
    if undriven:
        fail("%s: %d nets with loads have no driver, such as %s" % (path, len(undriven), undriven[0]))
    return masters, pins, driver, sinks


def read_def(path):
    """Master and placement (um) of every component."""
    scale, places, declared, text, section, ended = None, {}, None, "", False, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                declared, section = int(words[1]), True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section:
                text += line
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not scale or declared is None or not ended:
        fail("%s has no UNITS, no COMPONENTS or no END DESIGN (truncated?)" % path)
    statements = [part.strip() for part in text.split(";") if part.strip()]
    for part in statements:
        component = COMPONENT.match(part)
        if not component:
            fail("%s: cannot parse or unplaced component '%s'" % (path, part[:80]))
        name, master, x, y = component.groups()
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    if len(places) != declared:
        fail("%s declares %d components and holds %d" % (path, declared, len(places)))
    return places


def unit(name):
    """First two levels of a register's hierarchy, with the second level's generate index dropped."""
    levels = name.split(".")[:-1][:2]
    if len(levels) == 2:
        levels[1] = re.sub(r"\[\d+\]$", "", levels[1])
    return ".".join(levels) or "alf_top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("chains", help="scan chain list, one chain a line")
    parser.add_argument("--json", metavar="FILE")
    args = parser.parse_args()
    for path in (args.netlist, args.layout, args.chains):
        try:
            open(path).close()
        except OSError as error:
            fail("cannot read %s: %s" % (path, error.strerror))

    masters, pins, driver, sinks = read_netlist(args.netlist)
    places = read_def(args.layout)
    holds = sorted(name for name in masters if HOLD.match(name))
    placed = [name for name, (master, _, _) in places.items()
              if not PHYSICAL.match(master) and not master.startswith("fakeram")]
    if set(placed) != {name for name in masters if not masters[name].startswith("fakeram")}:
        fail("the cells of %s and %s differ" % (args.netlist, args.layout))
    placed_holds = sum(bool(HOLD.match(name)) for name in placed)

    def output(name):
        return next(net for pin, net in pins[name].items() if pin in OUTPUTS)

    # Forward through buffers, delay cells and inverters
    # Inverters are followed because the scan flops have only QN, so many D pins sit behind one.
    def loads(net):
        found, stack, seen = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in sinks.get(net, []):
                if cell != "port" and THROUGH.match(masters[cell]):
                    stack.append(output(cell))
                else:
                    found.add((cell, pin))
        return found

    # Backward to the first cell that is not a buffer or inverter
    def source(net):
        chain = []
        while True:
            cell, pin = driver[net]
            if cell == "port" or not THROUGH.match(masters[cell]):
                return cell, pin, chain
            chain.append(cell)
            net = pins[cell]["A"]

    # A load on logic stands for the registers, macros and ports that the logic feeds
    # The limit is raised because adder chains give deep cones.
    sys.setrecursionlimit(20000)
    cones = {}

    def endpoints(cell, pin):
        if cell == "port" or SEQUENTIAL.match(masters[cell]):
            return {(cell, pin)}
        if cell not in cones:
            cones[cell] = set()
            for out in [net for terminal, net in pins[cell].items() if terminal in OUTPUTS]:
                for load in sinks.get(out, []):
                    cones[cell] |= endpoints(*load)
        return cones[cell]

    def kind(cell, pin, start, start_pin):
        if cell == "port":
            return "port outputs"
        if masters[cell].startswith("fakeram"):
            return "macro inputs"
        if start == "port":
            return "reference inputs" if start_pin.startswith("ref_in") else "port inputs"
        if pin == "SI" and start_pin == "QN":
            return "scan hops"
        if cell.split(".")[0] in REFERENCE:
            return "reference inputs"
        return "registers " + unit(cell)

    # Class of each hold cell
    class_of, loads_of, mixed = {}, collections.defaultdict(set), collections.Counter()
    for hold in holds:
        start, start_pin, _ = source(pins[hold]["A"])
        found = loads(output(hold))
        kinds = {kind(*end, start, start_pin) for load in found for end in endpoints(*load)}
        class_of[hold] = kinds.pop() if len(kinds) == 1 else "mixed"
        if class_of[hold] == "mixed":
            mixed[" + ".join(sorted(kinds))] += 1
        loads_of[class_of[hold]] |= found
    cells = collections.Counter(class_of.values())
    if sum(cells.values()) != placed_holds:
        fail("the classes hold %d cells, the DEF %d hold cells" % (sum(cells.values()), placed_holds))

    # Table by class
    order = [name for name in ORDER if name in cells]
    order += sorted(name for name in cells if name.startswith("registers")) + (["mixed"] if mixed else [])
    rows = [{"class": name, "cells": cells[name], "sink_pins": len(loads_of[name]),
             "cells_per_pin": round(cells[name] / len(loads_of[name]), 2)} for name in order]
    pin_total = len(set().union(*loads_of.values()))
    print("%s: %d hold cells (hold<N>) of %d placed cells (DEF, without fill, decap, taps and macros; %d spares in)"
          % (args.netlist, len(holds), len(placed), sum(name.startswith("spare_") for name in placed)))
    print()
    print("%-40s %7s %9s %9s" % ("class", "cells", "sink pins", "cells/pin"))
    for row in rows:
        print("%-40s %7d %9d %9.2f" % (row["class"], row["cells"], row["sink_pins"], row["cells_per_pin"]))
    print("%-40s %7d %9d %9.2f" % ("total", len(holds), pin_total, len(holds) / pin_total))
    for combination, count in mixed.most_common():
        print("  mixed: %d cells feed %s" % (count, combination))

    # Scan hops of the chain list, repaired when a hold cell stands between QN and SI
    hops = {"repaired": [], "unrepaired": []}
    astray = 0
    with open(args.chains) as handle:
        for line in handle:
            flops = line.split()[1:-1]
            for previous, flop in zip(flops, flops[1:]):
                if flop not in pins or previous not in pins:
                    fail("%s: flop %s or %s is not in the netlist" % (args.chains, previous, flop))
                start, start_pin, chain = source(pins[flop]["SI"])
                if (start, start_pin) != (previous, "QN"):
                    astray += 1
                    continue
                _, x0, y0 = places[previous]
                _, x1, y1 = places[flop]
                crossing = pins[previous]["CLK"] != pins[flop]["CLK"]
                repaired = any(HOLD.match(cell) for cell in chain)
                hops["repaired" if repaired else "unrepaired"].append((abs(x1 - x0) + abs(y1 - y0), crossing))
    print()
    print("scan hops, QN flop to SI flop: Manhattan distance of the DEF placements (um); %d hops not QN to SI" % astray)
    print("%-12s %6s %7s %7s %7s %7s %7s %7s %15s" % ("hops", "count", "min", "25%", "median", "75%", "90%", "max",
                                                     "other clock net"))
    bins = (0, 2, 5, 10, 20, 40, float("inf"))
    spread = {}
    for name, found in hops.items():
        distances = sorted(distance for distance, _ in found)
        if len(distances) < 2:
            continue
        cuts = statistics.quantiles(distances, n=20, method="inclusive")
        spread[name] = {"count": len(distances), "min": distances[0], "p25": cuts[4], "median": cuts[9],
                        "p75": cuts[14], "p90": cuts[17], "max": distances[-1],
                        "clocks_differ": sum(crossing for _, crossing in found),
                        "bins_um": {"%g-%g" % pair: sum(pair[0] <= d < pair[1] for d in distances)
                                    for pair in zip(bins, bins[1:])}}
        figures = list(spread[name].values())
        print("%-12s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %8d (%2.0f%%)"
              % (name, *figures[:8], 100.0 * figures[7] / figures[0]))
    print("%-12s" % "um" + "".join("%10s" % ("%g-%g" % pair) for pair in zip(bins, bins[1:])))
    for name in spread:
        print("%-12s" % name + "".join("%10d" % count for count in spread[name]["bins_um"].values()))

    # Macro pins behind the macro-input class and the mixed one
    buses = collections.defaultdict(lambda: {"pins": set(), "cells": 0, "mixed_cells": 0})
    for hold in holds:
        for cell, pin in loads(output(hold)) if class_of[hold] in ("macro inputs", "mixed") else ():
            if cell != "port" and masters[cell].startswith("fakeram"):
                entry = buses[(cell, masters[cell], re.sub(r"\[\d+\]$", "", pin))]
                entry["pins"].add(pin)
                entry["cells" if class_of[hold] == "macro inputs" else "mixed_cells"] += 1
    macro_rows = [{"macro": cell, "master": master, "bus": bus, "pins": len(entry["pins"]), "cells": entry["cells"],
                   "mixed_cells": entry["mixed_cells"]} for (cell, master, bus), entry in sorted(buses.items())]
    print()
    print("%-32s %-16s %-8s %5s %6s %6s" % ("macro", "master", "bus", "pins", "cells", "mixed"))
    for row in macro_rows:
        print("%-32s %-16s %-8s %5d %6d %6d" % tuple(row.values()))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"netlist": args.netlist, "hold_cells": len(holds), "placed_cells": len(placed),
                       "classes": rows, "sink_pins": pin_total, "mixed": dict(mixed), "scan_hops": spread,
                       "scan_hops_not_qn_to_si": astray, "macro_pins": macro_rows}, handle, indent=1)


if __name__ == "__main__":
    main()
