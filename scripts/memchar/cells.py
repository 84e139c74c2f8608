#!/usr/bin/env python3
# Harness check on standard cells

import argparse
import csv
import os
import re
import sys
import time
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from memchar import harness  # noqa: E402

LIBRARY = os.path.join(harness.PDK_ROOT, "sky130A", "libs.ref",
                       "sky130_fd_sc_hd")
NETLIST = os.path.join(LIBRARY, "spice", "sky130_fd_sc_hd.spice")
DEFAULT_OUT = "/var/cache/dolomite-acq/build/memchar/cells"

SLEW_LOW = harness.SLEW_LOW
SLEW_HIGH = harness.SLEW_HIGH
DELAY_LEVEL = 0.5

DELAY_TOLERANCE = (0.10, 10e-12)
SETUP_TOLERANCE = (0.20, 20e-12)

# A setup passes while clock-to-Q grows by at most this fraction, which is
# the violation_delay_degrade_pct of the kit's Liberty.
PUSHOUT = 0.10

# Table points as (slew index, load index) into the 7 by 7 delay tables,
# and (clock slew, data slew) into the 3 by 3 constraint tables.
DELAY_POINTS = [(1, 2), (3, 3), (4, 4)]
SETUP_POINTS = [(0, 0), (0, 1), (1, 1)]
SETUP_LOAD_INDEX = 2

SETUP_COPIES = 11
SETUP_RESOLUTION = 5e-12
MAX_STEP = 5e-12


class CheckError(RuntimeError):
    pass


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+',
                   re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups if group.kind == kind
                and (argument is None or argument in group.arguments)]


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token[0] == "\\":
            continue
        yield token


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse_group(tokens, position):
    kind = tokens[position]
    arguments, position = parse_arguments(tokens, position + 1)
    if tokens[position] != "{":
        raise CheckError("Liberty: group %s without a body" % kind)
    group = Group(kind, arguments)
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            group.attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            if tokens[close + 1] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                values, position = parse_arguments(tokens, position + 1)
                group.complex[name] = values
                if tokens[position] == ";":
                    position += 1
        else:
            raise CheckError("Liberty: unexpected %r in %s" % (following, kind))
    return group, position + 1


def parse_arguments(tokens, position):
    if tokens[position] != "(":
        raise CheckError("Liberty: expected '(' at %r" % tokens[position])
    close = tokens.index(")", position)
    arguments = [unquote(token) for token in tokens[position + 1:close]
                 if token != ","]
    return arguments, close + 1


def read_cell(liberty_path, cell):
    with open(liberty_path) as handle:
        text = handle.read()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise CheckError("%s: cell %s not found" % (liberty_path, cell))
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        raise CheckError("%s: cell %s is not closed" % (liberty_path, cell))
    tokens = list(tokenize(text[match.start():index + 1]))
    group, _ = parse_group(tokens, 0)
    return group


def numbers(values):
    return [float(value) for value in ",".join(values).split(",")
            if value.strip()]


def table(cell, pin, related, timing_type, name):
    pins = cell.find("pin", pin)
    if not pins:
        raise CheckError("%s: no pin %s" % (cell.arguments[0], pin))
    for timing in pins[0].find("timing"):
        if timing.attributes.get("related_pin") != related:
            continue
        if timing.attributes.get("timing_type", "combinational") != timing_type:
            continue
        tables = timing.find(name)
        if not tables:
            continue
        index_1 = numbers(tables[0].complex["index_1"])
        index_2 = numbers(tables[0].complex["index_2"])
        rows = [numbers([row]) for row in tables[0].complex["values"]]
        values = numpy.array(rows)
        if values.shape != (len(index_1), len(index_2)):
            raise CheckError("%s %s %s: table is %s, indices %d by %d"
                             % (cell.arguments[0], pin, name, values.shape,
                                len(index_1), len(index_2)))
        return numpy.array(index_1), numpy.array(index_2), values
    raise CheckError("%s: no %s table on %s from %s (%s)"
                     % (cell.arguments[0], name, pin, related, timing_type))


