# Layout picture for integration, drawn from the final DEF
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

MACRO_LABELS = {"u_lb0": "LB0", "u_lb1": "LB1", "u_pb": "PB", "u_coef_a": "CA", "u_coef_b": "CB"}
REFERENCE_BUS = ("ref_in", "ref_out")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DENSITY_LEVELS = (0.25, 0.5, 0.75)
BINS = 70

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=960)
arguments = parser.parse_args()

if not os.path.isfile(arguments.def_file):
    sys.exit(f"picture.py: {arguments.def_file} not found")
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# DEF with cell outlines from the LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(lef, f"{macro}.lef") for macro in macros]
# Outlines come from the LEF even for masters with a FOREIGN cell, which would stay empty otherwise
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.instance_property_name = "name"
config.pin_property_name = "name"

# The reader warns of every routing layer that it skips, so it runs quiet and unknown masters are
# caught below as empty cells instead
tl.Logger.set_verbosity(-1)
design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()
outline = [index for index in design.layer_indexes() if design.get_info(index).name == "OUTLINE"]
die = db.Region(top.shapes(outline[0])).bbox().to_dtype(design.dbu) if outline else db.DBox()
if die.empty():
    sys.exit(f"picture.py: no die area in {arguments.def_file}")

# Core from the rows, which the reader leaves out
rows = []
units = 1000
with open(arguments.def_file) as def_text:
    for line in def_text:
        if line.startswith("COMPONENTS"):
            break
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if match:
            rows.append([int(value) for value in match.groups()])
row_ys = sorted({row[1] for row in rows})
if len(row_ys) < 2:
    sys.exit(f"picture.py: fewer than two rows in {arguments.def_file}")
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
core = db.DBox()
for x, y, count_x, count_y, step_x, step_y in rows:
    core += db.DBox(x, y, x + count_x * step_x, y + max(count_y * step_y, row_height)) * (1 / units)

# Macros by master and hierarchy, standard cells without fill, decaps and taps
macro_boxes = defaultdict(list)
cell_boxes = []
unknown = set()
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(config.via_cellname_prefix):
        continue
    if instance.cell.is_empty():
        unknown.add(master)
    elif master in macros:
        name = instance.property("name") or ""
        labels = [label for key, label in MACRO_LABELS.items() if key in re.split(r"[./]", name)]
        macro_boxes[labels[0] if len(labels) == 1 else name].append((master, instance.dbbox()))
    elif not FILL_CELL.match(master):
        cell_boxes.append(instance.dbbox())

if unknown:
    sys.exit(f"picture.py: no LEF for {', '.join(sorted(unknown))}")
found = {label: len(macro_boxes[label]) for label in MACRO_LABELS.values()}
if any(count != 1 for count in found.values()) or len(macro_boxes) != len(MACRO_LABELS):
    sys.exit("picture.py: expected exactly one macro for each of LB0, LB1, PB, CA, CB; found "
             + ", ".join(f"{label} {len(entries)}" for label, entries in sorted(macro_boxes.items())))

# Pins by die edge, which the power stripes never touch
pins = defaultdict(lambda: defaultdict(list))
tolerance = 0.5
for layer in design.layer_indexes():
    if not design.get_info(layer).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer).each():
        name = shape.property("name")
        box = shape.dbbox()
        distance = {"west": box.left - die.left, "east": die.right - box.right,
                    "south": box.bottom - die.bottom, "north": die.top - box.top}
        side = min(distance, key=distance.get)
        if name is None or distance[side] > tolerance:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        group = re.sub(r"_(data|valid|ready|side)$", "", base)
        pins[side][group].append((box, name))

# Picture layout, in microns
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
text_height = die.width() / 64
horizontal_alignment = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                        "right": db.DText.HAlignRight}
vertical_alignment = {"bottom": db.DText.VAlignBottom, "center": db.DText.VAlignCenter,
                      "top": db.DText.VAlignTop}
text_boxes = []


def layer(name):
    return picture.layer(db.LayerInfo(name))


def text_width(string, height):
    return 0.85 * height * len(string)


