#!/usr/bin/env python3
"""Power of alf_top by unit and by group, from a per-instance power table and the netlist."""

import argparse
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import power_netlist as pn  # noqa: E402

GROUPS = ("macros", "flops", "clock buffers and gates", "other logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="per-instance table: instance, cell, internal, switching, "
                                                     "leakage and total in W")
    parser.add_argument("--netlist", required=True, help="netlist of alf_top that the table was made on")
    parser.add_argument("--limits", required=True, help="limits file with the stated macro power")
    parser.add_argument("--report", help="sign-off report.json whose power total the table must reconcile with")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", help="file for the table as well")
    options = parser.parse_args()

    for path in (options.table, options.netlist, options.limits):
        if not os.path.isfile(path):
            raise SystemExit("power units: no file %s" % path)
    rows = pn.read_table(options.table)
    liberty = pn.read_liberty(options.platform)
    instances, _ = pn.read_netlist(options.netlist)
    placed = pn.place_cells(instances, liberty)

    # Every row placed, every netlist cell in the table
    seen = set()
    units = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in pn.ROWS}
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    macro_cells = []
    for name, cell, values in rows:
        if name in seen:
            raise SystemExit("table %s: instance %s twice" % (options.table, name))
        seen.add(name)
        if name in instances:
            if instances[name][0] != cell:
                raise SystemExit("table %s: %s is %s, the netlist has %s" % (options.table, name, cell,
                                                                           instances[name][0]))
            unit = placed[name]
        elif pn.row_of_name(name) == pn.PHYSICAL:
            unit = pn.PHYSICAL
        else:
            raise SystemExit("cannot place instance %s (%s): not in the netlist" % (name, cell))
        group = pn.group_of(name, cell, liberty)
        if group == "macros":
            macro_cells.append(cell)
        for total in (units[unit], groups[group]):
            total[0] += 1
            for index, value in enumerate(values):
                total[index + 1] += value * 1e3
    missing = sorted(set(instances) - seen)
    if missing:
        raise SystemExit("table %s: %d netlist instances have no row, first %s" % (options.table, len(missing),
                                                                                  missing[0]))

    stated_by_cell = tomllib.load(open(options.limits, "rb")).get("power", {}).get("macro_mw", {})
    unstated = sorted(set(macro_cells) - set(stated_by_cell))
    if unstated:
        raise SystemExit("limits %s: no stated power for %s" % (options.limits, ", ".join(unstated)))
    stated = sum(stated_by_cell[cell] for cell in macro_cells)
    table_total = sum(values[4] for values in units.values())

    lines = ["power by unit, table %s" % options.table,
             "%-24s %7s %11s %11s %11s %11s %7s" % ("unit", "cells", "internal", "switching", "leakage",
                                                      "total mW", "share")]
    for name in pn.ROWS:
        count, internal, switching, leakage, total = units[name]
        lines.append("%-24s %7d %11.4f %11.4f %11.4f %11.4f %6.1f%%" % (name, count, internal, switching, leakage,
                                                                      total, 100.0 * total / table_total))
    lines += ["", "%-24s %7s %11s %11s %11s %11s %7s" % ("group", "cells", "internal", "switching", "leakage",
                                                         "total mW", "share")]
    for name in GROUPS:
        count, internal, switching, leakage, total = groups[name]
        lines.append("%-24s %7d %11.4f %11.4f %11.4f %11.4f %6.1f%%" % (name, count, internal, switching, leakage,
                                                                      total, 100.0 * total / table_total))
    lines += ["",
              "%-40s %10.4f mW" % ("table sum (cells and macros' Liberty)", table_total),
              "%-40s %10.4f mW" % ("stated macro power (%d macros)" % len(macro_cells), stated),
              "%-40s %10.4f mW" % ("table sum and stated macro power", table_total + stated)]

    # The table plus the stated macro power must give sign-off's total
    failed = False
    if options.report:
        figures = json.load(open(options.report))["checks"]["power"]["figures"]
        signoff = figures["power_mw"]["value"]
        difference = table_total + stated - signoff
        lines.append("%-40s %10.4f mW, difference %+.4f mW" % ("sign-off total", signoff, difference))
        liberty_macros = figures["macro_power_mw"]["value"] - stated
        lines.append("%-40s %10.4f mW, table's macro rows %.4f mW" % ("sign-off macro power less stated",
                                                                     liberty_macros, groups["macros"][4]))
        failed = abs(difference) > 0.01
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    if failed:
        print("power units: the table and the stated macro power do not give sign-off's total")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
