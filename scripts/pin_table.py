#!/usr/bin/env python3
"""Pin table of a DEF: each signal pin's layer, rectangle and placement status, for a later layout to copy."""

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+USE\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                 r"\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF whose pins are copied")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        raise SystemExit("pin table: %s has no UNITS or PINS section" % options.def_file)
    count = int(section.group(1))
    rows = []
    # Supply pins come from the power grid script, so only signal pins are copied
    for match in PIN.finditer(section.group(2)):
        name, use, layer, x1, y1, x2, y2, status, x, y, orientation = match.groups()
        count -= use != "SIGNAL"
        if use != "SIGNAL":
            continue
        if orientation != "N":
            raise SystemExit("pin table: pin %s has orientation %s, only N is read" % (name, orientation))
        x, y = int(x), int(y)
        rows.append("%s %s %d %d %d %d %s" % (name, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), status))
    if len(rows) != count:
        raise SystemExit("pin table: read %d signal pins of the %d that the PINS section declares" % (len(rows), count))

    print("# Pins of %s, written by scripts/pin_table.py from its DEF" % options.source)
    print("# name, layer, rectangle in DEF units, placement status")
    print("units %s" % units.group(1))
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
