#!/usr/bin/env python3
"""Hand-off GDS against the abstract: top cell, outline, and a label and pin shape for every LEF pin."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_lef import LefError, read_block  # noqa: E402

# Half a nanometre, the GDS grid of the kit being a quarter
TOLERANCE_UM = 0.0005


def layer_map(technology_path):
    """Layer names of the kit's LEF/DEF reader (M5, M5.PIN, M5.LABEL, DIEAREA) to (layer, datatype)."""
    root = ElementTree.parse(technology_path).getroot()
    for element in root.iter("layer-map"):
        entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", element.text or "")
        if entries:
            return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    raise ValueError(f"{technology_path} has no layer map")


def inside(point, shape):
    _, x0, y0, x1, y1 = shape
    x, y = point
    return x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM


def same_box(box, expected):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, expected))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    failures = []

    # The first few of each kind are shown, all are counted
    def fail(message, kind=None):
        failures.append(message)
        shown = sum(1 for other in failures if other.startswith(kind)) if kind else 1
        if shown <= 5:
            print(f"FAIL gds: {message}")

    try:
        block = read_block(args.lef, args.top)
        layers = layer_map(args.technology)
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL gds: {error}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.top]:
        print(f"FAIL gds: top cells are {[cell.name for cell in tops]}, expected {args.top} alone")
        return 1
    top = tops[0]

    # Outline
    origin_x, origin_y = block["origin"]
    width, height = block["size"]
    outline = (0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y)
    if "DIEAREA" not in layers:
        fail("the kit's layer map has no DIEAREA layer")
    else:
        index = layout.find_layer(*layers["DIEAREA"])
        boxes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each()]
        if len(boxes) != 1:
            fail(f"{len(boxes)} die area shapes in {args.top}, expected one")
        elif not same_box((boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top), outline):
            fail(f"die area {boxes[0]} differs from the LEF outline {db.DBox(*outline)}")
    extent = top.dbbox()
    if not same_box((extent.left, extent.bottom, extent.right, extent.top), outline):
        fail(f"{args.top} spans {extent}, the LEF outline is {db.DBox(*outline)}")
    print(f"gds: {args.top} is {extent.width():.3f} x {extent.height():.3f} um, LEF SIZE {width:.3f} BY {height:.3f}")

    # Labels and pin shapes of every LEF pin, on the layer of its LEF shape
    labels = {}
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                labels.setdefault(text.string, []).append((name[:-len(".LABEL")], (text.x, text.y)))

    pin_shapes = {}
    for name, pin in block["pins"].items():
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            if layer not in pin_shapes:
                key = f"{layer}.PIN"
                index = layout.find_layer(*layers[key]) if key in layers else None
                pin_shapes[layer] = db.Region() if index is None else db.Region(top.shapes(index))

    dbu = layout.dbu
    for name, pin in block["pins"].items():
        shapes = [(layer, x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
                  for layer, x0, y0, x1, y1 in pin["shapes"]]
        found = [(layer, point) for layer, point in labels.get(name, [])
                 if any(shape[0] == layer and inside(point, shape) for shape in shapes)]
        if not found:
            fail(f"pin {name}: no label on a LEF shape of it ({len(labels.get(name, []))} elsewhere)", "pin ")
            continue
        for layer, x0, y0, x1, y1 in shapes:
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            if (db.Region(box) - pin_shapes[layer]).is_empty():
                break
        else:
            fail(f"pin {name}: no pin shape covers its LEF shapes", "pin ")
    extra = sorted(set(labels) - set(block["pins"]))
    if extra:
        fail(f"{len(extra)} labels name no LEF pin, first {extra[:5]}")
    print(f"gds: {len(block['pins'])} LEF pins, {sum(len(points) for points in labels.values())} labels")

    # Cells placed without any layout, which the integrator fills in
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
    print(f"gds: cells without layout: {', '.join(empty) or 'none'}")

    if failures:
        print(f"FAIL gds: {len(failures)} mismatches")
        return 1
    print("PASS gds: top cell, outline, labels and pin shapes agree with the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
