# Close-up of the used spare cells and the nets routed again, drawn from the final DEF
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

MARGIN_UM = 1.0
MARGIN_SHARE = 0.15
WIRE_COLORS = {"M1": "#7f7f7f", "M2": "#1f5fbf", "M3": "#2a9d3f", "M4": "#8e44ad", "M5": "#00a0a0",
               "M6": "#b8860b", "M7": "#e377c2"}
USED_COLOR = "#e4002b"
SPARE_COLOR = "#f3c98b"
SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z0-9_]+)")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCALE_STEPS = (1, 2, 5, 10, 20, 50)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("used_file", help="used spare pins, one 'instance pin net' a line")
parser.add_argument("nets_file", help="nets routed again, one a line")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"picture.py: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def entries(path, fields):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != fields:
                fail(f"{path}:{number}: cannot parse {line.strip()}")
            found.append([plain(word) for word in words])
    if not found:
        fail(f"{path} lists nothing")
    return found


for path in (arguments.def_file, arguments.used_file, arguments.nets_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")
for variable in ("PLATFORM_DIR", "MACROS"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# Used spares and rerouted nets
used = []
for instance, pin, net in entries(arguments.used_file, 3):
    if not SPARE_NAME.fullmatch(instance):
        fail(f"{instance} in {arguments.used_file} is not a spare")
    if instance not in used:
        used.append(instance)
rerouted = [words[0] for words in entries(arguments.nets_file, 1)]
clusters = sorted({SPARE_NAME.fullmatch(name).group(1) for name in used})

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
missing = [name for name in used if name not in instances]
if missing:
    fail(f"used spares not in {arguments.def_file}: {', '.join(missing)}")
used_boxes = {}
for name in used:
    master, box, empty = instances[name]
    if empty:
        fail(f"no LEF for {master}")
    used_boxes[name] = box

# Wires of the rerouted nets
wanted = set(rerouted)
wires = {}
routed = set()
for index in design.layer_indexes():
    layer_name = design.get_info(index).name
    if layer_name not in WIRE_COLORS:
        continue
    region = db.Region()
    for shape in top.shapes(index).each():
        name = plain(str(shape.property("name") or ""))
        if name in wanted:
            routed.add(name)
            region.insert(shape.polygon)
    if not region.is_empty():
        wires[layer_name] = region

# Frame over the used spares and the wires
frame = db.DBox()
for box in used_boxes.values():
    frame += box
for region in wires.values():
    frame += region.bbox().to_dtype(design.dbu)
margin = max(MARGIN_UM, MARGIN_SHARE * max(frame.width(), frame.height()))
window = frame.enlarged(margin, margin)
window_region = db.Region(window.to_itype(design.dbu))

# Cells in the window, clipped to it
spare_boxes = []
logic_boxes = []
for name, (master, box, empty) in instances.items():
    if name in used_boxes or not box.overlaps(window) or FILL_CELL.match(master):
        continue
    if empty:
        fail(f"no LEF for {master}")
    (spare_boxes if SPARE_NAME.fullmatch(name) else logic_boxes).append(box & window)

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


for box in logic_boxes:
    canvas.shapes(layer("cell")).insert(box)
for box in spare_boxes:
    canvas.shapes(layer("spare")).insert(box)
for layer_name, region in wires.items():
    canvas.shapes(layer(layer_name)).insert(region & window_region)
# A ring keeps each used spare visible when the frame spans clusters far apart
ring_size = window.width() / 40
for box in used_boxes.values():
    canvas.shapes(layer("used")).insert(box)
    ring = box.enlarged(max(0, ring_size - box.width()) / 2, max(0, ring_size - box.height()) / 2)
    canvas.shapes(layer("ring")).insert(db.DPath([ring.p1, db.DPoint(ring.left, ring.top), ring.p2,
                                                  db.DPoint(ring.right, ring.bottom), ring.p1], ring_size / 8))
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


# Labels in a column on each side of each used cluster, moved apart as little as possible
for cluster in clusters:
    members = {name: box for name, box in used_boxes.items() if SPARE_NAME.fullmatch(name).group(1) == cluster}
    extent = db.DBox()
    for box in members.values():
        extent += box
    columns = {"left": [], "right": []}
    for name, box in members.items():
        label = "%s %s" % SPARE_NAME.fullmatch(name).groups()
        columns["left" if box.center().x < extent.center().x else "right"].append((box, label))
    for side, labels in columns.items():
        labels.sort(key=lambda entry: entry[0].center().y)
        positions = spread([box.center().y for box, label in labels], text_height * 1.6)
        x = extent.left - text_height * 2 if side == "left" else extent.right + text_height * 2
        for (box, label), position in zip(labels, positions):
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
place_text(f"{top.name}, {len(used_boxes)} used spares in cluster{'s' if len(clusters) > 1 else ''} "
           f"{', '.join(clusters)} and {len(rerouted)} nets routed again",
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
legend = [("used", "used spare"), ("spare", "spare"), ("cell", "cell")] + \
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
    ("cell", None, "#c8c8c8", 1),
    ("spare", SPARE_COLOR, "#d9a45c", 0),
] + [(layer_name, color, color, 0) for layer_name, color in WIRE_COLORS.items()] + [
    ("leader", "#000000", "#000000", 0),
    ("used", USED_COLOR, "#7a0017", 0),
    ("ring", USED_COLOR, USED_COLOR, 0),
    ("frame", None, "#000000", 1),
    ("scale", "#000000", "#000000", 0),
    ("backing", "#ffffff", "#ffffff", 0),
    ("text", "#000000", "#000000", 0),
]
for name, fill, frame_color, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int((fill or frame_color)[1:], 16)
    properties.frame_color = int((frame_color or fill)[1:], 16)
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
print(f"picture.py: {arguments.png_file}, {arguments.width} x {height} px, {len(used_boxes)} used spares in "
      f"clusters {' '.join(clusters)}, {len(spare_boxes)} other spares and {len(logic_boxes)} other cells in the "
      f"window, wires on {' '.join(sorted(wires)) or 'no layer'}" +
      (f", no wires on M1 to M7 for {', '.join(unrouted)}" if unrouted else ""))
