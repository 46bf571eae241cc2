#!/usr/bin/env python3
"""Bad copy of a layout for the spare check: one spare removed, or one spare input taken off its tie net; or a
bad list of used spares, with one pin listed on another net."""

import argparse
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def bad_def(path, output, instance, pin):
    """Drops the component (pin None) or its pin's connection; returns the number of edits."""
    connection = re.compile(r"\( %s %s \) ?" % (re.escape(def_name(instance)), re.escape(pin) if pin else r"\S+"))
    component = re.compile(r"\s*- %s \S+" % re.escape(def_name(instance)))
    with open(path) as handle:
        lines = handle.readlines()
    edits = 0
    section = None
    skipping = False
    header = None
    kept = []
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
            section = words[0]
            if section == "COMPONENTS":
                header = len(kept)
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and pin is None and (skipping or component.match(line)):
            skipping = not line.rstrip().endswith(";")
            edits += 1
            continue
        if section in ("NETS", "SPECIALNETS") and "(" in line:
            line, count = connection.subn("", line)
            edits += count
        kept.append(line)
    if pin is None and header is not None:
        count = int(kept[header].split()[1]) - 1
        kept[header] = "COMPONENTS %d ;\n" % count
    with open(output, "w") as handle:
        handle.writelines(kept)
    return edits


def bad_netlist(path, output, instance, pin):
    with open(path) as handle:
        text = handle.read()
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else re.escape("\\" + instance) + r"\s"
    match = re.search(r"(?m)^\s*\S+\s+%s\s*\(" % name, text)
    if not match:
        return 0
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.%s\s*\([^)]*\)" % re.escape(pin), ".%s()" % pin, text[match.start():end])
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
    return count


def bad_used(path, output, wanted):
    """Lists one used pin (the first if wanted is empty) on another net of the list; returns the change."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = []
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if len(words) == 3:
            entries.append((number, words))
    if not entries:
        raise SystemExit("%s: no used pin listed" % path)
    chosen = [entry for entry in entries if "/".join(entry[1][:2]) == wanted] if wanted else entries[:1]
    if not chosen:
        raise SystemExit("%s: %s is not listed" % (path, wanted))
    number, (instance, pin, net) = chosen[0]
    others = [words[2] for _, words in entries if words[2] != net]
    if not others:
        raise SystemExit("%s: every pin is on %s, so %s/%s has no other net to go to" % (path, net, instance, pin))
    lines[number] = "%s %s %s\n" % (instance, pin, others[0])
    with open(output, "w") as handle:
        handle.writelines(lines)
    return "%s/%s listed on %s instead of %s" % (instance, pin, others[0], net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF to copy")
    parser.add_argument("--used", help="list of used spare pins to copy, for --move")
    parser.add_argument("--out", required=True, help="bad DEF or list to write")
    parser.add_argument("--netlist", help="netlist to copy as well, for --open")
    parser.add_argument("--netlist-out", help="bad netlist to write")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--remove", metavar="INSTANCE", help="spare to take out of COMPONENTS and NETS")
    action.add_argument("--open", metavar="INSTANCE/PIN", help="spare input to take off its net")
    action.add_argument("--move", metavar="INSTANCE/PIN", nargs="?", const="",
                        help="used pin to list on another net (the first listed if none is given)")
    options = parser.parse_args()
    if options.move is not None:
        if not options.used or options.def_file or options.netlist:
            parser.error("--move takes --used and --out alone")
        print("%s: %s" % (options.out, bad_used(options.used, options.out, options.move)))
        return 0
    if not options.def_file or options.used:
        parser.error("--remove and --open take --def, not --used")
    if bool(options.netlist) != bool(options.netlist_out):
        parser.error("--netlist and --netlist-out go together")
    if options.netlist and not options.open:
        parser.error("the netlist is copied for --open only; a removed spare stays in it")

    if options.remove:
        instance, pin = options.remove, None
    else:
        instance, _, pin = options.open.rpartition("/")
        if not instance or not pin:
            parser.error("--open takes INSTANCE/PIN")
    edits = bad_def(options.def_file, options.out, instance, pin)
    if not edits:
        raise SystemExit("%s: no %s found" % (options.def_file, options.remove or options.open))
    print("%s: %s, %d lines or connections edited" % (
        options.out, "removed %s" % instance if pin is None else "opened %s/%s" % (instance, pin), edits))
    if options.netlist:
        if not bad_netlist(options.netlist, options.netlist_out, instance, pin):
            raise SystemExit("%s: no %s/%s found" % (options.netlist, instance, pin))
        print("%s: opened %s/%s" % (options.netlist_out, instance, pin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
