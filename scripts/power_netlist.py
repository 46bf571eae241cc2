"""Netlist, Liberty and per-instance power tables for the power reports, and the units of alf_top."""

import glob
import gzip
import os
import re

MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")
UNITS = ("u_input", "u_flow", "u_linebuf", "u_window", "u_classifier", "u_coef_store", "g_lane[0]", "g_lane[1]",
         "g_column_phase", "u_output", "u_ref_stage1", "u_ref_stage2", "u_sync")
TOP_REGISTERS = "alf_top registers"
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
PORT_BUFFERS = "port buffers"
REPAIR = "hold and repair cells"
PHYSICAL = "fill, tap and decap"
ROWS = UNITS + (TOP_REGISTERS, CLOCK_TREE, SPARES, PORT_BUFFERS, REPAIR, PHYSICAL)

# Names that the layout steps give to the cells they add
NAME_RULES = (
    (re.compile(r"^(clkbuf_\S+|macro_clock\d+|macro_tap\d+|macro_relay\d+|ref_tap\d+)$"), CLOCK_TREE),
    (re.compile(r"^spare_\d+_\w+$"), SPARES),
    (re.compile(r"^(input|output)\d+$"), PORT_BUFFERS),
    (re.compile(r"^(hold|rebuffer|remap|wire|split|clone|max_cap|max_length|load_slew)\d+$"), REPAIR),
    (re.compile(r"^(FILLER_\d+_\d+|PHY_EDGE_ROW_\d+_\d+_(Left|Right)_\d+|TAP_TAPCELL_ROW_\d+_\d+_\d+)$"), PHYSICAL),
    (re.compile(r"^(tail_valid|tail_last)\[\d+\]\S*$"), TOP_REGISTERS),
)
UNNAMED = re.compile(r"^_\d+_$")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Output ports, by the unit that drives them
PORT_UNITS = (("pix_out_", "u_output"), ("pix_in_ready", "u_flow"), ("ref_out_", "u_ref_stage2"),
              ("scan_out", TOP_REGISTERS))


class Cell:
    def __init__(self):
        self.outputs = set()
        self.kind = "logic"


def read_liberty(platform, corner="TT"):
    """Cells of the flow's library set at one corner: output pins and kind (flop, gate, macro, logic)."""
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_2[012]*.lib.gz" % (group, vt, corner)))
        paths += glob.glob(os.path.join(folder, "asap7sc7p5t_SEQ_%s_%s_nldm_*.lib" % (vt, corner)))
    paths += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    if len(paths) != 3 * 5 + len(MACROS):
        raise SystemExit("Liberty: expected %d files in %s, found %d" % (3 * 5 + len(MACROS), folder, len(paths)))

    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    group, name = match.groups()
                    if group == "cell":
                        cell = cells.setdefault(name.strip(), Cell())
                        cell_depth = depth
                    elif cell and group in ("pin", "bus") and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                    elif cell and group in ("ff", "latch") and cell.kind == "logic":
                        cell.kind = "flop"
                    elif cell and group == "memory":
                        cell.kind = "macro"
                if cell and "clock_gating_integrated_cell" in line:
                    cell.kind = "gate"
                if cell and pin and re.search(r"\bdirection\s*:\s*\"?output", line):
                    cell.outputs.add(pin)
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells


