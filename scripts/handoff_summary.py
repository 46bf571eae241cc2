#!/usr/bin/env python3
"""Figures for chip integration from the hand-off views: outline, pins by edge, supplies, clock insertion, scan."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_lef import LefError, edge_of, read_block, split_bit  # noqa: E402

# Input transitions at which the clock insertion is read from each model, in ps
CLOCK_TRANSITIONS_PS = (20.0, 60.0)
EDGES = ("north", "south", "west", "east")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, index):
    """Body of a group from just after its '{': (attributes, subgroups, next index)."""
    attributes = {}
    groups = []
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            return attributes, groups, index + 1
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            attributes[word] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"unexpected {word} {tokens[index + 1]}")
        end = tokens.index(")", index)
        arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
        index = end + 1
        if index < len(tokens) and tokens[index] == "{":
            inner_attributes, inner_groups, index = liberty_group(tokens, index + 1)
            groups.append((word, arguments, inner_attributes, inner_groups))
        else:
            attributes.setdefault(word, arguments)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    return attributes, groups, index


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    start = tokens.index("{")
    attributes, groups, _ = liberty_group(tokens, start + 1)
    return attributes, groups


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def interpolate(index, values, point):
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= point)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def clock_insertion(path, top):
    """Clock pin and its min and max clock tree path (rise) at each transition, from one Liberty model."""
    attributes, groups = read_liberty(path)
    unit = attributes.get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"{path}: time unit {unit!r}")
    templates = {arguments[0]: body for kind, arguments, body, _ in groups if kind == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")
    clock_pins = [(arguments[0], subgroups) for kind, arguments, body, subgroups in cells[0][3]
                  if kind == "pin" and body.get("clock") == "true"]
    if len(clock_pins) != 1:
        raise ValueError(f"{path}: {len(clock_pins)} clock pins")
    clock, pin_groups = clock_pins[0]
    paths = {}
    for kind, _, body, subgroups in pin_groups:
        timing_type = body.get("timing_type", "")
        if kind != "timing" or timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table, arguments, table_body, _ in subgroups:
            if table != "cell_rise":
                continue
            template = templates.get(arguments[0], {}) if arguments else {}
            index = numbers(table_body.get("index_1") or template.get("index_1") or [])
            values = numbers(table_body.get("values", []))
            if len(values) == 1:
                paths[timing_type] = [values[0] * scale for _ in CLOCK_TRANSITIONS_PS]
            elif len(index) == len(values) >= 2:
                paths[timing_type] = [interpolate(index, values, point / scale) * scale
                                      for point in CLOCK_TRANSITIONS_PS]
            else:
                raise ValueError(f"{path}: {timing_type} table of {len(values)} values on {len(index)} points")
    return clock, paths


# Pins

def pin_groups(block):
    """Signal pins by edge and by port: positions along the edge, by bit, and their layers."""
    width, height = block["size"]
    edges = defaultdict(lambda: defaultdict(dict))
    layers = defaultdict(set)
    stray = []
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, block["size"])
        if edge is None:
            stray.append(name)
            continue
        _, x0, y0, x1, y1 = shape
        position = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        port, bit = split_bit(name)
        edges[edge][port][bit] = position
        layers[(edge, port)].add(shape[0])
    return edges, layers, stray


def describe_port(port, bits):
    indices = sorted(bit for bit in bits if bit is not None)
    if not indices:
        return port
    return f"{port}[{indices[-1]}:{indices[0]}]"


def min_pitch(positions):
    ordered = sorted(positions)
    steps = [b - a for a, b in zip(ordered, ordered[1:])]
    return min(steps) if steps else None


def bit_order(edge, bits):
    """Where bit 0 lies along the edge, if the bits run in index order."""
    indexed = sorted((bit, position) for bit, position in bits.items() if bit is not None)
    if len(indexed) < 2:
        return None
    positions = [position for _, position in indexed]
    increasing = all(b > a for a, b in zip(positions, positions[1:]))
    decreasing = all(b < a for a, b in zip(positions, positions[1:]))
    low_end = "west" if edge in ("north", "south") else "south"
    high_end = "east" if edge in ("north", "south") else "north"
    if increasing:
        return f"bit 0 at the {low_end} end"
    if decreasing:
        return f"bit 0 at the {high_end} end"
    return "bits out of index order"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--chains", help="scan stitch report, one chain a line from scan_in to scan_out")
    parser.add_argument("--build", default="", help="build folder named in the header")
    args = parser.parse_args()

    try:
        block = read_block(args.lef, args.top)
    except (OSError, LefError) as error:
        sys.exit(f"handoff_summary: {error}")

    lines = [f"# Hand-off figures of {args.top}, generated by make handoff from {args.build or 'the build'}"]
    width, height = block["size"]
    lines.append(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, {width / height:.3f}:1")

    # Signal pins by edge
    edges, layers, stray = pin_groups(block)
    pin_layer = {split_bit(name): pin["shapes"][0][0] for name, pin in block["pins"].items()}
    if stray:
        sys.exit(f"handoff_summary: pins off the outline: {', '.join(sorted(stray)[:5])}")
    for edge in EDGES:
        ports = edges.get(edge, {})
        if not ports:
            lines.append(f"pins {edge}: none")
            continue
        positions = [position for bits in ports.values() for position in bits.values()]
        axis = "x" if edge in ("north", "south") else "y"
        by_layer = defaultdict(list)
        for port, bits in ports.items():
            for bit, position in bits.items():
                by_layer[pin_layer[(port, bit)]].append(position)
        spacing = ", ".join(f"{layer} {len(spots)} pins {min_pitch(spots) or 0:.3f} um apart at the closest"
                            for layer, spots in sorted(by_layer.items()))
        lines.append(f"pins {edge}: {len(positions)} pins, {axis} {min(positions):.3f} to {max(positions):.3f} um; {spacing}")
        for port, bits in sorted(ports.items(), key=lambda item: min(item[1].values())):
            spots = list(bits.values())
            text = f"  {describe_port(port, bits)}: {axis} {min(spots):.3f}"
            text += f" to {max(spots):.3f} um" if len(spots) > 1 else " um"
            text += f", {' '.join(sorted(layers[(edge, port)]))}"
            order = bit_order(edge, bits)
            if order:
                text += f", {order}"
            lines.append(text)

    # Ports that run straight through from north to south: the same bit at the same x on both edges
    for port, bits in edges.get("north", {}).items():
        if "_in_" in port:
            partner = port.replace("_in_", "_out_")
            other = edges.get("south", {}).get(partner)
            if other is None or set(other) != set(bits):
                continue
            offset = max(abs(bits[bit] - other[bit]) for bit in bits)
            lines.append(f"crossing {describe_port(port, bits)} to {describe_port(partner, other)}: "
                         f"largest offset {offset:.3f} um")

    # Supplies
    for name, pin in sorted(block["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            vertical = all((y1 - y0) > (x1 - x0) for _, x0, y0, x1, y1 in shapes)
            widths = sorted({round((x1 - x0) if vertical else (y1 - y0), 3) for _, x0, y0, x1, y1 in shapes})
            centres = [((x0 + x1) / 2 if vertical else (y0 + y1) / 2) for _, x0, y0, x1, y1 in shapes]
            pitch = min_pitch(centres)
            text = (f"supply {name} ({pin['use'].lower()}): {layer}, {len(shapes)} "
                    f"{'vertical' if vertical else 'horizontal'} straps {'/'.join(f'{w:.3f}' for w in widths)} um wide")
            if pitch:
                text += f" at {pitch:.3f} um pitch, {'x' if vertical else 'y'} {min(centres):.3f} to {max(centres):.3f} um"
            low = min((y0 if vertical else x0) for _, x0, y0, x1, y1 in shapes)
            high = max((y1 if vertical else x1) for _, x0, y0, x1, y1 in shapes)
            text += f", {'y' if vertical else 'x'} {low:.3f} to {high:.3f} um"
            lines.append(text)

    # Clock insertion from each corner's model
    clocks = set()
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        try:
            clock, paths = clock_insertion(path, args.top)
        except (OSError, ValueError) as error:
            sys.exit(f"handoff_summary: {error}")
        clocks.add(clock)
        if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
            lines.append(f"clock {corner} {clock}: no clock tree paths in the model")
            continue
        figures = "; ".join(f"at {transition:g} ps in, max {high:.1f} min {low:.1f} spread {high - low:.1f} ps"
                            for transition, high, low in zip(CLOCK_TRANSITIONS_PS, paths["max_clock_tree_path"],
                                                             paths["min_clock_tree_path"]))
        lines.append(f"clock {corner} {clock} insertion, rise: {figures}")
    if len(clocks) != 1:
        sys.exit(f"handoff_summary: the corners name different clock pins {sorted(clocks)}")

    # Scan chains
    if args.chains:
        lengths = []
        with open(args.chains) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if not (words[0].startswith("scan_in[") and words[-1].startswith("scan_out[")):
                    sys.exit(f"handoff_summary: {args.chains} line {number} is no chain")
                lengths.append((words[0], words[-1], len(words) - 2))
        counts = [length for _, _, length in lengths]
        lines.append(f"scan: {len(lengths)} chains of {min(counts)} to {max(counts)} flops, {sum(counts)} in all")
        lines.append("  " + ", ".join(f"{first}>{last} {length}" for first, last, length in lengths))

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
