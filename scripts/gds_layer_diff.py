#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block, by a layer-by-layer XOR."""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl

# Pin and label purposes mark pins and names for LVS on the metal's own layer number and make no mask
MASKS = ("metal", "via")
ALLOWED = MASKS + ("metal pin", "metal label", "via pin", "via label")


class CannotRun(Exception):
    pass


def layer_names(platform):
    """Layer names by (layer, datatype) from the kit's KLayout layer properties."""
    found = sorted(glob.glob(os.path.join(platform, "**", "*.lyp"), recursive=True))
    if len(found) != 1:
        raise CannotRun("expected one layer properties file under %s, found %d" % (platform, len(found)))
    try:
        root = ElementTree.parse(found[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun("%s: %s" % (found[0], error))
    names = {}
    for properties in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        name = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+(.+?)\s*", properties.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2).lower())
    if not names:
        raise CannotRun("%s names no layer" % found[0])
    return found[0], names


def kind(name):
    # V0 joins M1 to the local interconnect inside the cells and the router's lowest via is V1, so V0 counts
    # with the base layers
    if name is None:
        return "unnamed"
    layer, purpose = name
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match or (match.group(1) == "V" and match.group(2) == "0"):
        return "base"
    group = "metal" if match.group(1) == "M" else "via"
    return group if purpose == "drawing" else "%s %s" % (group, purpose)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun("no file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun("%s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun("%s has no cell %s" % (path, top_name))
    return layout, top


def texts(layout, top, index):
    """Texts of a layer, flat, as a count of (string, x, y)."""
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def run(options):
    lyp, names = layer_names(options.platform)
    base, base_top = read_gds(options.base, options.top)
    new, new_top = read_gds(options.new, options.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CannotRun("database units differ: %g um and %g um" % (base.dbu, new.dbu))
    layers = sorted({(info.layer, info.datatype) for layout in (base, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # XOR by layer on deep regions, so cells common to both are compared once
    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = []
    for layer, datatype in layers:
        base_index = base.find_layer(layer, datatype)
        new_index = new.find_layer(layer, datatype)
        regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
                   for top, index in ((base_top, base_index), (new_top, new_index))]
        difference = regions[0] ^ regions[1]
        base_texts = texts(base, base_top, base_index)
        new_texts = texts(new, new_top, new_index)
        text_changes = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        name = names.get((layer, datatype))
        rows.append(("%d/%d" % (layer, datatype), " ".join(name) if name else "-", kind(name),
                     difference.count(), difference.area() * base.dbu * base.dbu, text_changes))

    lines = ["# %s against %s, top cell %s, layer names from %s" % (options.new, options.base, options.top, lyp),
             "# shapes that differ: polygons and area after the XOR, and texts",
             "%-8s %-18s %-12s %9s %12s %7s" % ("layer", "name", "kind", "polygons", "area_um2", "texts")]
    lines += ["%-8s %-18s %-12s %9d %12.4f %7d" % row for row in rows]
    differing = [row for row in rows if row[3] or row[5]]
    masks = [row for row in differing if row[2] in MASKS]
    markers = [row for row in differing if row[2] in ALLOWED and row[2] not in MASKS]
    faults = [row for row in differing if row[2] not in ALLOWED]
    for title, group in (("masks to make again", masks), ("pin and label layers that differ", markers),
                         ("other layers that differ", faults)):
        lines.append("# %s: %s" % (title, ", ".join("%s (%s)" % (row[1], row[0]) for row in group) or "none"))
    return lines, faults, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("new", help="GDS after the change")
    parser.add_argument("--top", default="alf_top")
    parser.add_argument("--out", help="layer list to write")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    tl.Logger.set_verbosity(0)

    start = time.time()
    try:
        lines, faults, count = run(options)
    except CannotRun as error:
        print("GDS LAYER DIFF FAILED: the comparison could not run: %s" % error)
        return 1
    if faults:
        lines.append("GDS LAYER DIFF FAILED: %d layers other than metal and via differ" % len(faults))
    else:
        lines.append("GDS LAYER DIFF PASSED")
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    print("%d layers compared in %.0f s" % (count, time.time() - start))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
