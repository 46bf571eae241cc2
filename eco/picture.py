# Close-up of the ECO cells and the nets routed again, drawn from the final DEF
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

MARGIN = 6.0
WIRE_COLORS = {"M2": "#1f5fbf", "M3": "#2a9d3f", "M4": "#8e44ad", "M5": "#00a0a0", "M6": "#b8860b",
               "M7": "#e377c2"}
NEW_CELL_COLOR = "#e4002b"
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCALE_STEPS = (1, 2, 5, 10, 20, 50)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("changes_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"picture.py: {message}")


def plain(name):
    return name.replace("\\", "")


for path in (arguments.def_file, arguments.changes_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")
for variable in ("PLATFORM_DIR", "MACROS"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# Added cells and rerouted nets from the change list
added = {}
rerouted = []
with open(arguments.changes_file) as changes:
    for line in changes:
        match = re.match(r"added (\S+) (\S+) at ", line)
        if match:
            added[plain(match.group(1))] = match.group(2)
        match = re.match(r"routed again: (\S+)\s*$", line)
        if match:
            rerouted.append(plain(match.group(1)))
if not added:
    fail(f"no added cell in {arguments.changes_file}")
if not rerouted:
    fail(f"no rerouted net in {arguments.changes_file}")

# Net names from the DEF, so that a net without wires is told apart from a missing one
def_nets = set()
with open(arguments.def_file) as def_text:
    in_nets = False
    for line in def_text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                def_nets.add(plain(match.group(1)))
missing = [name for name in rerouted if name not in def_nets]
if missing:
    fail(f"nets not in {arguments.def_file}: {', '.join(missing)}")

# DEF with cell outlines from the LEFs and the signal routing
options = db.LoadLayoutOptions()
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(lef, f"{macro}.lef") for macro in macros]
for path in config.lef_files:
    if not os.path.isfile(path):
        fail(f"{path} not found")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_lef_pins = False
config.instance_property_name = "name"
config.net_property_name = "name"

tl.Logger.set_verbosity(-1)
design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()

# Instances by name
instances = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(config.via_cellname_prefix):
        continue
    instances[plain(instance.property("name") or "")] = (master, instance.dbbox(), instance.cell.is_empty())

missing = [name for name in added if name not in instances]
if missing:
    fail(f"cells not in {arguments.def_file}: {', '.join(missing)}")
new_boxes = {}
for name, master in added.items():
    found, box, empty = instances[name]
    if found != master:
        fail(f"cell {name} is {found} in {arguments.def_file}, not {master}")
    if empty:
        fail(f"no LEF for {master}")
    new_boxes[name] = box

cluster = db.DBox()
for box in new_boxes.values():
    cluster += box
window = cluster.enlarged(MARGIN, MARGIN)

# Cells in the window, clipped to it
logic_boxes = []
fill_boxes = []
for name, (master, box, empty) in instances.items():
    if name in new_boxes or not box.overlaps(window):
        continue
    if empty:
        fail(f"no LEF for {master}")
    (fill_boxes if FILL_CELL.match(master) else logic_boxes).append(box & window)

# Wires of the rerouted nets, clipped to the window
window_region = db.Region(window.to_itype(design.dbu))
wanted = set(rerouted)
wires = {}
routed = set()
shown = set()
for index in design.layer_indexes():
    layer_name = design.get_info(index).name
    if layer_name not in WIRE_COLORS:
        continue
    region = db.Region()
    for shape in top.shapes(index).each():
        name = plain(str(shape.property("name") or ""))
        if name not in wanted:
            continue
        routed.add(name)
        polygon = shape.polygon
        if polygon is not None and polygon.bbox().overlaps(window_region.bbox()):
            region.insert(polygon)
            shown.add(name)
    region &= window_region
    if not region.is_empty():
        wires[layer_name] = region

# Picture layout, in microns
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
text_height = window.width() / 40
horizontal_alignment = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                        "right": db.DText.HAlignRight}
vertical_alignment = {"bottom": db.DText.VAlignBottom, "center": db.DText.VAlignCenter,
                      "top": db.DText.VAlignTop}
text_boxes = []


def layer(name):
    return picture.layer(db.LayerInfo(name))


def text_width(string, height):
    return 0.85 * height * len(string)


def place_text(string, height, x, y, horizontal="center", vertical="center", backing=False):
    text = db.DText(string, db.DTrans(db.DVector(x, y)), height, 2)
    text.halign = horizontal_alignment[horizontal]
    text.valign = vertical_alignment[vertical]
    canvas.shapes(layer("text")).insert(text)

    # Texts have no extent in the layout, so the picture's bounds take an estimate
    width = text_width(string, height)
    left = x + {"left": 0, "center": -width / 2, "right": -width}[horizontal]
    bottom = y + {"bottom": 0, "center": -height / 2, "top": -height}[vertical]
    box = db.DBox(left, bottom, left + width, bottom + height)
    text_boxes.append(box)
    if backing:
        canvas.shapes(layer("backing")).insert(box.enlarged(height * 0.2, height * 0.15))


for box in fill_boxes:
    canvas.shapes(layer("fill")).insert(box)
for box in logic_boxes:
    canvas.shapes(layer("cell")).insert(box)
for layer_name, region in wires.items():
    canvas.shapes(layer(layer_name)).insert(region)
for box in new_boxes.values():
    canvas.shapes(layer("new")).insert(box)
canvas.shapes(layer("frame")).insert(window)


def spread(wanted_positions, spacing):
    # Pool adjacent violators on the positions less their minimum offsets
    blocks = []
    for index, position in enumerate(wanted_positions):
        blocks.append([position - index * spacing, 1])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            value, count = blocks.pop()
            blocks[-1] = [(blocks[-1][0] * blocks[-1][1] + value * count) / (blocks[-1][1] + count),
                          blocks[-1][1] + count]
    values = [value for value, count in blocks for _ in range(count)]
    return [value + index * spacing for index, value in enumerate(values)]


# Labels in a column on each side of the new cells, moved apart as little as possible
prefix = os.path.commonprefix(list(new_boxes))
prefix = prefix[:max(prefix.rfind("_"), prefix.rfind(".")) + 1]
columns = {"left": [], "right": []}
for name, box in new_boxes.items():
    columns["left" if box.center().x < cluster.center().x else "right"].append((box, name[len(prefix):] or name))
for side, entries in columns.items():
    entries.sort(key=lambda entry: entry[0].center().y)
    positions = spread([box.center().y for box, label in entries], text_height * 1.6)
    x = cluster.left - text_height * 2 if side == "left" else cluster.right + text_height * 2
    for (box, label), position in zip(entries, positions):
        leader = db.DPath([box.center(), db.DPoint(x, position)], text_height * 0.06)
        canvas.shapes(layer("leader")).insert(leader)
        place_text(label, text_height, x - text_height * 0.3 if side == "left" else x + text_height * 0.3,
                   position, horizontal="right" if side == "left" else "left", backing=True)

# Corner coordinates, title, scale bar and legend
small = text_height * 0.8
place_text(f"({window.left:.1f}, {window.bottom:.1f}) um", small, window.left, window.bottom - small * 0.4,
           horizontal="left", vertical="top")
place_text(f"({window.right:.1f}, {window.top:.1f}) um", small, window.right, window.top + small * 0.4,
           horizontal="right", vertical="bottom")
place_text(f"{top.name}, {len(new_boxes)} cells added by the ECO and {len(rerouted)} nets routed again",
           text_height, window.left, window.top + small * 2.2, horizontal="left", vertical="bottom")

scale = max(step for step in SCALE_STEPS if step <= window.width() / 3)
line = window.bottom - small * 1.6 - text_height * 1.2
bar = db.DBox(window.left, line - text_height * 0.12, window.left + scale, line + text_height * 0.12)
canvas.shapes(layer("scale")).insert(bar)
for x in (bar.left, bar.right):
    canvas.shapes(layer("scale")).insert(db.DBox(x - text_height * 0.06, line - text_height * 0.4,
                                                 x + text_height * 0.06, line + text_height * 0.4))
place_text(f"{scale} um", text_height, bar.right + text_height * 0.6, line, horizontal="left")

line -= text_height * 2.2
x = window.left
swatch = db.DBox(0, 0, text_height * 1.4, text_height)
legend = [("new", "added cell"), ("cell", "cell"), ("fill", "fill")] + \
    [(layer_name, layer_name) for layer_name in WIRE_COLORS if layer_name in wires]
for target, string in legend:
    canvas.shapes(layer(target)).insert(swatch.moved(x, line))
    x += swatch.width() + text_height * 0.4
    place_text(string, text_height, x, line, horizontal="left", vertical="bottom")
    x += text_width(string, text_height) + text_height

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
    ("fill", None, "#dcdcdc", 1),
    ("cell", None, "#a8a8a8", 1),
] + [(layer_name, color, color, 0) for layer_name, color in WIRE_COLORS.items()] + [
    ("leader", "#000000", "#000000", 0),
    ("new", NEW_CELL_COLOR, "#7a0017", 0),
    ("frame", None, "#000000", 1),
    ("scale", "#000000", "#000000", 0),
    ("backing", "#ffffff", "#ffffff", 0),
    ("text", "#000000", "#000000", 0),
]
for name, fill, frame, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    # Texts on a layer with a frame width get a dot at their origin
    properties.width = {"frame": 2, "text": 0}.get(name, 2 if name in WIRE_COLORS else 1)
    view.insert_layer(view.end_layers(), properties)

bounds = canvas.dbbox()
for box in text_boxes:
    bounds += box
bounds = bounds.enlarged(text_height * 0.5, text_height * 0.5)
height = int(arguments.width * bounds.height() / bounds.width())
view.zoom_box(bounds)
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 1, 0, bounds, False)

unrouted = sorted(wanted - routed)
print(f"picture.py: {arguments.png_file}, {arguments.width} x {height} px, {len(new_boxes)} added cells, "
      f"{len(logic_boxes)} other cells, {len(shown)} of {len(rerouted)} nets in the window on "
      f"{' '.join(sorted(wires))}" + (f", no wires on M2 to M7 for {', '.join(unrouted)}" if unrouted else ""))