def place_text(string, height, x, y, horizontal="center", vertical="center", rotate=False):
    rotation = db.DTrans.R90 if rotate else db.DTrans.R0
    text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)), height, 2)
    text.halign = horizontal_alignment[horizontal]
    text.valign = vertical_alignment[vertical]
    canvas.shapes(layer("text")).insert(text)

    # Texts have no extent in the layout, so the picture's bounds take an estimate
    width = text_width(string, height)
    left = {"left": 0, "center": -width / 2, "right": -width}[horizontal]
    bottom = {"bottom": 0, "center": -height / 2, "top": -height}[vertical]
    text_boxes.append(db.DBox(left, bottom, left + width, bottom + height).transformed(text.trans))


# Outline
canvas.shapes(layer("die")).insert(die)
canvas.shapes(layer("core")).insert(core)

# Cell density by bin, over the core outside the macros
bin_size = die.width() / BINS


def bin_box(column, row):
    return db.DBox(die.left + column * bin_size, die.bottom + row * bin_size,
                   die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)


area = defaultdict(float)
for box in cell_boxes:
    bin_columns = range(int((box.left - die.left) / bin_size), int((box.right - die.left) / bin_size) + 1)
    bin_rows = range(int((box.bottom - die.bottom) / bin_size), int((box.top - die.bottom) / bin_size) + 1)
    for column in bin_columns:
        for row in bin_rows:
            overlap = bin_box(column, row) & box
            if not overlap.empty():
                area[(column, row)] += overlap.area()

placeable = db.Region(core.to_itype(picture.dbu))
for [(master, box)] in macro_boxes.values():
    placeable -= db.Region(box.to_itype(picture.dbu))
for (column, row), used in area.items():
    free = (placeable & db.Region(bin_box(column, row).to_itype(picture.dbu))).area() * picture.dbu ** 2
    if free > 0:
        level = sum(used / free > threshold for threshold in DENSITY_LEVELS)
        canvas.shapes(layer(f"density{level}")).insert(bin_box(column, row))

# Reference bus as a band from its north pins to its south pins
extent = {}
for side in ("north", "south"):
    boxes = [box for group in REFERENCE_BUS for box, name in pins[side].get(group, [])]
    if not boxes:
        sys.exit(f"picture.py: no reference bus pins on the {side} edge")
    extent[side] = (min(box.left for box in boxes), max(box.right for box in boxes))
band = db.DPolygon([db.DPoint(extent["north"][0], die.top), db.DPoint(extent["north"][1], die.top),
                    db.DPoint(extent["south"][1], die.bottom), db.DPoint(extent["south"][0], die.bottom)])
canvas.shapes(layer("bus")).insert(band)

# Macros with their labels
for label, [(master, box)] in sorted(macro_boxes.items()):
    canvas.shapes(layer("macro")).insert(box)
    large = min(text_height * 1.5, 0.8 * box.width() / text_width(label, 1))
    place_text(label, large, box.center().x, box.center().y + large * 0.2, vertical="bottom")
    small = text_height * 0.7
    below = box.center().y - large * 0.2
    if text_width(master, small) < box.width() * 0.9:
        place_text(master, small, box.center().x, below, vertical="top")
    else:
        place_text(master, small, box.center().x, below, horizontal="right", rotate=True)

    # Clear the bus hatching behind the labels
    for text_box in text_boxes[-2:]:
        canvas.shapes(layer("label")).insert(text_box.enlarged(small * 0.3, small * 0.3) & box)

