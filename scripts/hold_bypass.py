#!/usr/bin/env python3
"""Netlist with hold cells of some classes bypassed, each chain's sinks moved to the net that drives the chain."""

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hold_cells as hc  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?")
NET_TOKEN = re.compile(r"(?<=[({,\s])(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)(?=[\s,)}])")
NODE = re.compile(r"\*(\d+):(\w+)")


def fail(message):
    sys.exit("hold_bypass: " + message)


def classify(masters, pins, driver, sinks):
    """Class of every hold cell, by the rules of hold_cells.py, which keeps them inside its main()."""
    def output(name):
        return next(net for pin, net in pins[name].items() if pin in hc.OUTPUTS)

    def loads(net):
        found, stack, seen = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in sinks.get(net, []):
                if cell != "port" and hc.THROUGH.match(masters[cell]):
                    stack.append(output(cell))
                else:
                    found.add((cell, pin))
        return found

    def source(net):
        while True:
            cell, pin = driver[net]
            if cell == "port" or not hc.THROUGH.match(masters[cell]):
                return cell, pin
            net = pins[cell]["A"]

    sys.setrecursionlimit(20000)
    cones = {}

    def endpoints(cell, pin):
        if cell == "port" or hc.SEQUENTIAL.match(masters[cell]):
            return {(cell, pin)}
        if cell not in cones:
            cones[cell] = set()
            for out in [net for terminal, net in pins[cell].items() if terminal in hc.OUTPUTS]:
                for load in sinks.get(out, []):
                    cones[cell] |= endpoints(*load)
        return cones[cell]

    def kind(cell, pin, start, start_pin):
        if cell == "port":
            return "port outputs"
        if masters[cell].startswith("fakeram"):
            return "macro inputs"
        if start == "port":
            return "reference inputs" if start_pin.startswith("ref_in") else "port inputs"
        if pin == "SI" and start_pin == "QN":
            return "scan hops"
        if cell.split(".")[0] in hc.REFERENCE:
            return "reference inputs"
        return "registers " + hc.unit(cell)

    class_of = {}
    for hold in sorted(name for name in masters if hc.HOLD.match(name)):
        start, start_pin = source(pins[hold]["A"])
        kinds = {kind(*end, start, start_pin) for load in loads(output(hold)) for end in endpoints(*load)}
        class_of[hold] = kinds.pop() if len(kinds) == 1 else "mixed"
    return class_of


def cell_areas(platform):
    areas = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if len(paths) < 3:
        fail("no cell LEFs in %s" % platform)
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def write_netlist(path, out, rename, removed):
    """The netlist again without the removed cells and their output wires, their sinks on the chain's driver."""
    vectors = set()

    def written(net):
        plain = PLAIN.fullmatch(net)
        if plain and (not plain.group(1) or net.split("[")[0] in vectors):
            return net
        return "\\" + net + " "

    def substitute(match):
        net = match.group(1).lstrip("\\")
        return written(rename[net]) if net in rename else match.group(1)

    dropped, statement = 0, ""
    with open(path) as source, open(out, "w") as target:
        for line in source:
            statement += line
            if statement.strip() and statement.strip() != "endmodule" and not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            body = text.strip()[:-1].strip()
            declare = hc.DECLARE.fullmatch(body)
            instance = hc.INSTANCE.fullmatch(body)
            if declare:
                if declare.group(2):
                    vectors.add(declare.group(4).lstrip("\\"))
                elif declare.group(1) == "wire" and declare.group(4).lstrip("\\") in rename:
                    continue
            elif instance and not hc.MODULE.fullmatch(body):
                if instance.group(2).lstrip("\\") in removed:
                    dropped += 1
                    continue
                offset = text.index(instance.group(3))
                text = text[:offset] + NET_TOKEN.sub(substitute, text[offset:])
            target.write(text)
    if dropped != len(removed):
        fail("%s: dropped %d of %d cells" % (path, dropped, len(removed)))


