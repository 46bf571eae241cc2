#!/usr/bin/env python3
"""Probes of pix_in_ready after reset and after the drain, and of coefficient packets cut by reset."""

import argparse
import bisect
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import alf_model as alf  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "probes", "alf_probe_tb.sv")
MODELS = ("tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv",
          "tb/cells/ICGx2_ASAP7_75t_L.sv")
SIM_TIMEOUT_S = 300

# Script records and event codes of the bench
KIND_BEAT = 0
KIND_EVENT = 1
KIND_END = 2
EVENT_RESET = 1
EVENT_OUT_READY = 2
EVENT_PEEK = 3

# Episode reset: every episode begins with core_rst_n low for this many cycles
EPISODE_RESET = 10
SYNC_EDGES = 2

# Marked beats
ROLE_FIRST = 1
ROLE_LAST = 2
ROLE_FIFTH = 3
ROLE_HELD = 4
ROLE_PACKET = 5
ROLE_BEFORE_LAST = 7
ROLE_END = 8
ROLES = 16

UNKNOWN_PACKET = (alf.SIDE_CONFIG | alf.SIDE_FIRST | alf.SIDE_LAST, 0xF)

RESET_LENGTHS = (8, 9, 20)
DRAIN_HEIGHTS = (16, 24, 136, 152)
DRAIN_OFFSETS = (0, 64)
CUT_OFFSETS = range(-2, 5)
CUT_LENGTH = 8


# Stimulus

def picture(height):
    deblocked = [[(7 * x + 13 * y) % 1024 for x in range(alf.STRIPE_COLUMNS)] for y in range(height)]
    pre = [[(5 * x + 11 * y + 3) % 1024 for x in range(alf.STRIPE_COLUMNS)] for y in range(height)]
    return deblocked, pre


PICTURES = {}


def stripe(height, inserts=None):
    if height not in PICTURES:
        PICTURES[height] = picture(height)
    deblocked, pre = PICTURES[height]
    return alf.stripe_beats(deblocked, pre, inserts)


def coefficient_beats(address):
    coefficients = [((address * 37 + 11 * i) % 255) - 127 for i in range(alf.TAPS)]
    clips = [(address + i) % 4 for i in range(alf.TAPS)]
    word = alf.encode_coefficients(coefficients, clips)
    return alf.coefficient_packet(address >> 5, address & 31, coefficients, clips), word


class Episode:
    def __init__(self, script, name, length, **settings):
        self.index = len(script.episodes)
        self.name = name
        self.start = script.next_start
        self.stop = self.start + length
        self.settings = settings
        self.beats = []
        self.events = []
        self.roles = {}
        script.episodes.append(self)
        script.next_start = self.stop
        self.event(self.start, EVENT_RESET, 0)
        self.event(self.start + EPISODE_RESET, EVENT_RESET, 1)

    def at(self, relative):
        return self.start + relative

    def mark(self, role):
        self.roles[role] = self.index * ROLES + role
        return self.roles[role]

    def beat(self, side, data, earliest=None, role=0):
        # Offer from the first edge of the internal reset, so that no beat is taken before it
        earliest = self.start + SYNC_EDGES + 1 if earliest is None else earliest
        self.beats.append((earliest, side, data, self.mark(role) if role else 0))

    def event(self, edge, code, value, late=0):
        if not self.start <= edge < self.stop:
            raise ValueError("event at edge %d outside episode %s" % (edge, self.name))
        self.events.append((edge, late, code, value))


class Script:
    def __init__(self, lanes):
        self.lanes = lanes
        self.episodes = []
        self.next_start = 1

    def edges(self, beats):
        """Cycles for a number of beats and the drain, with room to spare."""
        return (2 if self.lanes == 1 else 1) * (beats + 6 * alf.BEATS_PER_LINE) + 300

    def write(self, path):
        events = []
        beats = []
        for episode in self.episodes:
            events.extend(episode.events)
            beats.extend(episode.beats)
        events.sort(key=lambda item: (item[0], item[1]))
        with open(path, "w") as handle:
            for earliest, side, data, mark in beats:
                handle.write("%d %d %d %x %d\n" % (KIND_BEAT, earliest, side, data, mark))
            for edge, late, code, value in events:
                handle.write("%d %d %d %x %d\n" % (KIND_EVENT, edge, code, value, late))
            handle.write("%d %d 0 0 0\n" % (KIND_END, self.next_start))