# Pins as ticks outside the edge, a label for each group
tick = text_height * 0.6
gap = text_height * 0.4
colors = {"ref": "#c8102e", "pix": "#1b7f5c", "scan": "#6a51a3", "other": "#8c510a"}
for side, groups in pins.items():
    labels = []
    for group, entries in groups.items():
        family = group.split("_")[0]
        family = family if family in colors else "other"
        span = db.DBox()
        for box, name in entries:
            span += box
            box = box.enlarged(max(0, (tick / 4 - box.width()) / 2), max(0, (tick / 4 - box.height()) / 2))
            if side == "west":
                mark = db.DBox(die.left - tick, box.bottom, die.left, box.top)
            elif side == "east":
                mark = db.DBox(die.right, box.bottom, die.right + tick, box.top)
            elif side == "north":
                mark = db.DBox(box.left, die.top, box.right, die.top + tick)
            else:
                mark = db.DBox(box.left, die.bottom - tick, box.right, die.bottom)
            canvas.shapes(layer(f"pins_{family}")).insert(mark)
        count = len({name for box, name in entries})
        labels.append((span, group if count == 1 else f"{group} ({count})", family))

    # Labels in order along the edge, pushed apart where they would overlap
    if side in ("west", "east"):
        labels.sort(key=lambda entry: entry[0].center().y)
        edge = die.left - tick if side == "west" else die.right + tick
        x = edge - gap if side == "west" else edge + gap
        position = None
        for span, string, family in labels:
            wanted = span.center().y
            position = wanted if position is None else max(wanted, position + text_height * 1.3)
            place_text(string, text_height, x, position, horizontal="right" if side == "west" else "left")
            leader = db.DPath([db.DPoint(edge, wanted), db.DPoint(x, position)], text_height * 0.06)
            canvas.shapes(layer(f"pins_{family}")).insert(leader)
    else:
        labels.sort(key=lambda entry: entry[0].center().x)
        edge = die.top + tick if side == "north" else die.bottom - tick
        y = edge + gap if side == "north" else edge - gap
        right = None
        for span, string, family in labels:
            width = text_width(string, text_height)
            left = span.center().x - width / 2
            left = left if right is None else max(left, right + text_height)
            right = left + width
            place_text(string, text_height, left + width / 2, y,
                       vertical="bottom" if side == "north" else "top")
            leader = db.DPath([db.DPoint(span.center().x, edge), db.DPoint(left + width / 2, y)],
                              text_height * 0.06)
            canvas.shapes(layer(f"pins_{family}")).insert(leader)

# Title and legend below the die
line = die.bottom - tick - gap - text_height * 3.2
title = (f"{top.name}, die {die.width():.3f} x {die.height():.3f} um, "
         f"core {core.width():.3f} x {core.height():.3f} um")
place_text(title, text_height, die.left, line, horizontal="left", vertical="bottom")

line -= text_height * 1.9
x = die.left
swatch = db.DBox(0, 0, text_height * 1.4, text_height)
legend = [("macro", "macro"), ("bus", "reference bus"), ("density0", None), ("density1", None),
          ("density2", None), ("density3", "standard cell density, 25% steps")]
for target, string in legend:
    canvas.shapes(layer(target)).insert(swatch.moved(x, line))
    x += swatch.width()
    if string:
        place_text(string, text_height, x + gap, line, horizontal="left", vertical="bottom")
        x += gap + text_width(string, text_height) + text_height * 1.5

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

styles = [
    ("density0", "#e3eaf2", None, 0),
    ("density1", "#b7c8dc", None, 0),
    ("density2", "#7f9fc2", None, 0),
    ("density3", "#46698f", None, 0),
    ("core", None, "#7a7a7a", 1),
    ("macro", "#f6e2b3", "#8a6414", 0),
    ("bus", "#c8102e", "#c8102e", 7),
    ("label", "#f6e2b3", "#f6e2b3", 0),
    ("die", None, "#000000", 1),
] + [(f"pins_{family}", color, color, 0) for family, color in colors.items()] + [
    ("text", "#000000", "#000000", 0),
]
for name, fill, frame, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    # Texts on a layer with a frame width get a dot at their origin
    properties.width = {"die": 2, "macro": 2, "text": 0}.get(name, 1)
    view.insert_layer(view.end_layers(), properties)

bounds = canvas.dbbox()
for box in text_boxes:
    bounds += box
bounds = bounds.enlarged(text_height * 0.5, text_height * 0.5)
height = int(arguments.width * bounds.height() / bounds.width())
view.zoom_box(bounds)
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0, bounds, False)
pin_counts = ", ".join(f"{sum(len(entries) for entries in groups.values())} {side}"
                       for side, groups in sorted(pins.items()))
print(f"picture.py: {arguments.png_file}, {arguments.width} x {height} px, {len(macro_boxes)} macros, "
      f"{len(cell_boxes)} cells, pins {pin_counts}")
