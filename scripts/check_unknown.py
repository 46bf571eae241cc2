#!/usr/bin/env python3
"""Four-state simulation of alf_xcheck_tb on the RTL or on a netlist."""

import argparse
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/alf_xcheck_tb.sv"
MACRO_MODELS = ("tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv")
CLOCK_GATE_MODEL = "tb/cells/ICGx2_ASAP7_75t_L.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to simulate with the kit's cell models; the RTL if absent")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is run")
    parser.add_argument("--rtl-dir", default="rtl", help="folder that stands in for rtl/ in the design's file list")
    parser.add_argument("--work", default="build/verif/unknown", help="folder for the file list and the log")
    options = parser.parse_args()

    command = os.environ.get("FOURSTATE_SIM")
    if not command:
        raise SystemExit("FOURSTATE_SIM is not set: it gives the four-state simulator's command, "
                         "which takes a file list as its last argument")
    os.chdir(ROOT)
    os.makedirs(options.work, exist_ok=True)

    # Sources first, models as libraries
    if options.netlist:
        if not os.path.isfile(options.netlist):
            raise SystemExit("no netlist %s" % options.netlist)
        label = "netlist"
        sources = [options.netlist]
        libraries = list(MACRO_MODELS) + [kit_cells.write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                   os.path.join(options.work, "cells"))]
    else:
        label = "rtl"
        design = json.load(open(options.design))
        sources = [os.path.join(options.rtl_dir, path[len("rtl/"):]) if path.startswith("rtl/") else path
                   for path in design["files"]]
        libraries = list(MACRO_MODELS) + [CLOCK_GATE_MODEL]
    file_list = os.path.join(options.work, label + ".f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources + [BENCH] + ["-v " + path for path in libraries]) + "\n")

    log_path = os.path.join(options.work, label + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command) + [file_list], stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("XCHECK") or "error" in line.lower():
            print(line)
    passed = result.returncode == 0 and "XCHECK PASS" in lines
    print("unknown-value check on the %s: %s (log %s)" % (label, "PASS" if passed else "FAIL", log_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