def bilinear(index_1, index_2, values, x, y):
    if not (index_1[0] <= x <= index_1[-1] and index_2[0] <= y <= index_2[-1]):
        raise CheckError("point (%g, %g) outside the table" % (x, y))
    row = min(max(numpy.searchsorted(index_1, x) - 1, 0), len(index_1) - 2)
    column = min(max(numpy.searchsorted(index_2, y) - 1, 0), len(index_2) - 2)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    u = (x - x0) / (x1 - x0)
    w = (y - y0) / (y1 - y0)
    return float((1 - u) * (1 - w) * values[row, column]
                 + u * (1 - w) * values[row + 1, column]
                 + (1 - u) * w * values[row, column + 1]
                 + u * w * values[row + 1, column + 1])


# Stimulus and measurement

def liberty_ramp(t50, slew, v_from, v_to):
    return harness.ramp(t50, slew, v_from, v_to)


def edge_times(t, v, supply, direction, after):
    low, middle, high = (supply * SLEW_LOW, supply * DELAY_LEVEL,
                         supply * SLEW_HIGH)
    first, last = (low, high) if direction == "rise" else (high, low)
    middle_time = harness.cross(t, v, middle, direction, after)
    start = harness.cross(t, v, first, direction, after)
    end = harness.cross(t, v, last, direction, after)
    if middle_time is None or start is None or end is None:
        raise CheckError("no %s edge after %g ns" % (direction, after * 1e9))
    return middle_time, end - start


def header(title, corner, models_of):
    text = harness.deck_header(title, corner, models=models_of)
    supply = harness.vdd(corner)
    return text + ".include %s\nvdd vpwr 0 %s\nvss vgnd 0 0\n" % (
        NETLIST, harness.eng(supply))


def combinational(context, cell, pins, points):
    corner, models_of, workdir = context
    supply = harness.vdd(corner)
    first, second = 1e-9, 4e-9
    deck = header("%s delay at %s" % (cell, corner), corner, models_of)
    nodes = []
    for number, (slew, load) in enumerate(points):
        wave = ([(0, 0)] + liberty_ramp(first, slew, 0, supply)
                + liberty_ramp(second, slew, supply, 0))
        deck += "va%d a%d 0 %s\n" % (number, number, harness.pwl(wave))
        deck += "x%d %s y%d sky130_fd_sc_hd__%s\n" % (
            number, pins % {"a": "a%d" % number}, number, cell)
        deck += "cl%d y%d 0 %s\n" % (number, number, harness.eng(load))
        nodes += ["a%d" % number, "y%d" % number]
    waves = harness.run(deck, workdir, cell, nodes, 7e-9, MAX_STEP,
                        max_step=MAX_STEP)

    results = []
    for number in range(len(points)):
        t, a = waves["a%d" % number]
        _, y = waves["y%d" % number]
        input_rise = harness.cross(t, a, supply * DELAY_LEVEL, "rise")
        input_fall = harness.cross(t, a, supply * DELAY_LEVEL, "fall",
                                   0.5 * (first + second))
        fall, fall_transition = edge_times(t, y, supply, "fall", input_rise - 0.2e-9)
        rise, rise_transition = edge_times(t, y, supply, "rise", input_fall - 0.2e-9)
        results.append({"cell_fall": fall - input_rise,
                        "cell_rise": rise - input_fall,
                        "fall_transition": fall_transition,
                        "rise_transition": rise_transition})
    return results


def flop_deck(corner, models_of, title):
    return header(title, corner, models_of)


