#!/usr/bin/env python3
"""Power of a netlist on a measured window: the simulator writes SAIF, OpenSTA reports power at TT."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit_cells  # noqa: E402
from power_netlist import MACROS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = {
    "workload": {"top": "alf_tb", "harness": ["tb/alf_tb.sv", "power/workload_window.sv"],
                 "done": "BENCH PASS"},
    "idle": {"top": "power_idle_tb", "harness": ["power/idle_tb.sv"], "done": "IDLE DONE"},
}
TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")
RUN_TIMEOUT_S = 3 * 3600


def write_file_list(options, mode, out):
    sources = [os.path.abspath(options.netlist)]
    for path in MODES[mode]["harness"]:
        folder = options.bench_dir if path.startswith("tb/") else ROOT
        sources.append(os.path.join(folder, path))
    libraries = [os.path.join(options.bench_dir, "tb", "macros", name + ".sv") for name in MACROS]
    libraries.append(kit_cells.write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.path.join(out, "cells")))
    missing = [path for path in sources + libraries if not os.path.isfile(path)]
    if missing:
        raise SystemExit("power run: missing %s" % ", ".join(missing))
    path = os.path.join(out, "sim.f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources + ["-v " + library for library in libraries]) + "\n")
    return path


def run_step(name, arguments, log_path, cwd=None, env=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                  timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            log.write("cannot start %s: %s\n" % (arguments[0], error))
            code = "no start"
    seconds = time.monotonic() - start
    print("%s: %.1f s, exit %s (log %s)" % (name, seconds, code, log_path))
    if code != 0:
        raise SystemExit("power run: %s failed, exit %s, see %s" % (name, code, log_path))
    return seconds


def window_from_log(log_path, done):
    """Window start and end in ps, as the harness printed them; a run without them fails."""
    text = open(log_path, errors="replace").read()
    marks = dict(re.findall(r"^POWER WINDOW (start|end) (\d+) ps$", text, re.M))
    if "start" not in marks or "end" not in marks:
        raise SystemExit("power run: no POWER WINDOW start and end in %s" % log_path)
    if done not in text or "BENCH FAIL" in text:
        raise SystemExit("power run: the simulation did not end with %s, see %s" % (done, log_path))
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    return int(marks["start"]), int(marks["end"]), figures


def block_nets(text, scope, path=""):
    """Position of the block's net list: the harness's top with the block under it, or a failure."""
    top, block = scope.split("/")
    outer = re.search(r"\(INSTANCE %s\s" % re.escape(top), text)
    inner = outer and re.compile(r"\(INSTANCE %s\s*\(NET" % re.escape(block)).search(text, outer.end())
    if not inner:
        raise SystemExit("SAIF %s: no scope %s" % (path, scope))
    return inner.end()


def window_saif(raw_path, out_path, start_ps, end_ps, scope):
    """Takes the time before the window off DURATION and T0.

    The simulator's SAIF counts the time from zero to the dump's start as T0 of every net, so without
    this each net would look idle for that part of DURATION.
    """
    text = open(raw_path).read()
    header = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)\s*\(DURATION\s+(\d+)\)", text)
    if not header:
        raise SystemExit("SAIF %s: no TIMESCALE and DURATION" % raw_path)
    tick_ps = int(header.group(1)) * TIME_UNITS[header.group(2)] / 1e-12
    duration = int(header.group(3))
    start = round(start_ps / tick_ps)
    end = round(end_ps / tick_ps)
    if duration != end:
        raise SystemExit("SAIF %s: DURATION %d, but the window ends at %d" % (raw_path, duration, end))

    block_nets(text, scope, raw_path)

    low = []

    def shift(match):
        value = int(match.group(1)) - start
        if value < 0:
            low.append(match.group(0))
        return "(T0 %d)" % value

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if low:
        raise SystemExit("SAIF %s: %d nets have less T0 than the time before the window, first %s"
                         % (raw_path, len(low), low[0]))
    text = text.replace(header.group(0), "(TIMESCALE %s %s)\n(DURATION %d)" % (header.group(1), header.group(2),
                                                                              end - start), 1)
    with open(out_path, "w") as handle:
        handle.write(text)
    return (end - start) * tick_ps


def port_activity(saif_path, scope, window_ps, period_ns):
    """Duty and toggles a cycle of the reference-bus inputs, from the block's own nets."""
    text = open(saif_path).read()
    ticks = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    begin = block_nets(text, scope)
    end = text.find("(INSTANCE", begin)
    nets = {}
    for match in re.finditer(r"\((ref_in_(?:valid|data\\\[\d+\\\]))\s+\(T0 \d+\)\s*\(T1 (\d+)\).*?\(TC (\d+)\)",
                             text[begin:end]):
        nets[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    data = [toggles for name, (_, toggles) in nets.items() if name.startswith("ref_in_data")]
    if "ref_in_valid" not in nets or len(data) != 512:
        raise SystemExit("SAIF %s: reference-bus inputs not found in %s (%d data bits)" % (saif_path, scope, len(data)))
    cycles = window_ps / (period_ns * 1000.0)
    high, toggles = nets["ref_in_valid"]
    return {
        "ref_valid_duty": high / ticks,
        "ref_valid_toggles_per_cycle": toggles / cycles,
        "ref_data_toggles_per_bit_cycle": sum(data) / (512 * cycles),
        "window_cycles": cycles,
    }


def read_groups(log_path):
    """Group figures of the report; a report with under 95% of its pins annotated from the SAIF fails."""
    groups = {}
    annotated = {}
    for line in open(log_path, errors="replace"):
        words = line.split()
        if len(words) == 2 and words[0] in ("saif", "unannotated") and words[1].isdigit():
            annotated[words[0]] = int(words[1])
        if len(words) == 6 and words[0] == "power" and words[1] in GROUPS:
            groups[words[1]] = [float(word) for word in words[2:]]
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise SystemExit("power report %s: no figures for %s" % (log_path, ", ".join(missing)))
    pins = annotated.get("saif", 0) + annotated.get("unannotated", 0)
    if not pins or annotated.get("saif", 0) < 0.95 * pins:
        raise SystemExit("power report %s: %d of %d pins annotated from the SAIF" % (log_path,
                                                                                   annotated.get("saif", 0), pins))
    return groups


def write_instances(out):
    """instances.tsv in the sign-off table's columns, from report_power -instances and the cell names."""
    unescape = re.compile(r"\\(.)")
    cells = {}
    for line in open(os.path.join(out, "cells.txt")):
        name, cell = line.split()
        cells[unescape.sub(r"\1", name)] = cell
    rows = []
    for line in open(os.path.join(out, "instances.txt")):
        words = line.split()
        if len(words) == 5 and re.match(r"^-?\d", words[0]):
            name = unescape.sub(r"\1", words[4])
            if name not in cells:
                raise SystemExit("power report: instance %s has no cell" % name)
            rows.append([name, cells[name]] + words[:4])
    if len(rows) != len(cells):
        raise SystemExit("power report: %d instance rows for %d cells" % (len(rows), len(cells)))
    path = os.path.join(out, "instances.tsv")
    with open(path, "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return path, cells


def stated_macro_mw(limits_path, cells):
    stated = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
    total = 0.0
    for cell in cells.values():
        if cell in MACROS:
            if cell not in stated:
                raise SystemExit("limits %s: no stated power for %s" % (limits_path, cell))
            total += stated[cell]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--netlist", required=True, help="netlist of alf_top")
    parser.add_argument("--spef", default="", help="parasitics at typ; none at synthesis")
    parser.add_argument("--out", required=True, help="folder for the build, SAIF, logs and reports")
    parser.add_argument("--bench-dir", required=True, help="source copy that holds the testbench, its models and cases")
    parser.add_argument("--limits", required=True, help="limits file with the stated macro power")
    parser.add_argument("--period-ns", type=float, default=0.8)
    parser.add_argument("--cycles", type=int, default=20000, help="idle window in cycles")
    options = parser.parse_args()

    build = os.environ.get("POWER_BUILD")
    run = os.environ.get("POWER_RUN")
    if not build or not run:
        raise SystemExit("POWER_BUILD and POWER_RUN must give the simulator's build and run commands")
    for path in [options.netlist, options.limits] + ([options.spef] if options.spef else []):
        if not os.path.isfile(path):
            raise SystemExit("power run: no file %s" % path)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    options.bench_dir = os.path.abspath(options.bench_dir)
    mode = MODES[options.mode]
    scope = mode["top"] + "/dut"
    raw_saif = os.path.join(out, "raw.saif")
    saif = os.path.join(out, options.mode + ".saif")
    seconds = {}

    # Simulation
    write_file_list(options, options.mode, out)
    seconds["build"] = run_step("build", shlex.split(build), os.path.join(out, "build.log"), cwd=out)
    plusargs = ["+period_ns=%g" % options.period_ns, "+saif=" + raw_saif]
    plusargs += ["+test=workload"] if options.mode == "workload" else ["+cycles=%d" % options.cycles]
    sim_log = os.path.join(out, "sim.log")
    seconds["simulation"] = run_step("simulation", shlex.split(run) + plusargs, sim_log, cwd=options.bench_dir)
    start_ps, end_ps, figures = window_from_log(sim_log, mode["done"])

    # Window
    began = time.monotonic()
    window_ps = window_saif(raw_saif, saif, start_ps, end_ps, scope)
    os.remove(raw_saif)
    ports = port_activity(saif, scope, window_ps, options.period_ns)
    seconds["window"] = time.monotonic() - began

    # Power
    environment = dict(os.environ, POWER_OUT=out, POWER_NETLIST=os.path.abspath(options.netlist),
                       POWER_SPEF=os.path.abspath(options.spef) if options.spef else "",
                       POWER_SAIF=saif, POWER_SCOPE=scope, POWER_PERIOD_NS=str(options.period_ns),
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                       MACROS=" ".join(MACROS))
    report_log = os.path.join(out, "report_power.log")
    seconds["power"] = run_step("power", ["sta", "-no_init", "-no_splash", "-exit",
                                          os.path.join(ROOT, "power", "report_power.tcl")],
                                report_log, env=environment)
    groups = read_groups(report_log)
    instances, cells = write_instances(out)
    stated = stated_macro_mw(options.limits, cells)

    # Summary
    lines = ["power run %s" % options.mode,
             "netlist      %s" % options.netlist,
             "parasitics   %s" % (options.spef or "none"),
             "period_ns    %.3f" % options.period_ns,
             "window       %d to %d ps, %.1f cycles" % (start_ps, end_ps, ports["window_cycles"]),
             "reference    valid duty %.4f, valid toggles %.4f a cycle, data toggles %.4f a bit a cycle" % (
                 ports["ref_valid_duty"], ports["ref_valid_toggles_per_cycle"],
                 ports["ref_data_toggles_per_bit_cycle"]),
             "",
             "%-14s %12s %12s %12s %12s" % ("group", "internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    for name in GROUPS:
        lines.append("%-14s %12.4f %12.4f %12.4f %12.4f" % ((name,) + tuple(groups[name])))
    total = groups["total"][3]
    lines += ["",
              "%-30s %10.3f mW" % ("cells and macros (Liberty)", total),
              "%-30s %10.3f mW" % ("stated macro power", stated),
              "%-30s %10.3f mW" % ("total with stated macros", total + stated),
              "",
              "per-instance table  %s" % instances,
              "SAIF                %s" % saif]
    lines += ["figure %-30s %s" % (name, value) for name, value in sorted(figures.items())]
    lines += ["seconds %-12s %.1f" % (name, value) for name, value in seconds.items()]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
