#!/usr/bin/env python3
"""Gating tables of several releases side by side, summed by register family."""

import argparse
import os
import re
import sys

# Families, first match wins
INPUT_FAMILIES = (
    ("skid entries", r"skid_entry"),
    ("skid_last", r"u_cg_skid_last"),
    ("header", r"(pending_height|pending_offset|u_cg_header)"),
    ("stripe", r"(height|height_plus4|column_base|u_cg_stripe)"),
    ("slots", r"(slot_enable|slot_set|g_slot\[\d+\]\.u_cg_slot)"),
    ("parser", r"(packet_open|packet_coef|packet_beat|coef_addr|u_cg_parser)"),
    ("coef_low", r"(coef_low|g_coef_low\[\d+\]\.u_cg_coef_low)"),
    ("counters", r"(line_count|index_count|skid_count)"),
)
FAMILIES = tuple(("u_classifier.%s" % stage, re.compile(r"^u_classifier\.%s\." % stage))
                 for stage in ("u_prev", "u_c1", "u_c2", "u_c3", "u_c3_prev"))
FAMILIES += (("u_classifier other", re.compile(r"^u_classifier\.")),)
FAMILIES += tuple(("u_input %s" % label, re.compile(r"^u_input\.%s$" % pattern)) for label, pattern in INPUT_FAMILIES)
FAMILIES += (
    ("u_input rest", re.compile(r"^u_input\.")),
    ("u_coef_store.u_coef_word", re.compile(r"^u_coef_store\.u_coef_word\.")),
    ("u_coef_store.u_word", re.compile(r"^u_coef_store\.u_word\.")),
    ("window delay", re.compile(r"^u_window\.g_delay\[\d+\]\.")),
    ("lanes", re.compile(r"^g_lane\[\d+\]\.")),
    ("line buffer registers", re.compile(r"^u_linebuf\.")),
    ("reference stages", re.compile(r"^u_ref_stage[12]\.")),
    ("everything else", re.compile(r"")),
)
MACRO = re.compile(r"^(\S+)\.(u_macro|u_macro_gate)$")
ROW = re.compile(r"^(\S+)\s+(gated|ungated)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")


def family_of(name, flops, macros):
    if macros:
        match = MACRO.match(name)
        if not match or flops:
            raise SystemExit("gating families: %s has %d flops and %d macros, not a macro row" % (name, flops,
                                                                                                 macros))
        return "macro %s" % match.group(1)
    for label, pattern in FAMILIES:
        if pattern.match(name):
            return label
    raise SystemExit("gating families: no family for %s" % name)


def read_table(path):
    """Families of one gating table: {family: [flops, sinks, duty * sinks, changes * flops, mW]}."""
    families = {}
    rows = 0
    header = False
    stated = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("register group"):
            header = True
            continue
        sum_line = re.match(r"^rows sum to ([\d.]+) mW$", line)
        if sum_line:
            stated = float(sum_line.group(1))
        if not header:
            continue
        match = ROW.match(line)
        if not match:
            raise SystemExit("gating table %s: cannot read %r" % (path, line))
        name = match.group(1)
        flops, macros = int(match.group(3)), int(match.group(4))
        duty, changes, total = float(match.group(5)), float(match.group(6)), float(match.group(9))
        sinks = flops + macros
        values = families.setdefault(family_of(name, flops, macros), [0, 0, 0.0, 0.0, 0.0])
        values[0] += flops
        values[1] += sinks
        values[2] += duty * sinks
        values[3] += changes * flops
        values[4] += total
        rows += 1
    if not header or not rows or stated is None:
        raise SystemExit("gating table %s: no rows or no row sum" % path)
    if abs(sum(values[4] for values in families.values()) - stated) > 0.001 + 0.00005 * rows:
        raise SystemExit("gating table %s: families sum to %.4f mW, the table to %.4f mW" % (
            path, sum(values[4] for values in families.values()), stated))
    return families


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="LABEL=PATH",
                        help="a release's gating table, in the order of the columns")
    parser.add_argument("--out", help="file for the table as well")
    options = parser.parse_args()

    releases = []
    for argument in options.table:
        label, separator, path = argument.partition("=")
        if not separator:
            raise SystemExit("gating families: --table %s is not LABEL=PATH" % argument)
        if not os.path.isfile(path):
            raise SystemExit("gating families: no file %s" % path)
        releases.append((label, read_table(path)))

    order = [label for label, _ in FAMILIES]
    names = sorted({name for _, families in releases for name in families},
                   key=lambda name: (not name.startswith("macro "), order.index(name) if name in order else -1, name))
    width = max(len(name) for name in names + ["family"])
    head = "%-*s" % (width, "family")
    rule = "%-*s" % (width, "")
    for label, _ in releases:
        head += " | %6s %6s %8s %9s" % ("flops", "duty", "changes", "mW")
        rule += " | %-32s" % label
    if len(releases) > 1:
        head += " | %9s" % "change mW"
    lines = [rule, head]
    totals = [[0, 0.0] for _ in releases]
    for name in names:
        line = "%-*s" % (width, name)
        figures = []
        for index, (_, families) in enumerate(releases):
            if name not in families:
                line += " | %6s %6s %8s %9s" % ("-", "-", "-", "-")
                figures.append(0.0)
                continue
            flops, sinks, duty, changes, total = families[name]
            line += " | %6d %6.3f %8s %9.4f" % (flops, duty / sinks, "%.4f" % (changes / flops) if flops else "-",
                                                total)
            figures.append(total)
            totals[index][0] += flops
            totals[index][1] += total
        if len(releases) > 1:
            line += " | %+9.4f" % (figures[-1] - figures[0])
        lines.append(line)
    line = "%-*s" % (width, "sum")
    for flops, total in totals:
        line += " | %6d %6s %8s %9.4f" % (flops, "", "", total)
    if len(releases) > 1:
        line += " | %+9.4f" % (totals[-1][1] - totals[0][1])
    lines.append(line)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