def clock_to_q(context, points):
    corner, models_of, workdir = context
    supply = harness.vdd(corner)
    edges = (1e-9, 5e-9, 9e-9)
    deck = flop_deck(corner, models_of, "dfxtp_1 clock to Q at %s" % corner)
    nodes = []
    for number, (slew, load) in enumerate(points):
        clock = [(0, 0)]
        for edge in edges:
            clock += liberty_ramp(edge, slew, 0, supply)
            clock += liberty_ramp(edge + 2e-9, slew, supply, 0)
        data = ([(0, 0)] + harness.ramp(3.5e-9, 20e-12, 0, supply)
                + harness.ramp(7.5e-9, 20e-12, supply, 0))
        deck += "vc%d c%d 0 %s\n" % (number, number, harness.pwl(clock))
        deck += "vd%d d%d 0 %s\n" % (number, number, harness.pwl(data))
        deck += ("x%d c%d d%d vgnd vgnd vpwr vpwr q%d sky130_fd_sc_hd__dfxtp_1\n"
                 % (number, number, number, number))
        deck += "cl%d q%d 0 %s\n" % (number, number, harness.eng(load))
        nodes += ["c%d" % number, "q%d" % number]
    waves = harness.run(deck, workdir, "dfxtp_1_clock_to_q", nodes, 12e-9,
                        MAX_STEP, max_step=MAX_STEP)

    results = []
    for number in range(len(points)):
        t, c = waves["c%d" % number]
        _, q = waves["q%d" % number]
        rise_edge = harness.cross(t, c, supply * DELAY_LEVEL, "rise", 4e-9)
        fall_edge = harness.cross(t, c, supply * DELAY_LEVEL, "rise", 8e-9)
        rise, rise_transition = edge_times(t, q, supply, "rise", rise_edge)
        fall, fall_transition = edge_times(t, q, supply, "fall", fall_edge)
        results.append({"cell_rise": rise - rise_edge,
                        "cell_fall": fall - fall_edge,
                        "rise_transition": rise_transition,
                        "fall_transition": fall_transition})
    return results


# Setup by bisection on the data edge

def setup(context, clock_slew, data_slew, load, direction, tag):
    corner, models_of, workdir = context
    supply = harness.vdd(corner)
    old, new = (0.0, supply) if direction == "rise" else (supply, 0.0)
    rounds = []

    # place the edges from the full ramp lengths
    clock_ramp = clock_slew / (SLEW_HIGH - SLEW_LOW)
    data_ramp = data_slew / (SLEW_HIGH - SLEW_LOW)
    first_rise = 0.5 * clock_ramp + 0.1e-9
    first_fall = first_rise + clock_ramp + 0.5e-9
    early = -(1.5e-9 + data_ramp)
    late = 0.5 * data_ramp + 0.3e-9
    edge_time = first_fall + 0.5 * clock_ramp + 0.1e-9 + 0.5 * data_ramp - early
    stop = edge_time + 0.5 * clock_ramp + 2e-9

    def trial(offsets):
        # Copy 0 has its data edge far ahead and gives the reference delay.
        offsets = [early] + list(offsets)
        name = "dfxtp_1_setup_%s_%d" % (tag, len(rounds))
        rounds.append(name)
        deck = flop_deck(corner, models_of, "dfxtp_1 setup %s at %s"
                         % (tag, corner))
        clock = ([(0, 0)] + liberty_ramp(first_rise, clock_slew, 0, supply)
                 + liberty_ramp(first_fall, clock_slew, supply, 0)
                 + liberty_ramp(edge_time, clock_slew, 0, supply))
        deck += "vc c 0 %s\n" % harness.pwl(clock)
        nodes = ["c"]
        for number, offset in enumerate(offsets):
            data = [(0, old)] + liberty_ramp(edge_time + offset, data_slew,
                                             old, new)
            deck += "vd%d d%d 0 %s\n" % (number, number, harness.pwl(data))
            deck += ("x%d c d%d vgnd vgnd vpwr vpwr q%d sky130_fd_sc_hd__dfxtp_1\n"
                     % (number, number, number))
            deck += "cl%d q%d 0 %s\n" % (number, number, harness.eng(load))
            nodes.append("q%d" % number)
        waves = harness.run(deck, workdir, name, nodes, stop, MAX_STEP,
                            max_step=MAX_STEP)

        t, c = waves["c"]
        edge = harness.cross(t, c, supply * DELAY_LEVEL, "rise",
                             first_fall + 0.5 * clock_ramp)
        verdicts = []
        reference = None
        for number in range(len(offsets)):
            _, q = waves["q%d" % number]
            before = numpy.interp(edge_time - 0.5 * clock_ramp - 0.1e-9, t, q)
            if abs(before - old) > 0.1 * supply:
                raise CheckError("%s copy %d: Q is %.3f V before the edge, "
                                 "not the old value" % (name, number, before))
            arrival = harness.cross(t, q, supply * DELAY_LEVEL, direction, edge)
            settled = abs(q[-1] - new) <= 0.1 * supply
            delay = None if arrival is None or not settled else arrival - edge
            if number == 0:
                if delay is None:
                    raise CheckError("%s: reference copy missed the edge" % name)
                reference = delay
                continue
            verdicts.append(delay is not None
                            and delay <= (1 + PUSHOUT) * reference)
        return verdicts

    offset = harness.bisect(trial, early, late, SETUP_RESOLUTION,
                            points=SETUP_COPIES)
    return -offset, len(rounds)


