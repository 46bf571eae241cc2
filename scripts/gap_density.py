"""Cell area and density in the west gap between LB0 and LB1 of a placed DEF.

Usage: gap_density.py DEF [--lef-dir DIR]
The gap spans the core from its west edge to the line buffers' east halo, and from LB1's north halo
to LB0's south halo. Cells count by the part of their outline inside it; reference-stage flops, port
buffers and other cells are given apart.
"""
import argparse
import glob
import os
import re
import sys

HALO = 2.16


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    args = parser.parse_args()
    sizes = lef_sizes(args.lef_dir)
    if not sizes:
        sys.exit("gap_density.py: no LEF sizes under %s" % args.lef_dir)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("gap_density.py: no COMPONENTS in %s" % args.def_file)
    cells = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            if entry.strip():
                sys.exit("gap_density.py: unplaced or unread component: %s" % entry.strip()[:80])
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit("gap_density.py: no size for %s" % master)
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if len(cells) != int(section.group(1)):
        sys.exit("gap_density.py: %d of %s components read" % (len(cells), section.group(1)))
    boxes = {}
    for name, master, x, y in cells:
        for tag in ("u_lb0", "u_lb1"):
            if tag + "." in name and master.startswith("fakeram"):
                width, height = sizes[master]
                boxes[tag] = (x, y, x + width, y + height)
    core = re.search(r"\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if "u_lb0" not in boxes or "u_lb1" not in boxes or not core:
        sys.exit("gap_density.py: line buffers or die area not found")
    left = min(boxes["u_lb0"][0], boxes["u_lb1"][0])
    right = max(boxes["u_lb0"][2], boxes["u_lb1"][2]) + HALO
    bottom = boxes["u_lb1"][3] + HALO
    top = boxes["u_lb0"][1] - HALO
    gap = (right - left) * (top - bottom)
    groups = {"reference flops": 0.0, "port buffers": 0.0, "taps and spares": 0.0, "other cells": 0.0}
    counts = dict.fromkeys(groups, 0)
    for name, master, x, y in cells:
        if master.startswith("fakeram") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        overlap = max(0.0, min(x + width, right) - max(x, left)) * max(0.0, min(y + height, top) - max(y, bottom))
        if overlap <= 0:
            continue
        if "u_ref_stage" in name:
            group = "reference flops"
        elif name.startswith(("input", "output")):
            group = "port buffers"
        elif master.startswith("TAPCELL") or name.startswith("spare_"):
            group = "taps and spares"
        else:
            group = "other cells"
        groups[group] += overlap
        counts[group] += 1
    used = sum(groups.values())
    print("Gap: x %.2f to %.2f, y %.2f to %.2f um, %.2f um high, %.1f um2" % (left, right, bottom, top, top - bottom, gap))
    for group in groups:
        print("  %-16s %5d cells %7.1f um2 %5.1f%%" % (group, counts[group], groups[group], 100 * groups[group] / gap))
    print("Gap density: %.1f%% (%.1f um2 of cells)" % (100 * used / gap, used))


main()