def write_spef(path, out, rename, removed, pins):
    """Each bypassed net's parasitics joined to its driver's net, every removed cell's A and Y pins made one node.

    The other nets keep their own lines, with any coupling node of a joined net renamed to its new node.
    """
    text = open(path).read()
    start = text.find("\n*D_NET ")
    names = text.find("*NAME_MAP")
    ports = text.find("*PORTS")
    if start < 0 or names < 0 or ports < names:
        fail("%s: no *NAME_MAP, *PORTS or *D_NET" % path)
    mapped = re.findall(r"^\*(\d+) (\S+)$", text[names:ports], re.M)
    index = {name.replace("\\", ""): number for number, name in mapped}
    for name in list(rename) + list(rename.values()) + list(removed):
        if name not in index:
            fail("%s: %s is not in the name map" % (path, name))

    # Blocks by net
    blocks, order = {}, []
    for chunk in text[start + 1:].split("*D_NET ")[1:]:
        lines = chunk.rstrip("\n").split("\n")
        head = lines[0].split()
        if len(head) != 2 or not head[0].startswith("*") or lines[-1] != "*END":
            fail("%s: cannot parse the net block '%s'" % (path, lines[0][:60]))
        sections, current = {"*CONN": [], "*CAP": [], "*RES": []}, None
        for line in lines[1:-1]:
            if line in sections:
                current = line
            elif current and line.strip():
                sections[current].append(line)
            elif line.strip():
                fail("%s: line '%s' of net %s is in no section" % (path, line[:60], head[0]))
        number = head[0][1:]
        highest = max([int(node) for node in re.findall(r"\*%s:(\d+)\b" % number, chunk)] + [0])
        blocks[number] = {"cap": float(head[1]), "highest": highest, "text": chunk, **sections}
        order.append(number)

    # New node of each joined net's node and of each removed cell's pins
    joined = collections.defaultdict(list)
    for net, root in rename.items():
        joined[index[root]].append(index[net])
    for number in list(joined) + [n for members in joined.values() for n in members]:
        if number not in blocks:
            fail("%s: no parasitics for net *%s" % (path, number))
    moved, junction, highest = {}, {}, {}
    for root, members in joined.items():
        highest[root] = blocks[root]["highest"]
        for member in members:
            moved[member] = (root, highest[root])
            highest[root] += blocks[member]["highest"]
    for cell in sorted(removed):
        root = index[rename[pins[cell]["Y"]]]
        highest[root] += 1
        junction[index[cell]] = "*%s:%d" % (root, highest[root])

    def node(match):
        number, name = match.groups()
        if number in moved and name.isdigit():
            root, base = moved[number]
            return "*%s:%d" % (root, base + int(name))
        if number in junction:
            return junction[number]
        return match.group(0)

    def entries(lines):
        return [NODE.sub(node, line).split()[1:] for line in lines]

    with open(out, "w") as target:
        target.write(text[:start + 1])
        for number in order:
            if number in moved:
                continue
            if number not in joined:
                target.write("*D_NET " + NODE.sub(node, blocks[number]["text"]))
                continue
            parts = [blocks[number]] + [blocks[member] for member in joined[number]]
            conn = [line for part in parts for line in part["*CONN"]
                    if line.split()[1].split(":")[0].lstrip("*") not in junction]
            grounded, coupled, resistors = {}, [], []
            for part in parts:
                for words in entries(part["*CAP"]):
                    if len(words) == 2:
                        grounded[words[0]] = grounded.get(words[0], 0.0) + float(words[1])
                    else:
                        coupled.append(words)
                resistors += entries(part["*RES"])
            capacitors = [[name, "%g" % value] for name, value in grounded.items()] + coupled
            target.write("*D_NET *%s %g\n*CONN\n" % (number, sum(part["cap"] for part in parts)))
            target.write("".join(line + "\n" for line in conn))
            target.write("*CAP\n" + "".join("%d %s\n" % (i, " ".join(words)) for i, words in enumerate(capacitors, 1)))
            target.write("*RES\n" + "".join("%d %s\n" % (i, " ".join(words)) for i, words in enumerate(resistors, 1)))
            target.write("*END\n\n")
    return len(joined), len(moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of alf_top")
    parser.add_argument("classes", nargs="+", help="classes of hold_cells.py, 'registers' for all register classes, "
                                                   "or 'all'")
    parser.add_argument("--out", required=True, help="netlist to write")
    parser.add_argument("--spef", help="parasitics of the netlist, to write again with the bypassed nets joined")
    parser.add_argument("--spef-out")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    if bool(args.spef) != bool(args.spef_out):
        fail("--spef and --spef-out go together")
    for path in [args.netlist] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    masters, pins, driver, sinks = hc.read_netlist(args.netlist)
    class_of = classify(masters, pins, driver, sinks)
    known = set(class_of.values()) | set(hc.ORDER) | {"mixed", "registers", "all"}
    chosen = set()
    for name in args.classes:
        if name not in known:
            fail("unknown class '%s'; the classes are %s, and 'registers' and 'all'"
                 % (name, ", ".join(sorted(set(class_of.values())))))
        found = {cell for cell, kind in class_of.items()
                 if name in ("all", kind) or name == "registers" and kind.startswith("registers ")}
        if not found:
            fail("class '%s' has no hold cells in %s" % (name, args.netlist))
        chosen |= found

    # Driver net of each removed cell's output, through removed cells before it
    rename = {}
    for cell in sorted(chosen):
        if set(pins[cell]) != {"A", "Y"}:
            fail("%s (%s) is not a one-input delay cell" % (cell, masters[cell]))
        out = pins[cell]["Y"]
        if any(load == "port" for load, _ in sinks.get(out, [])):
            fail("%s drives the output port %s" % (cell, out))
        net = pins[cell]["A"]
        while driver[net][0] in chosen:
            net = pins[driver[net][0]]["A"]
        rename[out] = net
    write_netlist(args.netlist, args.out, rename, chosen)

    areas = cell_areas(args.platform)
    missing = sorted({masters[cell] for cell in chosen} - set(areas))
    if missing:
        fail("no LEF size for %s" % ", ".join(missing))
    area = sum(areas[masters[cell]] for cell in chosen)
    by_class = collections.Counter(class_of[cell] for cell in chosen)
    print("%s: %s" % (args.out, ", ".join("%s %d" % pair for pair in sorted(by_class.items()))))
    print("removed %d hold cells, %.3f um2, %d nets joined to %d driver nets"
          % (len(chosen), area, len(rename), len(set(rename.values()))))
    if args.spef:
        roots, members = write_spef(args.spef, args.spef_out, rename, chosen, pins)
        print("%s: %d nets' parasitics joined to %d driver nets" % (args.spef_out, members, roots))


if __name__ == "__main__":
    main()
