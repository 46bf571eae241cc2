#!/usr/bin/env python3
"""Spare cell check of a layout: cluster mix, start utilization, reach, ties, loads, scan and the spares an ECO used."""

import argparse
import math
import os
import re
import statistics
import sys

CLUSTERS = 40
ROLES = {
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "hold": "HB1xp67_ASAP7_75t_L",
    "nand_0": "NAND2x1_ASAP7_75t_L",
    "nand_1": "NAND2x1_ASAP7_75t_L",
    "nor_0": "NOR2x1_ASAP7_75t_L",
    "nor_1": "NOR2x1_ASAP7_75t_L",
    "and4": "AND4x1_ASAP7_75t_L",
    "or4": "OR4x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "flop_0": "SDFHx1_ASAP7_75t_L",
    "flop_1": "SDFHx1_ASAP7_75t_L",
    "tie_lo": "TIELOx1_ASAP7_75t_L",
    "tie_hi": "TIEHIx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z0-9_]+)")
UTILIZATION_LIMIT = 53.0
REACH_LIMIT_UM = 20.0
LIBRARIES = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + [
    "%s.lef" % macro for macro in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")]
SHOWN = 40


class CannotRun(Exception):
    pass


class Check:
    def __init__(self):
        self.misses = 0

    def miss(self, text):
        self.misses += 1
        if self.misses <= SHOWN:
            print("MISS: " + text)

    def unparsed(self, path, number, text):
        self.miss("%s:%d: cannot parse %s" % (path, number, text.strip()[:100]))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []

    @property
    def area(self):
        return self.width * self.height

    @property
    def group(self):
        if self.kind.startswith("BLOCK"):
            return "macro"
        if self.kind == "CORE WELLTAP" or self.kind.startswith("ENDCAP") or self.name.startswith("TAPCELL"):
            return "tap"
        if self.kind == "CORE SPACER" or self.name.startswith(("FILLER", "DECAP")):
            return "fill"
        return "cell"

    @property
    def tie_low(self):
        return self.kind == "CORE TIELOW" or self.name.startswith("TIELO")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    if words[0] == "SITE":
                        site = words[1]
                    elif site and words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words == ["END", site]:
                        site = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        direction = words[1]
                    elif words[0] == "USE":
                        use = words[1]
                    elif words == ["END", pin]:
                        if use not in ("POWER", "GROUND"):
                            if direction in ("INPUT", "INOUT"):
                                master.inputs.append(pin)
                            if direction in ("OUTPUT", "INOUT"):
                                master.outputs.append(pin)
                        pin = None
                elif words[0] == "PIN":
                    pin, direction, use = words[1], "", "SIGNAL"
                elif words[0] == "CLASS":
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words == ["END", master.name]:
                    master = None
    return masters, sites


# DEF

class Component:
    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "FIRM", "COVER")


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pins = {}
        self.ports = set()

    @staticmethod
    def root(net):
        return net


def statements(lines, section, head_only):
    # With head_only a statement's tokens end at its first '+' outside parentheses, before any routing
    tokens = []
    start = None
    cut = False
    depth = 0
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if start is None:
            if words[:2] == ["END", section]:
                return
            start = number
        if not cut:
            for word in words:
                if word == ";":
                    break
                if head_only and depth == 0 and word.startswith("+"):
                    cut = True
                    break
                depth += (word == "(") - (word == ")")
                tokens.append(word)
        if words[-1] == ";":
            yield start, tokens
            tokens, start, cut, depth = [], None, False, 0
    raise CannotRun("no END %s" % section)


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        return None
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            return None
        key = tokens[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "FIRM", "COVER"):
            point = tokens[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                return None
            if not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2]):
                return None
            status, x, y, orient = key, int(point[1]), int(point[2]), point[4]
            index += 5
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "HALO":
            index += 5 if tokens[index:index + 1] == ["SOFT"] else 4
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif key != "UNPLACED":
            return None
    return unescape(tokens[1]), Component(tokens[2], status, x, y, orient)


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        return None
    pins = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(" or ")" not in tokens[index:]:
            return None
        close = tokens.index(")", index)
        inside = tokens[index + 1:close]
        if inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            return None
        pins.append((None if inside[0] == "PIN" else unescape(inside[0]), unescape(inside[1])))
        index = close + 1
    return unescape(tokens[1]), pins


HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")