# Log

LEVELS = {"rst_n": 1, "rst": 2, "ready": 3, "out_ready": 4}


class Log:
    def __init__(self, path):
        self.lanes = None
        self.levels = []
        self.accepts = {}
        self.last_into_p0 = []
        self.drain_ends = []
        self.writes = []
        self.peeks = {}
        self.end = None
        self.most_held = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "H":
                self.lanes = int(words[2])
            elif words[0] == "R":
                self.levels.append((int(words[1]), words[2], words[3], words[4], words[5], int(words[6])))
            elif words[0] == "A":
                self.accepts[int(words[2])] = (int(words[1]), int(words[3]), int(words[4]))
            elif words[0] == "P":
                self.last_into_p0.append(int(words[1]))
            elif words[0] == "D":
                self.drain_ends.append(int(words[1]))
            elif words[0] == "W":
                self.writes.append((int(words[1]), int(words[2])))
            elif words[0] == "M":
                self.peeks[int(words[2])] = (int(words[1]), words[3], words[4])
            elif words[0] == "E":
                self.end = int(words[1])
                self.most_held = int(words[4])
        self.level_edges = [record[0] for record in self.levels]

    def level(self, edge, field):
        """Value of core_rst_n, the internal reset, pix_in_ready or pix_out_ready just before an edge."""
        position = bisect.bisect_right(self.level_edges, edge) - 1
        return None if position < 0 else self.levels[position][LEVELS[field]]

    def first(self, field, value, after, before):
        """First edge after the given one, and before the limit, with the level just before it at the value."""
        if self.level(after + 1, field) == value:
            return after + 1
        column = LEVELS[field]
        for position in range(bisect.bisect_right(self.level_edges, after + 1), len(self.levels)):
            record = self.levels[position]
            if record[0] >= before:
                break
            if record[column] == value:
                return record[0]
        return None

    def outputs_before(self, edge):
        """Output beats taken before an edge at which a level record was logged."""
        position = bisect.bisect_left(self.level_edges, edge)
        if position < len(self.levels) and self.levels[position][0] == edge:
            return self.levels[position][5]
        return None

    def accepted(self, episode, role):
        return self.accepts.get(episode.roles.get(role, -1))

    def after_reset(self, rise_edge, stop):
        """Edge at which the internal reset ends after core_rst_n rises just after rise_edge, and the
        first later edge with pix_in_ready high."""
        low_end = self.first("rst", "0", rise_edge, stop)
        if low_end is None:
            return None, None
        end_edge = low_end - 1
        if self.level(end_edge, "rst") != "1":
            return None, None
        return end_edge, self.first("ready", "1", end_edge, stop)

    def reset_edges(self, fall_edge, stop):
        """Edges with the internal reset high just before them, from a fall of core_rst_n."""
        count = 0
        for edge in range(fall_edge + 1, stop):
            if self.level(edge, "rst") == "1":
                count += 1
            elif count:
                break
        return count


def in_window(edges, episode):
    return [edge for edge in edges if episode.start <= edge < episode.stop]


def complete(log, episode):
    """Every beat of the episode was offered and taken inside its window."""
    entry = log.accepted(episode, ROLE_END if ROLE_END in episode.roles else ROLE_FIFTH)
    return entry is not None and entry[0] < episode.stop


# Simulation

