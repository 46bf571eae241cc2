#!/usr/bin/env python3
"""Runs of the testbench on the RTL and on a routed netlist, each of which must end in BENCH PASS."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stall_test import file_list  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN_TIMEOUT_S = 3600


def run(command, files, plusargs, period_ns, log_path):
    arguments = shlex.split(command) + [files] + plusargs.split() + ["+period_ns=%s" % period_ns]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write("cannot start the simulator: %s\n" % error)
            code = -1
    seconds = time.monotonic() - start
    lines = open(log_path, errors="replace").read().splitlines()
    passed = any(line.startswith("BENCH PASS") for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    for line in failures[:5]:
        print("  " + line)
    if code is None:
        print("  timed out after %d s" % RUN_TIMEOUT_S)
    elif code != 0:
        print("  simulator exit code %d" % code)
    elif not passed:
        print("  no BENCH PASS line")
    return passed and not failures and code == 0, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of alf_top")
    parser.add_argument("--runs", required=True, help="the runs' plusargs, separated by commas, as the design lists them")
    parser.add_argument("--design", default="design.json", help="design description whose RTL and bench are run")
    parser.add_argument("--work", default="build/bench_netlist", help="folder for file lists and logs")
    options = parser.parse_args()

    command = os.environ.get("BENCH_SIM")
    if not command:
        raise SystemExit("BENCH_SIM is not set: it gives the simulator's command, which takes a file list and then the plusargs")
    os.chdir(ROOT)
    if not os.path.isfile(options.netlist):
        raise SystemExit("bench runs: no netlist %s" % options.netlist)
    design = json.load(open(options.design))
    period_ns = design["clocks"][0]["period_ns"]
    listed = design["bench"]["plusargs"]
    runs = [words.strip() for words in options.runs.split(",") if words.strip()]
    unknown = [plusargs for plusargs in runs if plusargs not in listed]
    if not runs or unknown:
        raise SystemExit("bench runs: %s not among the design's runs %s" % (unknown or "none", listed))
    os.makedirs(options.work, exist_ok=True)

    failed = 0
    total = 0
    for label, netlist in (("rtl", None), ("final", options.netlist)):
        files = file_list(options.work, label, netlist, "rtl", options.design)
        for plusargs in runs:
            name = "%s_%s" % (label, plusargs.replace("+", "").replace(" ", "_").replace("=", ""))
            log_path = os.path.join(options.work, name + ".log")
            passed, seconds = run(command, files, plusargs, period_ns, log_path)
            total += 1
            failed += 0 if passed else 1
            print("%s %s on the %s in %.1f s (log %s)" % ("PASS" if passed else "FAIL", plusargs,
                  "RTL" if label == "rtl" else "netlist " + netlist, seconds, log_path))
    print("bench runs: %d of %d passed" % (total - failed, total))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
