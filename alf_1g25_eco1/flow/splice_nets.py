#!/usr/bin/env python3
"""Splices the routed nets of release 2.2's edit into 2.1's final DEF.

Every line outside the NETS section, and every net that the edit list does not route, is copied from
the start DEF as it stands; each listed net is taken whole (connections and wiring) from the scratch
session's DEF, and nets that the edit creates are added at the end of the section.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit("splice_nets.py: " + message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def nets_section(lines, path):
    """Index of the NETS line, of its END line, and each net's lines by name, in order."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail("%s has no NETS section" % path)
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            if name in nets:
                fail("%s: net %s twice" % (path, name))
            nets[name] = []
            order.append(name)
        elif name is None:
            fail("%s: unparsed line in NETS: %s" % (path, line.rstrip()))
        nets[name].append(line)
    return start, end, nets, order


def read_edit(path):
    routes, creates = [], []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "route" and len(words) == 2:
            routes.append(words[1])
        elif words[0] == "create" and len(words) == 2:
            creates.append(words[1])
        elif words[0] not in ("connect", "flag", "enable"):
            fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    return routes, creates


def def_name(name):
    """The DEF writer escapes brackets in names."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("routed_def")
    parser.add_argument("edit_list")
    parser.add_argument("out_def")
    options = parser.parse_args()

    start_lines = read_lines(options.start_def)
    routed_lines = read_lines(options.routed_def)
    routes, creates = read_edit(options.edit_list)
    start, end, start_nets, order = nets_section(start_lines, options.start_def)
    _, _, routed_nets, _ = nets_section(routed_lines, options.routed_def)

    routes = [def_name(name) for name in routes]
    creates = [def_name(name) for name in creates]
    for name in routes:
        if name not in routed_nets:
            fail("%s: routed net %s is missing or not a regular net" % (options.routed_def, name))
        if name not in start_nets and name not in creates:
            fail("%s: net %s is routed but neither in the start DEF nor created" % (options.edit_list, name))
        if not any("ROUTED" in line for line in routed_nets[name]):
            fail("%s: net %s has no wiring" % (options.routed_def, name))
    for name in creates:
        if name in start_nets:
            fail("net %s to be created is already in the start DEF" % name)
        if name not in routes:
            fail("net %s is created but not routed" % name)

    body = []
    for name in order:
        body.extend(routed_nets[name] if name in routes else start_nets[name])
    for name in creates:
        body.extend(routed_nets[name])
    count = len(order) + len(creates)
    out = start_lines[:start] + ["NETS %d ;\n" % count] + body + start_lines[end:]
    with open(options.out_def, "w") as handle:
        handle.writelines(out)
    print("splice_nets.py: %d nets taken from %s (%d of them new), %d from %s" % (
        len(routes), options.routed_def, len(creates), count - len(routes), options.start_def))


if __name__ == "__main__":
    main()