def file_list(work, name, copy_root):
    design = json.load(open(os.path.join(copy_root, "design.json")))
    lines = [os.path.join(copy_root, path) for path in design["files"]] + [BENCH]
    lines += ["-v " + os.path.join(copy_root, path) for path in MODELS]
    path = os.path.join(work, name + ".f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(command, work, name, files, script):
    script_path = os.path.join(work, name + ".script")
    log_path = os.path.join(work, name + ".log")
    output_path = os.path.join(work, name + ".out")
    script.write(script_path)
    if os.path.exists(log_path):
        os.remove(log_path)
    arguments = shlex.split(command) + [files, "+script=" + script_path, "+log=" + log_path]
    start = time.monotonic()
    with open(output_path, "w") as output:
        try:
            result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            output.write("cannot start the simulator: %s\n" % error)
            code = "no simulator"
    seconds = time.monotonic() - start
    text = open(output_path, errors="replace").read()
    if code != 0 or "PROBE DONE" not in text or "PROBE FAIL" in text or not os.path.exists(log_path):
        raise RuntimeError("simulation %s failed (exit %s), see %s" % (name, code, output_path))
    log = Log(log_path)
    if log.end != script.next_start:
        raise RuntimeError("simulation %s stopped at edge %s of %d" % (name, log.end, script.next_start))
    print("  %s: %d edges, %d episodes, %.1f s" % (name, script.next_start, len(script.episodes), seconds))
    return log


# Probe 1: pix_in_ready after the internal reset

def reset_episodes(script):
    rows = []

    # Power-up: core_rst_n low from time zero, every register unknown
    episode = Episode(script, "power-up", 200, low=EPISODE_RESET, release="just after edge",
                      state="power-up, registers unknown")
    episode.beat(*alf.header_beat(16, 0), role=ROLE_FIRST)
    episode.beat(*UNKNOWN_PACKET, role=ROLE_END)
    rows.append((episode, episode.start, EPISODE_RESET))

    for length in RESET_LENGTHS:
        for late in (0, 1):
            if late and length != 8:
                continue
            episode = Episode(script, "idle %d" % length, 200, low=length,
                              release="late in the cycle" if late else "just after edge", state="input idle")
            fall = episode.at(EPISODE_RESET + 40)
            episode.event(fall, EVENT_RESET, 0)
            episode.event(fall + length, EVENT_RESET, 1, late=late)
            episode.beat(*alf.header_beat(16, 0), earliest=fall + SYNC_EDGES + 1, role=ROLE_FIRST)
            episode.beat(*UNKNOWN_PACKET, role=ROLE_END)
            rows.append((episode, fall, length))

    # Reset inside a line, with beats flowing and outputs pending
    for length in RESET_LENGTHS:
        beats = [alf.header_beat(16, 0), alf.ctu_control_beat((1, 1, 1), (0, 0, 0))] + stripe(16)
        episode = Episode(script, "traffic %d" % length, script.edges(len(beats)), low=length,
                          release="just after edge", state="inside a line, beats flowing")
        fall = episode.at(EPISODE_RESET + (1 if script.lanes == 2 else 2) * 7 * alf.BEATS_PER_LINE + 37)
        episode.event(fall, EVENT_RESET, 0)
        episode.event(fall + length, EVENT_RESET, 1)
        for number, (side, data) in enumerate(beats):
            episode.beat(side, data, role=ROLE_END if number == len(beats) - 1 else 0)
        rows.append((episode, fall, length))

    # pix_out_ready low through the reset and raised three edges after it ends
    episode = Episode(script, "out ready low", 200, low=8, release="just after edge",
                      state="input idle, pix_out_ready low to E+3")
    fall = episode.at(EPISODE_RESET + 40)
    episode.event(fall - 1, EVENT_OUT_READY, 0)
    episode.event(fall, EVENT_RESET, 0)
    episode.event(fall + 8, EVENT_RESET, 1)
    episode.event(fall + 8 + SYNC_EDGES + 3, EVENT_OUT_READY, 1)
    episode.beat(*alf.header_beat(16, 0), earliest=fall + SYNC_EDGES + 1, role=ROLE_FIRST)
    episode.beat(*UNKNOWN_PACKET, role=ROLE_END)
    rows.append((episode, fall, 8))
    return rows


def reset_results(log, rows):
    results = []
    for episode, fall, length in rows:
        rise = fall + length
        end_edge, ready = log.after_reset(rise, episode.stop)
        first = log.accepted(episode, ROLE_FIRST)
        results.append({
            "case": episode.name,
            "state": episode.settings["state"],
            "release": episode.settings["release"],
            "low_cycles": episode.settings["low"],
            "internal_edges": log.reset_edges(fall, episode.stop) if episode.name != "power-up" else None,
            "rise_to_end": None if end_edge is None else end_edge - rise,
            "end_to_ready": None if ready is None else ready - end_edge,
            "end_to_first_beat": None if first is None else first[0] - end_edge,
            "complete": complete(log, episode),
        })
    return results


# Probe 2: the drain

def drain_episode(script, height, offset, name, pattern, base=None):
    """A stripe, then the next stripe's header offered at once. The pattern shapes the last beats."""
    kind = pattern[0]
    inserts = {}
    if kind == "config":
        count, position = pattern[1], pattern[2]
        inserts[(height - 1, alf.BEATS_PER_LINE - 1 - position)] = [UNKNOWN_PACKET] * count
    elif kind == "packet":
        inserts[(height - 1, alf.BEATS_PER_LINE - 1 - pattern[1])] = coefficient_beats(255)[0]
    beats = [alf.header_beat(height, offset), alf.ctu_control_beat((1, 1, 1), (0, 1, 2))]
    beats += stripe(height, inserts)
    episode = Episode(script, name, script.edges(len(beats)), height=height, offset=offset, pattern=pattern)
    last_relative = None
    if base is not None:
        last_relative = base["last"] - base["start"]
    for number, (side, data) in enumerate(beats):
        earliest = None
        role = 0
        if number == 0:
            role = ROLE_FIRST
        elif number == len(beats) - 2:
            role = ROLE_BEFORE_LAST
        elif number == len(beats) - 1:
            role = ROLE_LAST
            if kind == "gap":
                earliest = episode.at(base["before_last"] - base["start"] + pattern[1])
        episode.beat(side, data, earliest=earliest, role=role)
    episode.beat(*alf.header_beat(16, 0), role=ROLE_END)
    if kind == "hold":
        early, length = pattern[1], pattern[2]
        episode.event(episode.at(last_relative - early), EVENT_OUT_READY, 0)
        episode.event(episode.at(last_relative - early + length), EVENT_OUT_READY, 1)
    return episode


def pattern_text(pattern):
    kind = pattern[0]
    if kind == "steady":
        return "beats back to back"
    if kind == "gap":
        return "last beat offered %d edges after the one before" % pattern[1]
    if kind == "config":
        return "%d one-beat packets %d beats before the last" % (pattern[1], pattern[2])
    if kind == "packet":
        return "coefficient packet %d beats before the last" % pattern[1]
    return "pix_out_ready low for %d cycles from %d edges before the last beat" % (pattern[2], pattern[1])


def drain_result(log, episode):
    last = log.accepted(episode, ROLE_LAST)
    following = log.accepted(episode, ROLE_END)
    if last is None:
        return None
    edge, count, popped = last
    ready = log.first("ready", "1", edge, episode.stop)
    low_after = sum(1 for later in range(edge + 1, edge + 64) if log.level(later, "out_ready") == "0")
    into_p0 = in_window(log.last_into_p0, episode)
    ends = in_window(log.drain_ends, episode)
    before = log.outputs_before(log.first("rst", "1", episode.start, episode.stop))
    at_ready = None if ready is None else log.outputs_before(ready)
    expected = episode.settings["height"] * alf.OUTPUT_BEATS_PER_LINE
    return {
        "left": None if before is None or at_ready is None else expected - (at_ready - before),
        "height": episode.settings["height"],
        "offset": episode.settings["offset"],
        "pattern": pattern_text(episode.settings["pattern"]),
        "key": episode.settings["pattern"],
        "last": edge,
        "start": episode.start,
        "ahead": count - popped,
        "low_after": low_after,
        "to_p0": (into_p0[0] - edge) if into_p0 else None,
        "drain_end": (ends[0] - edge) if ends else None,
        "drain": None if ready is None else ready - edge,
        "next_taken": None if following is None else following[0] - edge,
        "complete": complete(log, episode),
        "before_last": log.accepted(episode, ROLE_BEFORE_LAST)[0],
    }


# Probe 3: coefficient packets cut by reset

class Addresses:
    def __init__(self):
        self.next = 0

    def take(self):
        address = self.next
        self.next += 1
        if address > 254:
            raise ValueError("more coefficient episodes than store words")
        return address


def coefficient_episode(script, addresses, case, after_low=False, cut=None, hold=None, base=None):
    """Case "alone": the packet by itself after reset. Case "queued": the packet inside line 6, behind
    the sample beat that pix_out_ready low holds at the input."""
    address = addresses.take()
    packet, word = coefficient_beats(address)
    if case == "alone":
        beats = list(packet)
        length = 300
    else:
        beats = [alf.header_beat(16, 0), alf.ctu_control_beat((1, 1, 1), (0, 0, 0))]
        beats += stripe(16, {(6, 64): packet})[:8 * alf.BEATS_PER_LINE + 5]
        length = script.edges(len(beats))
    episode = Episode(script, case, length, case=case, address=address, word=word, after_low=after_low,
                      cut=cut, hold=hold)
    packet_start = 0 if case == "alone" else 2 + 6 * alf.BEATS_PER_LINE + 64
    for number, (side, data) in enumerate(beats):
        role = 0
        earliest = episode.at(EPISODE_RESET + 4) if number == 0 else None
        if number == packet_start:
            role = ROLE_PACKET
        elif number == packet_start - 1:
            role = ROLE_HELD
        elif number == packet_start + 4:
            role = ROLE_FIFTH
        elif number == len(beats) - 1:
            role = ROLE_END
        episode.beat(side, data, earliest=earliest, role=role)
    if hold is not None:
        early, cycles = hold
        packet_relative = base["packet"] - base["start"]
        episode.event(episode.at(packet_relative - 1 - early), EVENT_OUT_READY, 0)
        episode.event(episode.at(packet_relative - 1 - early + cycles), EVENT_OUT_READY, 1)
    fifth = None if base is None or "fifth" not in base else episode.at(base["fifth"] - base["start"])
    if after_low:
        episode.event(fifth, EVENT_OUT_READY, 0)
        episode.event(fifth + 20, EVENT_OUT_READY, 1)
    if cut is not None:
        episode.event(fifth + cut, EVENT_RESET, 0)
        episode.event(fifth + cut + CUT_LENGTH, EVENT_RESET, 1)
    episode.event(episode.stop - 5, EVENT_PEEK, address)
    return episode


def coefficient_result(log, episode):
    fifth = log.accepted(episode, ROLE_FIFTH)
    packet = log.accepted(episode, ROLE_PACKET)
    held = log.accepted(episode, ROLE_HELD)
    address = episode.settings["address"]
    word = episode.settings["word"]
    writes = [edge for edge, written in log.writes if written == address and episode.start <= edge < episode.stop]
    peek = log.peeks.get(address)
    expected_a = "%032x" % (word & ((1 << 128) - 1))
    expected_b = "%03x" % ((word >> 128) & 0xFFF)
    stored = None
    if peek is not None:
        if peek[1] == expected_a and peek[2] == expected_b:
            stored = "new word"
        elif set(peek[1]) <= {"x"} and set(peek[2]) <= {"x"}:
            stored = "not written"
        else:
            stored = "other: %s %s" % (peek[1], peek[2])
    return {
        "case": episode.settings["case"],
        "after_low": episode.settings["after_low"],
        "cut": episode.settings["cut"],
        "hold": episode.settings["hold"],
        "start": episode.start,
        "packet": None if packet is None else packet[0],
        "held": None if held is None else held[0],
        "fifth": None if fifth is None else fifth[0],
        "ahead": None if fifth is None else fifth[1] - fifth[2],
        "ahead_of_packet": None if packet is None else packet[1] - packet[2],
        "reset_from": None if fifth is None or episode.settings["cut"] is None else
        log.first("rst", "1", fifth[0], episode.stop) - fifth[0],
        "write": (writes[0] - fifth[0]) if writes and fifth else None,
        "writes": len(writes),
        "stored": stored,
        "complete": complete(log, episode),
    }


# One copy of the RTL

def probe_copy(command, work, name, copy_root, lanes):
    print("%s (%s, %d lane%s)" % (name, copy_root, lanes, "" if lanes == 1 else "s"))
    files = file_list(work, name, copy_root)
    results = {"lanes": lanes, "root": copy_root}
    problems = []

    # First pass: resets, every stripe of the drain probe at full rate, and both packet cases as they come
    first = Script(lanes)
    reset_rows = reset_episodes(first)
    steady = {}
    for height in DRAIN_HEIGHTS:
        for offset in DRAIN_OFFSETS:
            steady[(height, offset)] = drain_episode(first, height, offset, "steady", ("steady",))
    first_addresses = Addresses()
    alone_base = coefficient_episode(first, first_addresses, "alone")
    queued_base = coefficient_episode(first, first_addresses, "queued")
    log1 = simulate(command, work, name + "_pass1", files, first)
    if log1.lanes != lanes:
        raise RuntimeError("%s elaborated %s lanes, expected %d" % (name, log1.lanes, lanes))

    results["reset"] = reset_results(log1, reset_rows)
    drains = {}
    for key, episode in steady.items():
        drains[(key, ("steady",))] = drain_result(log1, episode)
    alone = coefficient_result(log1, alone_base)
    queued = coefficient_result(log1, queued_base)

    # Second pass: ways to change the backlog at the last beat, packet cuts alone, and holds that
    # queue the packet behind a sample beat
    second = Script(lanes)
    patterns = [("gap", gap) for gap in range(1, 9)]
    patterns += [("config", count, position) for count in (1, 2, 3) for position in (0, 1, 2, 3)]
    patterns += [("packet", 0), ("packet", 2)]
    patterns += [("hold", early, length) for early in range(1, 9) for length in (1, 2, 3, 4, 6)]
    grid = []
    for pattern in patterns:
        base = drains[((16, 0), ("steady",))]
        grid.append(drain_episode(second, 16, 0, "grid", pattern, base))
    addresses = Addresses()
    alone_cuts = []
    alone_setting = {"start": alone["start"], "fifth": alone["fifth"]}
    for after_low in (False, True):
        for cut in CUT_OFFSETS:
            alone_cuts.append(coefficient_episode(second, addresses, "alone", after_low, cut, base=alone_setting))
    queued_setting = {"start": queued["start"], "packet": queued["packet"]}
    holds = []
    for early in range(0, 4):
        for cycles in (1, 2, 4, 8):
            holds.append(coefficient_episode(second, addresses, "queued", hold=(early, cycles), base=queued_setting))
    log2 = simulate(command, work, name + "_pass2", files, second)

    for episode in grid:
        drains[((16, episode.settings["offset"]), episode.settings["pattern"])] = drain_result(log2, episode)
    cuts = [coefficient_result(log2, episode) for episode in alone_cuts]
    hold_results = [coefficient_result(log2, episode) for episode in holds]

    # The worst patterns of the grid, with pix_out_ready high from the last beat on and with it low
    # after that beat, and the gap that leaves the fewest beats ahead, at every height and offset
    grid_results = [value for (key, pattern), value in drains.items() if key == (16, 0) and value]
    worst_high = max((value for value in grid_results if value["low_after"] == 0),
                     key=lambda item: (item["drain"] or 0))["key"]
    worst_any = max(grid_results, key=lambda item: (item["drain"] or 0))["key"]
    empty = min((value for value in grid_results if value["key"][0] == "gap"), key=lambda item: item["ahead"])["key"]

    # Third pass: those patterns at every height and offset, and cuts of the packet queued behind
    # the sample beat for each distinct number of beats ahead of its fifth beat
    third = Script(lanes)
    sweep = []
    for key, episode in steady.items():
        base = drains[(key, ("steady",))]
        for pattern in sorted({worst_high, worst_any, empty}):
            if (key, pattern) in drains:
                continue
            sweep.append(drain_episode(third, key[0], key[1], "sweep", pattern, base))
    chosen = {}
    for result in sorted(hold_results, key=lambda item: item["hold"] != (0, 4)):
        if result["ahead"] is not None and result["ahead"] not in chosen and result["fifth"] is not None:
            chosen[result["ahead"]] = result
    third_addresses = Addresses()
    queued_cuts = []
    for ahead, result in sorted(chosen.items()):
        setting = {"start": result["start"], "packet": queued["packet"] - queued["start"] + result["start"],
                   "fifth": result["fifth"]}
        for after_low in (False, True):
            for cut in CUT_OFFSETS:
                queued_cuts.append(coefficient_episode(third, third_addresses, "queued", after_low, cut,
                                                       hold=result["hold"], base=setting))
    log3 = simulate(command, work, name + "_pass3", files, third)
    results["most_held"] = max(log.most_held for log in (log1, log2, log3))
    for episode in sweep:
        drains[((episode.settings["height"], episode.settings["offset"]), episode.settings["pattern"])] = \
            drain_result(log3, episode)
    cuts += [coefficient_result(log3, episode) for episode in queued_cuts]

    results["drain"] = [value for value in drains.values() if value]
    results["coefficient_base"] = [alone, queued]
    results["coefficient_holds"] = hold_results
    results["coefficient_cuts"] = cuts

    # Runs that did not finish their beats inside their windows, or whose timing moved
    for row in results["reset"]:
        if not row["complete"] or row["end_to_ready"] is None:
            problems.append("reset episode %s did not finish or gave no figure" % row["case"])
    for (key, pattern), row in drains.items():
        if row is None or not row["complete"] or row["drain"] is None or row["left"] is None:
            problems.append("drain episode H = %d, off = %d, %s did not finish or gave no figure" %
                            (key[0], key[1], pattern_text(pattern)))
    for row in cuts:
        reference = alone if row["case"] == "alone" else chosen.get(row["ahead"])
        if row["fifth"] is None or reference is None:
            problems.append("cut episode %s %+d lost its fifth beat" % (row["case"], row["cut"]))
        elif row["fifth"] - row["start"] != reference["fifth"] - reference["start"]:
            problems.append("cut episode %s %+d took its fifth beat at another edge" % (row["case"], row["cut"]))
        if (row["writes"] > 0) != (row["stored"] == "new word") or row["stored"] not in ("new word", "not written"):
            problems.append("cut episode %s %+d: write port and store disagree" % (row["case"], row["cut"]))
    for row in [alone, queued] + hold_results:
        if row["stored"] != "new word" or not row["complete"]:
            problems.append("uncut %s packet not written or not finished" % row["case"])
    results["problems"] = problems
    return results


# Tables

def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


def show(value):
    return "-" if value is None else value


def report(all_results):
    lines = []
    lines.append("1. pix_in_ready after the internal reset")
    lines.append("E is the edge at which the synchronized reset loads 1 (the internal reset is high just before")
    lines.append("E and low just before E+1). 'ready' is the first edge after E with pix_in_ready high just")
    lines.append("before it, counted from E; 'beat' is the edge that took the beat offered through the reset.")
    rows = []
    for name, results in all_results.items():
        for row in results["reset"]:
            rows.append((results["lanes"], row["case"], row["state"], row["low_cycles"], row["release"],
                         show(row["internal_edges"]), show(row["rise_to_end"]), show(row["end_to_ready"]),
                         show(row["end_to_first_beat"])))
    lines += table(("lanes", "case", "state at the fall", "low", "release", "reset edges", "rise to E",
                    "ready", "beat"), rows)
    lines.append("")

    lines.append("2. Drain")
    lines.append("t is the edge that takes the stripe's last sample beat. 'ahead' is the number of beats held")
    lines.append("in the input buffer ahead of it just after t, and 'low' the number of edges after t with")
    lines.append("pix_out_ready low just before them. 'P0' is the edge that takes the last beat into P0, 'end'")
    lines.append("the step at which the beat tagged as the last output leaves the lanes, and 'drain' the first")
    lines.append("edge after t with pix_in_ready high just before it, all counted from t. 'next' is the edge")
    lines.append("that took the next stripe's header, which is offered from t on. 'left' is the number of the")
    lines.append("stripe's output beats not yet taken when pix_in_ready rises.")
    for name, results in all_results.items():
        rows = []
        for row in sorted(results["drain"], key=lambda item: (item["height"], item["offset"], item["pattern"])):
            rows.append((row["height"], row["offset"], row["pattern"], row["ahead"], row["low_after"],
                         show(row["to_p0"]), show(row["drain_end"]), show(row["drain"]), show(row["next_taken"]),
                         show(row["left"])))
        lines.append("%d lane%s" % (results["lanes"], "" if results["lanes"] == 1 else "s"))
        lines += table(("H", "off", "last beats", "ahead", "low", "P0", "end", "drain", "next", "left"), rows)
        lines.append("")
        high = [row for row in results["drain"] if row["low_after"] == 0 and row["drain"]]
        summary = []
        for ahead in sorted({row["ahead"] for row in high}):
            values = [row["drain"] for row in high if row["ahead"] == ahead]
            summary.append((ahead, len(values), min(values), max(values)))
        lines.append("%d lane%s, runs with pix_out_ready high just before every edge after t" %
                     (results["lanes"], "" if results["lanes"] == 1 else "s"))
        lines += table(("ahead", "runs", "min drain", "max drain"), summary)
        worst_high = max(high, key=lambda item: item["drain"])
        lines.append("min %d, max %d (%s, H = %d, off = %d)" % (min(row["drain"] for row in high),
                     worst_high["drain"], worst_high["pattern"], worst_high["height"], worst_high["offset"]))
        low = [row for row in results["drain"] if row["low_after"] > 0 and row["drain"]]
        if low:
            worst_low = max(low, key=lambda item: item["drain"])
            lines.append("with pix_out_ready low after t (%d runs): min %d, max %d (%s, low for %d edges after t)" %
                         (len(low), min(row["drain"] for row in low), worst_low["drain"], worst_low["pattern"],
                          worst_low["low_after"]))
        lines.append("")

    lines.append("3. Coefficient packet cut by reset")
    lines.append("t is the edge that takes the packet's fifth beat, and core_rst_n falls just after edge t+d")
    lines.append("for 8 cycles. 'ahead' is the number of beats held ahead of the fifth just after t, 'write' the")
    lines.append("edge of the macro write counted from t (CA port: chip enable and write enable high just")
    lines.append("before it), and 'store' the CA and CB model arrays at the packet's address after the run.")
    for name, results in all_results.items():
        lanes = results["lanes"]
        lines.append("%d lane%s, uncut packets" % (lanes, "" if lanes == 1 else "s"))
        rows = []
        for row in results["coefficient_base"] + results["coefficient_holds"]:
            hold = "-" if row["hold"] is None else "low %d cycles from %d edges before P1" % (row["hold"][1],
                                                                                             row["hold"][0] + 1)
            rows.append((row["case"], hold, show(row["fifth"] and row["fifth"] - row["start"]),
                         show(row["ahead_of_packet"]), show(row["ahead"]), show(row["write"]), row["stored"]))
        lines += table(("case", "pix_out_ready before the packet", "t from start", "ahead of P1", "ahead",
                        "write", "store"), rows)
        lines.append("")
        rows = []
        for row in sorted(results["coefficient_cuts"], key=lambda item: (item["case"], item["ahead"] or 0,
                                                                         item["after_low"], item["cut"])):
            rows.append((row["case"], show(row["ahead"]), "low" if row["after_low"] else "high", "%+d" % row["cut"],
                         show(row["reset_from"]), show(row["write"]), row["stored"]))
        lines.append("%d lane%s, each cut ('reset' is the first edge after t with the internal reset high just"
                     % (lanes, "" if lanes == 1 else "s"))
        lines.append("before it)")
        lines += table(("case", "ahead", "ready after t", "d", "reset", "write", "store"), rows)
        lines.append("")
        groups = {}
        for row in results["coefficient_cuts"]:
            key = (row["case"], row["ahead"], "low" if row["after_low"] else "high")
            groups.setdefault(key, {})[row["cut"]] = row
        rows = []
        for key in sorted(groups, key=lambda item: (item[0], show(item[1]), item[2])):
            cells = []
            always = None
            for cut in CUT_OFFSETS:
                row = groups[key].get(cut)
                cells.append("-" if row is None else ("W" if row["stored"] == "new word" else "lost"))
            for position in range(len(cells)):
                if all(cell == "W" for cell in cells[position:]):
                    always = list(CUT_OFFSETS)[position]
                    break
            rows.append((key[0], show(key[1]), key[2]) + tuple(cells) + (show(always),))
        lines.append("%d lane%s, cut packets (W written, lost not written)" % (lanes, "" if lanes == 1 else "s"))
        lines += table(("case", "ahead", "ready after t") + tuple("d=%+d" % cut for cut in CUT_OFFSETS) +
                       ("always from",), rows)
        lines.append("")

    lines.append("Most beats held in the input buffer in any cycle of the probes")
    lines += table(("lanes", "beats"), [(results["lanes"], results["most_held"]) for results in all_results.values()])
    lines.append("")

    problems = [problem for results in all_results.values() for problem in results["problems"]]
    lines.append("problems: %s" % ("; ".join(problems) if problems else "none"))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--copy", action="append", required=True, help="NAME=ROOT:LANES")
    arguments = parser.parse_args()
    command = os.environ.get("PROBE_SIM")
    if not command:
        print("PROBE FAIL: PROBE_SIM is not set")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    all_results = {}
    for copy in arguments.copy:
        name, rest = copy.split("=", 1)
        root, lanes = rest.rsplit(":", 1)
        root = os.path.abspath(root)
        if not os.path.exists(os.path.join(root, "design.json")):
            print("PROBE FAIL: no sources at %s" % root)
            return 1
        try:
            all_results[name] = probe_copy(command, arguments.work, name, root, int(lanes))
        except RuntimeError as error:
            print("PROBE FAIL: %s" % error)
            return 1
    lines, problems = report(all_results)
    with open(os.path.join(arguments.work, "ready.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.work, "ready.json"), "w") as handle:
        json.dump(all_results, handle, indent=1, default=str)
    print("\n".join(lines))
    print("PROBE %s" % ("FAIL" if problems else "DONE"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