# Check plan

def figures(corner):
    lib = os.path.join(LIBRARY, "lib", "sky130_fd_sc_hd__%s.lib" % corner)
    if not os.path.exists(lib):
        raise CheckError("no Liberty for %s at %s" % (corner, lib))
    checks = []
    delay_arcs = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")

    for cell, pin, related, kind in (("inv_1", "Y", "A", "combinational"),
                                     ("nand2_1", "Y", "A", "combinational"),
                                     ("dfxtp_1", "Q", "CLK", "rising_edge")):
        group = read_cell(lib, "sky130_fd_sc_hd__" + cell)
        tables = {arc: table(group, pin, related, kind, arc)
                  for arc in delay_arcs}
        index_1, index_2, _ = tables["cell_rise"]
        points = [(float(index_1[i]), float(index_2[j]))
                  for i, j in DELAY_POINTS]
        for arc in delay_arcs:
            for number, (slew, load) in enumerate(points):
                checks.append({
                    "cell": cell, "arc": "%s>%s %s" % (related, pin, arc),
                    "key": (cell, arc, number), "slew": slew, "load": load,
                    "liberty": 1e-9 * bilinear(*tables[arc], slew, load),
                    "tolerance": DELAY_TOLERANCE})
        if cell == "dfxtp_1":
            load_index = tables["cell_rise"][1]
            setup_load = float(load_index[SETUP_LOAD_INDEX])
            for arc, direction in (("rise_constraint", "rise"),
                                   ("fall_constraint", "fall")):
                clock_index, data_index, values = table(
                    group, "D", "CLK", "setup_rising", arc)
                for i, j in SETUP_POINTS:
                    clock_slew = float(clock_index[i])
                    data_slew = float(data_index[j])
                    checks.append({
                        "cell": cell, "arc": "D>CLK setup_%s" % direction,
                        "key": (cell, "setup_" + direction, clock_slew,
                                data_slew),
                        "slew": clock_slew, "load": data_slew,
                        "setup_load": setup_load,
                        "liberty": 1e-9 * bilinear(clock_index, data_index,
                                                   values, clock_slew,
                                                   data_slew),
                        "tolerance": SETUP_TOLERANCE})
    return checks


def verdict(check, measured):
    relative, absolute = check["tolerance"]
    limit = max(relative * abs(check["liberty"]), absolute)
    error = measured - check["liberty"]
    return error, limit, abs(error) <= limit


