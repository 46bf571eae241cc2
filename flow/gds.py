# GDS of a routed DEF: the DEF's cells as empty cells, filled from the cell libraries' GDS
import glob
import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are absolute, so the DEF's vias are found wherever it lies
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(lef, f"{macro}.lef") for macro in macros]
# Cells are taken from GDS alone, never drawn from their LEF
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# Library cells that the design doesn't use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The fakerams have no layout; any other empty cell is an error
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
unknown = [name for name in empty if name not in macros]
if unknown:
    sys.exit(f"gds.py: no layout for {', '.join(unknown)}")
print(f"gds.py: {top.name} with {layout.cells()} cells; without layout: {', '.join(empty) or 'none'}")

layout.write(gds_path)