def read_def(path, wanted, sites, check):
    layout = Layout(path)
    found = set()
    rows = []
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if words == ["END", "DESIGN"]:
                ended = True
                break
            if keyword in wanted:
                found.add(keyword)
                count = 0
                for start, tokens in statements(lines, keyword, keyword != "COMPONENTS"):
                    count += 1
                    if keyword == "COMPONENTS":
                        parsed = parse_component(tokens)
                        if parsed:
                            layout.components[parsed[0]] = parsed[1]
                    elif keyword == "NETS":
                        parsed = parse_net(tokens)
                        if parsed:
                            layout.nets[parsed[0]] = parsed[1]
                            for pin in parsed[1]:
                                layout.pins[pin] = parsed[0]
                    else:
                        parsed = tokens[:1] == ["-"] and len(tokens) == 2
                        if parsed:
                            layout.ports.add(unescape(tokens[1]))
                    if not parsed:
                        check.unparsed(path, start, " ".join(tokens))
                if words[1:] != [str(count), ";"]:
                    check.unparsed(path, number, "%s with %d statements" % (line.strip(), count))
                if not count:
                    raise CannotRun("%s: %s is empty" % (path, keyword))
            elif keyword in SECTIONS:
                for number, line in lines:
                    if line.split() == ["END", keyword]:
                        break
            elif keyword in HEADER:
                while words[-1] != ";":
                    words += next(lines)[1].split()
                if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.scale = float(words[3])
                elif keyword == "ROW":
                    rows.append((number, words))
            else:
                check.unparsed(path, number, line)
    if not ended:
        raise CannotRun("%s has no END DESIGN" % path)
    for keyword in wanted:
        if keyword not in found:
            raise CannotRun("%s has no %s section" % (path, keyword))
    if not layout.scale:
        raise CannotRun("%s gives no UNITS DISTANCE MICRONS" % path)

    # Rows in um, the core being their bounding box
    for number, words in rows:
        try:
            site_width, site_height = sites[words[2]]
            x, y = int(words[3]) / layout.scale, int(words[4]) / layout.scale
            across, up, step_x, step_y = 1, 1, 0.0, 0.0
            if words[6] == "DO":
                across, up = int(words[7]), int(words[9])
                if words[10] == "STEP":
                    step_x, step_y = int(words[11]) / layout.scale, int(words[12]) / layout.scale
            layout.rows.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
        except (KeyError, IndexError, ValueError):
            check.unparsed(path, number, " ".join(words))
    return layout


def core_box(layout):
    if not layout.rows:
        raise CannotRun("%s has no ROW" % layout.path)
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))


def centre(layout, component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / layout.scale + width / 2, component.y / layout.scale + height / 2


# Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|"
                           r"[()\[\]{}:;,.=#]", re.S)