def report(corner, models_of, check, measured, message=None):
    point = ("clk %.4f data %.4f ns" % (check["slew"], check["load"])
             if "setup_load" in check else
             "slew %.4f ns load %.5f pF" % (check["slew"], check["load"]))
    row = {"corner": corner, "models": harness.corner_of(models_of or corner)
           ["models"], "cell": check["cell"], "arc": check["arc"],
           "point": point, "liberty_ps": "%.1f" % (check["liberty"] * 1e12)}
    if measured is None:
        row.update(measured_ps="", error_ps="", limit_ps="", result="ERROR",
                   note=message or "")
    else:
        error, limit, good = verdict(check, measured)
        row.update(measured_ps="%.1f" % (measured * 1e12),
                   error_ps="%+.1f" % (error * 1e12),
                   limit_ps="%.1f" % (limit * 1e12),
                   result="pass" if good else "FAIL", note=message or "")
    print("%-8s %-26s %-13s %-30s liberty %7s ps  measured %7s ps  error %7s ps"
          " (limit %5s)  %s %s"
          % (row["cell"], row["arc"], corner, row["point"], row["liberty_ps"],
             row["measured_ps"], row["error_ps"], row["limit_ps"],
             row["result"], row["note"]), flush=True)
    return row


# Jobs

def delay_job(context, cell, checks):
    corner, models_of, _ = context
    points = sorted({check["key"][2]: (check["slew"], check["load"])
                     for check in checks}.items())
    points = [(1e-9 * slew, 1e-12 * load) for _, (slew, load) in points]
    if cell == "dfxtp_1":
        results = clock_to_q(context, points)
    else:
        pins = {"inv_1": "%(a)s vgnd vgnd vpwr vpwr",
                "nand2_1": "%(a)s vpwr vgnd vgnd vpwr vpwr"}[cell]
        results = combinational(context, cell, pins, points)
    return [report(corner, models_of, check,
                   results[check["key"][2]][check["key"][1]])
            for check in checks]


def setup_job(context, check):
    corner, models_of, _ = context
    direction = check["key"][1].split("_")[1]
    tag = "%s_c%g_d%g" % (direction, check["slew"], check["load"])
    measured, rounds = setup(context, 1e-9 * check["slew"],
                             1e-9 * check["load"], 1e-12 * check["setup_load"],
                             direction, tag)
    return [report(corner, models_of, check, measured,
                   "(%d runs)" % rounds)]


def guarded(function, context, checks, *arguments):
    def call():
        try:
            return function(context, *arguments)
        except Exception as problem:
            message = "%s: %s" % (type(problem).__name__, problem)
            traceback.print_exc()
            return [report(context[0], context[1], check, None, message)
                    for check in checks]
    return call


def main():
    global NETLIST
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--corners", default=",".join(harness.CORNERS))
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models-of", default=None,
                        help="simulate every corner with this corner's models")
    parser.add_argument("--netlist", default=NETLIST,
                        help="cell netlist to include instead of the kit's")
    arguments = parser.parse_args()

    NETLIST = os.path.abspath(arguments.netlist)
    if not os.path.exists(NETLIST):
        raise CheckError("no netlist at %s" % NETLIST)

    corners = [name.strip() for name in arguments.corners.split(",")
               if name.strip()]
    for name in corners + ([arguments.models_of] if arguments.models_of else []):
        harness.corner_of(name)
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()

    # read the Liberty figures first
    jobs = []
    for corner in corners:
        print("reading Liberty for %s" % corner, flush=True)
        checks = figures(corner)
        workdir = os.path.join(arguments.out, corner)
        context = (corner, arguments.models_of, workdir)
        setups = [check for check in checks if "setup_load" in check]
        for check in setups:
            jobs.append(guarded(setup_job, context, [check], check))
        for cell in ("inv_1", "nand2_1", "dfxtp_1"):
            delays = [check for check in checks if check["cell"] == cell
                      and "setup_load" not in check]
            jobs.append(guarded(delay_job, context, delays, cell, delays))

    # simulate
    print("running %d jobs on %d threads" % (len(jobs), arguments.threads),
          flush=True)
    rows = [row for rows in harness.run_many(jobs, arguments.threads)
            for row in rows]

    # summarize
    summary = os.path.join(arguments.out, "summary.csv")
    with open(summary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    failed = [row for row in rows if row["result"] != "pass"]
    print("%d figures, %d outside tolerance or not measured, %.0f s, %s"
          % (len(rows), len(failed), time.time() - started, summary),
          flush=True)
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
