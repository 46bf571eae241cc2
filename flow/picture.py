# Layout picture of the final GDS: M3 to M6, macros as boxes from their LEF size
# M2 holds the rails and M7 the upper straps and half the reference bus, which would cover the rest.
# Run by KLayout (klayout -zz -r) with gds_file, png_file, png_width and lef_dir given by -rd.
import re

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# The fakerams have no layout, so their outlines are drawn on a layer of the picture alone
macro_layer = layout.layer(1000, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("fakeram"):
        continue
    with open(f"{lef_dir}/{name}.lef") as lef:
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
    box = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
    top.shapes(macro_layer).insert(box.transformed(instance.trans))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

# Upper layers last, so they are drawn over the lower ones
layers = [
    ("1000/0", "#c8e6a0", "#4d7a1f"),
    ("235/0", "#ffffff", "#000000"),
    ("30/0", "#fdd0a2", "#fdd0a2"),
    ("40/0", "#a1d99b", "#a1d99b"),
    ("50/0", "#fd8d3c", "#fd8d3c"),
    ("60/0", "#6baed6", "#6baed6"),
]
for source, fill, frame in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if source == "235/0" else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(top.dbbox())
bounds = top.dbbox()
width = int(png_width)
view.save_image(png_file, width, int(width * bounds.height() / bounds.width()))