class Netlist:
    def __init__(self, path, check):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.ports = set()
        self.alias = {}
        with open(path) as handle:
            self.text = handle.read()
        tokens = []
        position = 0
        while position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, position)
            if not match:
                check.unparsed(path, self.line(position), self.text[position:position + 40])
                position = self.text.find("\n", position) + 1 or len(self.text)
                continue
            if not match.group()[0].isspace() and not match.group().startswith(("//", "/*")):
                tokens.append((match.start(), match.group()))
            position = match.end()

        modules = 0
        joins = []
        statement = []
        for position, token in tokens:
            if token == "endmodule" and not statement:
                continue
            if not statement:
                start = position
            statement.append(token)
            if token != ";":
                continue
            first, words = statement[0], statement
            statement = []
            if first == "module":
                modules += 1
                continue
            if first in ("input", "output", "inout", "wire"):
                names = self.declared(words[1:-1])
                if names is None:
                    check.unparsed(path, self.line(start), " ".join(words))
                elif first != "wire":
                    self.ports.update(names)
                continue
            if first == "assign":
                if len(words) == 5 and words[2] == "=":
                    joins.append((self.name(words[1]), self.name(words[3])))
                else:
                    check.unparsed(path, self.line(start), " ".join(words))
                continue
            if not self.instance(words):
                check.unparsed(path, self.line(start), " ".join(words[:8]))
        if statement:
            check.unparsed(path, self.line(len(self.text)), "an unfinished statement")
        if modules != 1:
            raise CannotRun("%s holds %d modules, not one flat module" % (path, modules))
        if not self.masters:
            raise CannotRun("%s has no instances" % path)

        # Nets joined by assign statements take one name
        for left, right in joins:
            if self.root(left) != self.root(right):
                self.alias[self.root(left)] = self.root(right)
        if self.alias:
            self.pins = {pin: self.root(net) for pin, net in self.pins.items()}
            self.ports = {self.root(net) for net in self.ports}
            self.nets = {}
        for pin, net in self.pins.items():
            self.nets.setdefault(net, []).append(pin)
        for net in self.ports:
            self.nets.setdefault(net, []).append((None, net))

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declared(self, words):
        bits = None
        if words[:1] == ["wire"]:
            words = words[1:]
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]" or not (words[1] + words[3]).isdigit():
                return None
            high, low = int(words[1]), int(words[3])
            bits = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        names = []
        for index, word in enumerate(words):
            if index % 2:
                if word != ",":
                    return None
            elif bits is None:
                names.append(self.name(word))
            else:
                names.extend("%s[%d]" % (self.name(word), bit) for bit in bits)
        return names

    def instance(self, words):
        if len(words) < 5 or words[2] != "(" or words[-2:] != [")", ";"]:
            return False
        cell, name = words[0], self.name(words[1])
        self.masters[name] = cell
        body = words[3:-2]
        index = 0
        while index < len(body):
            if body[index:index + 1] == [","]:
                index += 1
            if body[index:index + 1] != ["."] or body[index + 2:index + 3] != ["("] or ")" not in body[index:]:
                return False
            pin = body[index + 1]
            close = body.index(")", index)
            value = body[index + 3:close]
            index = close + 1
            if not value:
                continue
            # A concatenation lists a bus pin's bits from the most significant down
            if value[0] == "{" and value[-1] == "}":
                items = " ".join(value[1:-1]).split(" , ")
                for bit, item in enumerate(reversed(items)):
                    net = self.net(item.split())
                    if net is None:
                        return False
                    self.pins[(name, "%s[%d]" % (pin, bit))] = net
                continue
            net = self.net(value)
            if net is None:
                return False
            self.pins[(name, pin)] = net
        return True

    def net(self, value):
        if len(value) == 4 and value[1] == "[" and value[3] == "]":
            return "%s[%s]" % (self.name(value[0]), value[2])
        if len(value) == 1 and value[0] not in "(){}[],;.=#:":
            return self.name(value[0])
        return None


# Checks

def spares_by_cluster(names, check, source):
    clusters = {}
    for name in names:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            check.miss("%s: %s is not a spare name of the form spare_<cc>_<role>" % (source, name))
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return clusters


def drivers(view, masters, net):
    found = []
    for instance, pin in view.nets.get(net, ()):
        master = masters.get(view.masters.get(instance)) if instance else None
        if instance is None or master is None or pin in master.outputs:
            found.append((instance, pin))
    return found


def check_connections(view, masters, spares, source, check, used=None):
    """Inputs tied low by the cluster's own tie cell, no load on any other output, used pins on their listed
    nets; returns the tie fanouts."""
    used = used or {}
    fanouts = {}
    for name, cluster, role in spares:
        master = masters.get(view.masters.get(name))
        if master is None:
            continue
        tie = "spare_%s_tie_lo" % cluster
        for pin in master.inputs + master.outputs:
            if (name, pin) in used:
                check_used_pin(view, masters, name, pin, used[(name, pin)], pin in master.outputs, source, check)
        for pin in master.inputs:
            if (name, pin) in used:
                continue
            net = view.pins.get((name, pin))
            if net is None:
                check.miss("%s: %s/%s is open" % (source, name, pin))
                continue
            found = drivers(view, masters, net)
            driver = masters.get(view.masters.get(found[0][0])) if len(found) == 1 and found[0][0] else None
            if driver is None or not driver.tie_low:
                check.miss("%s: %s/%s is on net %s driven by %s, not by a TIELO cell" % (
                    source, name, pin, net, " ".join("%s/%s" % (instance or "port", port) for instance, port in found)
                    or "nothing"))
            elif found[0][0] != tie:
                check.miss("%s: %s/%s is tied by %s, not by its own cluster's %s" % (
                    source, name, pin, found[0][0], tie))
        for pin in master.outputs:
            if (name, pin) in used:
                continue
            net = view.pins.get((name, pin))
            loads = [entry for entry in view.nets.get(net, ()) if entry != (name, pin)] if net else []
            if role == "tie_lo":
                fanouts[name] = len(loads)
                strays = [entry for entry in loads if not SPARE_NAME.fullmatch(entry[0] or "")]
                if strays:
                    check.miss("%s: %s ties %d pins outside the spares, such as %s/%s" % (
                        source, net, len(strays), strays[0][0] or "port", strays[0][1]))
            elif loads:
                check.miss("%s: spare output %s/%s drives %d loads on net %s, such as %s/%s" % (
                    source, name, pin, len(loads), net, loads[0][0] or "port", loads[0][1]))
    return fanouts


