#!/usr/bin/env python3
"""Writes the kit's RVT cell models again under the LVT and SLVT names that a netlist uses."""

import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def kit_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = []
    for group in MODEL_FILES:
        files.extend(sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_RVT_*.v" % group))))
    if len(files) != len(MODEL_FILES):
        raise SystemExit("cell models: expected %d files in %s, found %d" % (len(MODEL_FILES), folder, len(files)))

    # Empty modules for the tap, filler and decap cells of a placed netlist
    return files + [os.path.join(folder, "empty.v")]


def write_models(flow_home, out_folder):
    """One file, the primitives once, since every flavour's cells share them."""
    os.makedirs(out_folder, exist_ok=True)
    sources = [open(path).read() for path in kit_models(flow_home)]
    parts = []
    for flavour in FLAVOURS:
        for text in sources:
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            parts.append(text)
    path = os.path.join(out_folder, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return path


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: kit_cells.py OUT_FOLDER")
    print(write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), sys.argv[1]))