def read_netlist(path):
    """Instances of the netlist's module: name -> (cell, {pin: [nets]})."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+alf_top\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit("netlist %s: no module alf_top" % path)
    ports = {}
    instances = {}
    statement = re.compile(r"(\\\S+\s|[^\s;]+)\s+(\\\S+\s|[^\s;(]+)\s*\((.*?)\)\s*;", re.S)
    for part in re.split(r";\s*\n", body.group(1)):
        part = part.strip()
        if not part:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(\\\S+|\S+)$", part)
        if declaration:
            if declaration.group(1) != "wire":
                ports[declaration.group(3)] = (declaration.group(1), declaration.group(2))
            continue
        match = statement.match(part + ";")
        if not match:
            raise SystemExit("netlist %s: cannot read the statement %r" % (path, part[:120]))
        cell, name, connections = match.group(1).strip(), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value.strip("{}").split(",")]
            else:
                nets = [value] if value else []
            pins[pin] = [clean(net) for net in nets if net]
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise SystemExit("netlist %s: no instances" % path)
    return instances, ports


def clean(name):
    """An escaped identifier without its backslash and trailing space."""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def connectivity(instances, liberty):
    """Driver and sinks of every net."""
    drivers = {}
    sinks = {}
    for name, (cell, pins) in instances.items():
        if cell not in liberty:
            raise SystemExit("netlist: cell %s of %s is in no library" % (cell, name))
        outputs = liberty[cell].outputs
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    sinks.setdefault(net, []).append((name, pin))
    return drivers, sinks


def row_of_name(name):
    """The row a name places a cell in, or None for synthesis's unnamed cells."""
    if "." in name:
        prefix = name.split(".")[0]
        if prefix in UNITS:
            return prefix
        raise SystemExit("cannot place instance %s: unknown unit %s" % (name, prefix))
    if name.startswith("u_sync"):
        return "u_sync"
    for pattern, row in NAME_RULES:
        if pattern.match(name):
            return row
    if UNNAMED.match(name):
        return None
    raise SystemExit("cannot place instance %s" % name)


def place_cells(instances, liberty):
    """Row of every instance.

    Unnamed logic goes to the unit that its outputs reach, by majority of the cells and ports on its
    output nets, looking through other unnamed cells and inserted buffers. Logic whose outputs reach
    nothing goes to the unit that drives it.
    """
    drivers, sinks = connectivity(instances, liberty)
    rows = {name: row_of_name(name) for name in instances}
    transparent = {None, REPAIR, PORT_BUFFERS}
    pending = object()
    state = {}

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin in liberty[cell].outputs for net in pins.get(pin, [])]

    def port_row(net):
        for prefix, row in PORT_UNITS:
            if net.startswith(prefix):
                return row
        return None

    def vote(name):
        votes = {}
        for net in output_nets(name):
            targets = [port_row(net)]
            for sink, _ in sinks.get(net, []):
                targets.append(state.get(sink) if rows[sink] in transparent else rows[sink])
            for row in targets:
                if row and row is not pending:
                    votes[row] = votes.get(row, 0) + 1
        return min(votes, key=lambda row: (-votes[row], row)) if votes else None

    def resolve(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                state[name] = vote(name)
                continue
            if name in state:
                continue
            state[name] = pending
            stack.append((name, True))
            for net in output_nets(name):
                for sink, _ in sinks.get(net, []):
                    if rows[sink] in transparent and sink not in state:
                        stack.append((sink, False))
        return state[start]

    def backward(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            cell, pins = instances[name]
            inputs = [net for pin, nets in pins.items() if pin not in liberty[cell].outputs for net in nets]
            driven = [drivers[net][0] for net in inputs if net in drivers]
            named = [rows[driver] for driver in driven if rows[driver] not in transparent]
            if named:
                return min(named)
            if not driven:
                return None
            name = driven[0]
        return None

    placed = {}
    for name, row in rows.items():
        if row is None:
            row = resolve(name) or backward(name)
            if row is None:
                raise SystemExit("cannot place instance %s (%s): it reaches no named cell or port"
                                 % (name, instances[name][0]))
        placed[name] = row
    return placed


def group_of(name, cell, liberty):
    """Group of a cell: macros, flops, clock buffers and gates, other logic."""
    kind = liberty[cell].kind if cell in liberty else "logic"
    if kind == "macro":
        return "macros"
    if kind == "flop":
        return "flops"
    if kind == "gate" or row_of_name(name) == CLOCK_TREE:
        return "clock buffers and gates"
    return "other logic"


def read_table(path):
    """Rows of a per-instance power table; a bad header or row fails."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise SystemExit("table %s: header %s, expected %s" % (path, header, TABLE_COLUMNS))
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(TABLE_COLUMNS):
                raise SystemExit("table %s line %d: %d fields, expected %d" % (path, number, len(words),
                                                                              len(TABLE_COLUMNS)))
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise SystemExit("table %s line %d: a power is not a number: %r" % (path, number, line.strip()))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-4 * abs(values[3]):
                raise SystemExit("table %s line %d: total is not the sum of its parts" % (path, number))
            rows.append((words[0], words[1], values))
    if not rows:
        raise SystemExit("table %s: no rows" % path)
    return rows