def check_used_pin(view, masters, name, pin, listed, output, source, check):
    net = view.pins.get((name, pin))
    if net is None:
        check.miss("%s: used pin %s/%s is open, not on %s as listed" % (source, name, pin, listed))
        return
    if net != view.root(listed):
        check.miss("%s: used pin %s/%s is on net %s, not on %s as listed" % (source, name, pin, net, listed))
        return
    found = [entry for entry in drivers(view, masters, net) if entry != (name, pin)]
    cells = [masters.get(view.masters.get(instance)) for instance, _ in found if instance]
    if output:
        others = [entry for entry in found if entry[0]]
        if others:
            check.miss("%s: net %s of used output %s/%s has another driver, %s/%s" % (
                source, net, name, pin, others[0][0], others[0][1]))
        if not [entry for entry in view.nets.get(net, ()) if entry != (name, pin)]:
            check.miss("%s: used output %s/%s drives nothing on net %s" % (source, name, pin, net))
    elif not found:
        check.miss("%s: net %s of used input %s/%s has no driver" % (source, net, name, pin))
    elif any(cell is not None and cell.tie_low for cell in cells):
        check.miss("%s: used input %s/%s is still on a tie-low net, %s" % (source, name, pin, net))


def read_used(path, masters, layout, netlist, check):
    """Used spare pins and their nets from the ECO's list, one 'instance pin net' a line."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                check.unparsed(path, number, line)
                continue
            name, pin, net = unescape(words[0]), unescape(words[1]), unescape(words[2])
            match = SPARE_NAME.fullmatch(name)
            if not match or match.group(2) not in ROLES or (
                    name not in layout.components and name not in netlist.masters):
                check.miss("%s:%d: %s is not a spare of this layout" % (path, number, name))
                continue
            master = masters[ROLES[match.group(2)]]
            if master.tie_low:
                check.miss("%s:%d: %s is its cluster's tie-low cell, which cannot be used" % (path, number, name))
            elif pin not in master.inputs + master.outputs:
                check.miss("%s:%d: %s (%s) has no signal pin %s" % (path, number, name, master.name, pin))
            elif (name, pin) in used:
                check.miss("%s:%d: %s/%s is listed twice" % (path, number, name, pin))
            else:
                used[(name, pin)] = net
    if not used:
        check.miss("%s lists no used spare pin" % path)
    return used


def read_chains(path, check):
    flops = set()
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            lines += 1
            if len(words) < 3 or not re.fullmatch(r"scan_in\[\d+\]", words[0]) or \
                    not re.fullmatch(r"scan_out\[\d+\]", words[-1]):
                check.unparsed(path, number, line)
                continue
            flops.update(words[1:-1])
    if not lines:
        raise CannotRun("%s holds no chain" % path)
    return flops


def read_endpoints(path, check):
    endpoints = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3 or not fields[0] or not fields[1]:
                    raise ValueError
                endpoints.append((fields[0], fields[1], float(fields[2])))
            except ValueError:
                check.unparsed(path, number, line)
    if not endpoints:
        raise CannotRun("%s holds no endpoint" % path)
    return endpoints


def run(options, check):
    libraries = [os.path.join(options.lef_dir, name) for name in LIBRARIES]
    inputs = [options.def_file, options.netlist, options.floorplan, options.chains] + libraries
    for path in inputs + [path for path in (options.endpoints, options.used) if path]:
        if not os.path.isfile(path):
            raise CannotRun("no file %s" % path)
    masters, sites = read_lef(libraries)
    layout = read_def(options.def_file, ("COMPONENTS", "NETS", "PINS"), sites, check)
    netlist = Netlist(options.netlist, check)
    floorplan = read_def(options.floorplan, ("COMPONENTS",), sites, check)
    chained = read_chains(options.chains, check)
    layout.masters = {name: component.master for name, component in layout.components.items()}
    for view in (layout, floorplan):
        unknown = sorted({component.master for component in view.components.values()} - set(masters))
        if unknown:
            raise CannotRun("%s: no LEF for %s" % (view.path, " ".join(unknown)))

    # Spares used by an ECO, whose clusters count as partial
    used_pins = read_used(options.used, masters, layout, netlist, check) if options.used else {}
    used_clusters = sorted({SPARE_NAME.fullmatch(name).group(1) for name, _ in used_pins})
    taken_inputs = {}
    for name, pin in used_pins:
        match = SPARE_NAME.fullmatch(name)
        if pin in masters[ROLES[match.group(2)]].inputs:
            taken_inputs[match.group(1)] = taken_inputs.get(match.group(1), 0) + 1

    # Count and mix of the clusters
    placed = spares_by_cluster(layout.components, check, "DEF")
    listed = spares_by_cluster(netlist.masters, check, "netlist")
    clusters = sorted(set(placed) | set(listed))
    print("Clusters: %d (%s to %s), %d expected" % (len(clusters), clusters[0] if clusters else "-",
                                                  clusters[-1] if clusters else "-", options.clusters))
    if len(clusters) != options.clusters:
        check.miss("%d spare clusters, not %d" % (len(clusters), options.clusters))
    strays = [cluster for cluster in clusters if int(cluster) >= options.clusters]
    if strays:
        check.miss("clusters %s are outside 00 to %02d" % (" ".join(strays), options.clusters - 1))
    full = []
    spares = []
    for cluster in clusters:
        complete = True
        for role in sorted(set(placed.get(cluster, {})) | set(listed.get(cluster, {})) | set(ROLES)):
            name = "spare_%s_%s" % (cluster, role)
            component = layout.components.get(name)
            cell = netlist.masters.get(name)
            if role not in ROLES:
                check.miss("cluster %s holds %s, which is not in the cluster mix" % (cluster, name))
            elif component is None and cell is None:
                check.miss("cluster %s has no %s (%s)" % (cluster, role, ROLES[role]))
            elif component is None:
                check.miss("%s is in the netlist but not in the layout" % name)
            elif cell is None:
                check.miss("%s is in the layout but not in the netlist" % name)
            elif not component.placed:
                check.miss("%s is not placed" % name)
            elif component.master != ROLES[role] or cell != ROLES[role]:
                check.miss("%s is %s in the layout and %s in the netlist, not %s" % (
                    name, component.master, cell, ROLES[role]))
            else:
                spares.append((name, cluster, role))
                continue
            complete = False
        if complete and cluster not in used_clusters:
            full.append(cluster)
    present = [name for name, component in layout.components.items() if SPARE_NAME.fullmatch(name)]
    spare_area = sum(masters[layout.components[name].master].area for name in present)
    print("Spares: %d cells in the layout, %d in the netlist, %.3f um2; %d full clusters" % (
        len(present), len([name for name in netlist.masters if SPARE_NAME.fullmatch(name)]), spare_area, len(full)))
    if options.used:
        print("Used: %d pins on %d spares, in clusters %s, which count as partial" % (
            len(used_pins), len({name for name, _ in used_pins}), " ".join(used_clusters) or "none"))

    # Start utilization with the spares
    left, bottom, right, top = core_box(floorplan)
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for name, component in floorplan.components.items():
        master = masters[component.master]
        if master.group in ("cell", "macro") and not SPARE_NAME.fullmatch(name):
            used += master.area
    before = 100 * used / core_area
    after = 100 * (used + spare_area) / core_area
    print("Utilization: %.2f%% at the floorplan (%.1f um2 of cells and macros in %.1f um2 of core), %.2f%% with the "
          "spares (limit %.1f%%)" % (before, used, core_area, after, UTILIZATION_LIMIT))
    if after > UTILIZATION_LIMIT:
        check.miss("start utilization %.2f%% with the spares is above %.1f%%" % (after, UTILIZATION_LIMIT))

    # Reach of the full clusters
    places = {}
    for cluster in full:
        points = [centre(layout, layout.components["spare_%s_%s" % (cluster, role)], masters) for role in ROLES]
        places[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest, farthest_cell, unplaced = 0.0, None, 0
    logic = 0
    if places:
        for name, component in layout.components.items():
            if masters[component.master].group != "cell" or SPARE_NAME.fullmatch(name):
                continue
            if not component.placed:
                unplaced += 1
                continue
            logic += 1
            x, y = centre(layout, component, masters)
            distance = min(math.hypot(x - px, y - py) for px, py in places.values())
            if distance > farthest:
                farthest, farthest_cell = distance, name
        print("Reach: %d logic cells, the farthest %.1f um from the nearest full cluster (%s), limit %.1f um" % (
            logic, farthest, farthest_cell, REACH_LIMIT_UM))
        if farthest > REACH_LIMIT_UM and options.used:
            print("NOTE: with the used clusters partial, the base's remaining coverage reaches %.1f um (%s), "
                  "beyond the %.1f um of the full base" % (farthest, farthest_cell, REACH_LIMIT_UM))
        elif farthest > REACH_LIMIT_UM:
            check.miss("logic cell %s is %.1f um from the nearest full cluster" % (farthest_cell, farthest))
        if unplaced:
            check.miss("%d logic cells are not placed" % unplaced)
    else:
        check.miss("no full cluster to measure the reach from")

    # Ties, loads and scan
    fanouts = {}
    for view, source in ((layout, "DEF"), (netlist, "netlist")):
        found = check_connections(view, masters, spares, source, check, used_pins)
        if view is layout:
            fanouts = found
        if not options.used:
            continue

        # Tie fanout less the used inputs
        tied = sum(len(masters[master].inputs) for master in ROLES.values())
        for name, count in sorted(found.items()):
            taken = taken_inputs.get(SPARE_NAME.fullmatch(name).group(1), 0)
            if count != tied - taken:
                check.miss("%s: %s ties %d pins, not %d (%d inputs less %d used)" % (
                    source, name, count, tied - taken, tied, taken))
    spread = {}
    for count in fanouts.values():
        spread[count] = spread.get(count, 0) + 1
    print("Tie nets: fanout %s" % (", ".join("%d on %d nets" % (count, spread[count]) for count in sorted(spread))
                                   or "none"))
    scanned = sorted(name for name in chained if SPARE_NAME.fullmatch(name))
    for name in scanned:
        check.miss("%s is in the scan chains" % name)
    print("Scan: %d flops in the chains, %d of them spares" % (len(chained), len(scanned)))

    # Endpoints by path family against the second nearest full cluster
    if options.endpoints:
        families = {}
        ports = 0
        for family, name, slack in read_endpoints(options.endpoints, check):
            component = layout.components.get(name)
            if name in layout.ports and component is None:
                ports += 1
            elif component is None or not component.placed:
                check.miss("endpoint %s of %s is not placed in the layout" % (name, family))
            else:
                families.setdefault(family, []).append((slack, centre(layout, component, masters)))
        if len(places) < 2:
            check.miss("fewer than two full clusters to measure the endpoints from")
        else:
            print("Endpoints (setup): family | endpoints | worst slack ps | distance to the second nearest full "
                  "cluster, greatest and median um")
            for family in sorted(families, key=lambda family: min(slack for slack, _ in families[family])):
                distances = [sorted(math.hypot(x - px, y - py) for px, py in places.values())[1]
                             for _, (x, y) in families[family]]
                print("ENDPOINTS %s | %d | %.1f | %.1f | %.1f" % (
                    family, len(distances), min(slack for slack, _ in families[family]), max(distances),
                    statistics.median(distances)))
            print("Endpoints: %d output ports left out" % ports)

    # Spare list for the hand-off views
    if options.list:
        with open(options.list, "w") as handle:
            if options.used:
                handle.write("# full clusters: %s\n" % (" ".join(full) or "none"))
                handle.write("# partial clusters (a spare used or missing): %s\n" % (
                    " ".join(cluster for cluster in clusters if cluster not in full) or "none"))
                handle.write("cluster instance cell x_um y_um orientation used\n")
            else:
                handle.write("cluster instance cell x_um y_um orientation\n")
            for name in sorted(present):
                component = layout.components[name]
                location = ("%.3f %.3f %s" % (component.x / layout.scale, component.y / layout.scale, component.orient)
                            if component.placed else "- - -")
                if options.used:
                    location += " " + (",".join("%s=%s" % (pin, net) for (instance, pin), net in used_pins.items()
                                                if instance == name) or "-")
                handle.write("%s %s %s %s\n" % (SPARE_NAME.fullmatch(name).group(1), name, component.master, location))
        print("List: %d spares written to %s" % (len(present), options.list))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, before the spares")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--endpoints", help="setup endpoints by path family, with slack")
    parser.add_argument("--list", help="spare list to write")
    parser.add_argument("--used", help="spare pins used by an ECO, one 'instance pin net' a line")
    parser.add_argument("--clusters", type=int, default=CLUSTERS, help="clusters the layout must hold")
    options = parser.parse_args()

    check = Check()
    try:
        run(options, check)
    except (CannotRun, OSError) as error:
        check.miss("the check could not run: %s" % error)
    if check.misses > SHOWN:
        print("... %d more misses not shown" % (check.misses - SHOWN))
    if check.misses:
        print("SPARE CHECK FAILED: %d misses" % check.misses)
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
