#!/usr/bin/env python3
"""Bad copy of a netlist for the macro gate check: one macro's clock pin joined to the net of its gate's
clock input, so that the macro is clocked by the tree directly."""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))

from check_macro_gates import GATE, MACRO, OUTPUT_PINS, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()
    cells = read_netlist(options.netlist)
    drivers = {net: name for name, (_, pins) in cells.items() for pin, net in pins.items() if pin in OUTPUT_PINS}
    macro = sorted(name for name, (master, _) in cells.items() if MACRO.match(master))[0]
    net = cells[macro][1]["clk"]
    while not GATE.match(cells[drivers[net]][0]):
        net = cells[drivers[net]][1]["A"]
    tree_net = cells[drivers[net]][1]["CLK"]
    text = open(options.netlist).read()
    escaped = re.escape("\\" + macro) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", macro) else re.escape(macro) + r"\s"
    start = re.search(escaped, text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.clk\(\s*[^)]*\)", ".clk(%s)" % tree_net, text[start:end])
    if count != 1:
        raise SystemExit("bad copy: no clock pin of %s found" % macro)
    open(options.output, "w").write(text[:start] + statement + text[end:])
    print("bad copy: %s clocked from %s, the net of its gate's clock input" % (macro, tree_net))


if __name__ == "__main__":
    main()
