#!/usr/bin/env python3
"""Stall test runs of the testbench on the RTL and on a routed netlist, with a summary of their figures."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ("tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv")
CLOCK_GATE_MODEL = "tb/cells/ICGx2_ASAP7_75t_L.sv"
RUN_TIMEOUT_S = 1800
FIGURES = ("lines", "out_beats", "withheld_pct", "falls", "longest_lag")
NAMES = {"rtl": "RTL", "final": "final netlist"}
COLUMNS = ("netlist", "seed", "lines", "out_beats", "withheld", "falls", "longest_lag", "seconds", "verdict")


def file_list(work, label, netlist, rtl_dir, design_path):
    design = json.load(open(design_path))
    bench = design["bench"]["files"]
    if netlist:
        sources = [netlist]
        libraries = list(MACRO_MODELS) + [kit_cells.write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                   os.path.join(work, "cells"))]
    else:
        sources = [os.path.join(rtl_dir, path[len("rtl/"):]) if path.startswith("rtl/") else path
                   for path in design["files"]]
        libraries = list(MACRO_MODELS) + [CLOCK_GATE_MODEL]
    path = os.path.join(work, label + ".f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources + bench + ["-v " + library for library in libraries]) + "\n")
    return path


def read_log(lines):
    """Figures of a run and the bench's own verdict; a run without every figure fails."""
    figures = {}
    passed = False
    failures = []
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1].startswith("stall_"):
            figures[words[1][len("stall_"):]] = words[2]
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failures.append(line)
    missing = [name for name in FIGURES if name not in figures]
    return figures, passed and not failures and not missing, failures, missing


def run(command, work, label, files, seed, period_ns):
    log_path = os.path.join(work, "%s_seed%d.log" % (label, seed))
    arguments = shlex.split(command) + [files, "+test=stall", "+seed=%d" % seed, "+period_ns=%s" % period_ns]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write("cannot start the simulator: %s\n" % error)
            code = -1
    seconds = time.monotonic() - start
    figures, passed, failures, missing = read_log(open(log_path, errors="replace").read().splitlines())
    for line in failures[:5]:
        print("  " + line)
    if code is None:
        print("  timed out after %d s" % RUN_TIMEOUT_S)
    elif code != 0:
        print("  simulator exit code %d" % code)
    if missing:
        print("  no figure for %s" % ", ".join(missing))
    verdict = "PASS" if passed and code == 0 else "FAIL"
    row = {"netlist": label, "seed": str(seed), "seconds": "%.1f" % seconds, "verdict": verdict}
    row.update({name: figures.get(name, "-") for name in ("lines", "out_beats", "falls", "longest_lag")})
    row["withheld"] = figures["withheld_pct"] + "%" if "withheld_pct" in figures else "-"
    print("stall test on the %s, seed %d: %s in %.1f s (log %s)" % (NAMES[label], seed, verdict, seconds, log_path))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of alf_top")
    parser.add_argument("--seeds", default="1 2", help="seeds of the runs, at least two")
    parser.add_argument("--design", default="design.json", help="design description whose RTL and bench are run")
    parser.add_argument("--rtl-dir", default="rtl", help="folder that stands in for rtl/ in the design's file list")
    parser.add_argument("--work", default="build/stall", help="folder for file lists, logs and summary")
    options = parser.parse_args()

    command = os.environ.get("STALL_SIM")
    if not command:
        raise SystemExit("STALL_SIM is not set: it gives the simulator's command, "
                         "which takes a file list and then the plusargs")
    seeds = [int(word) for word in options.seeds.split()]
    if len(seeds) < 2:
        raise SystemExit("the stall test needs at least two seeds, got %s" % seeds)
    os.chdir(ROOT)
    if not os.path.isfile(options.netlist):
        raise SystemExit("stall test: no netlist %s" % options.netlist)
    os.makedirs(options.work, exist_ok=True)
    period_ns = json.load(open(options.design))["clocks"][0]["period_ns"]

    rows = []
    for label, netlist in (("rtl", None), ("final", options.netlist)):
        files = file_list(options.work, label, netlist, options.rtl_dir, options.design)
        for seed in seeds:
            rows.append(run(command, options.work, label, files, seed, period_ns))

    # Summary table
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in COLUMNS]
    lines = ["stall test, netlist %s" % options.netlist,
             "  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths))]
    for row in rows:
        lines.append("  ".join(row[column].ljust(width) for column, width in zip(COLUMNS, widths)))
    summary = os.path.join(options.work, "stall_summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    failed = [row for row in rows if row["verdict"] != "PASS"]
    print("stall test: %d of %d runs passed (summary %s)" % (len(rows) - len(failed), len(rows), summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
