#!/usr/bin/env python3
# Harness check on standard cells

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from memchar import harness  # noqa: E402

LIBRARY = os.path.join(harness.PDK_ROOT, "sky130A", "libs.ref",
                       "sky130_fd_sc_hd")
MAGICRC = os.path.join(harness.PDK_ROOT, "sky130A", "libs.tech", "magic",
                       "sky130A.magicrc")
EXTRACT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "extract_cells.tcl")
DEFAULT_OUT = "build/memchar/cells"
CELLS = ("inv_1", "nand2_1", "dfxtp_1")

SLEW_LOW = harness.SLEW_LOW
SLEW_HIGH = harness.SLEW_HIGH
DELAY_LEVEL = 0.5

DELAY_TOLERANCE = (0.05, 2e-12)
CHAIN_TOLERANCE = (0.05, 0.0)
SETUP_TOLERANCE = (0.10, 10e-12)

# Table points as (slew index, load index) into the 7 by 7 delay tables,
# and (clock slew, data slew) into the 3 by 3 constraint tables.
DELAY_POINTS = [(1, 2), (3, 3), (4, 4)]
SETUP_POINTS = [(0, 0), (0, 1), (1, 1)]
SETUP_LOAD_INDEX = 2

SETUP_COPIES = 11
SETUP_RESOLUTION = 5e-12
MAX_STEP = 5e-12

CHAIN_STAGES = 9
CHAIN_FANOUT = 4
CHAIN_SLEW_INDEX = 2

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


def pin_capacitance(cell, pin):
    pins = cell.find("pin", pin)
    if not pins:
        raise CheckError("%s: no pin %s" % (cell.arguments[0], pin))
    attributes = pins[0].attributes
    return (1e-12 * float(attributes["rise_capacitance"]),
            1e-12 * float(attributes["fall_capacitance"]))


def degrade(cell, pin, related, timing_type):
    for timing in cell.find("pin", pin)[0].find("timing"):
        if (timing.attributes.get("related_pin") == related
                and timing.attributes.get("timing_type") == timing_type):
            if "violation_delay_degrade_pct" in timing.attributes:
                return 0.01 * float(timing.attributes["violation_delay_degrade_pct"])
    raise CheckError("%s: no violation_delay_degrade_pct on %s %s"
                     % (cell.arguments[0], pin, timing_type))


# Cell netlists

class Setting:
    def __init__(self, corner, models_of, temperature, model_library,
                 netlists, ports, workdir):
        self.corner = corner
        self.conditions = dict(harness.corner_of(corner))
        if temperature is not None:
            self.conditions["temp"] = float(temperature)
        self.models_of = models_of
        self.model_library = model_library
        self.netlists = netlists
        self.ports = ports
        self.workdir = workdir
        self.supply = harness.vdd(self.conditions)

    def models(self):
        return harness.corner_of(self.models_of or self.corner)["models"]


def extract(out):
    folder = os.path.abspath(os.path.join(out, "extracted"))
    os.makedirs(folder, exist_ok=True)
    paths = [os.path.join(folder, "%s.spice" % cell) for cell in CELLS]
    for path in paths:
        if os.path.exists(path):
            os.remove(path)
    print("extracting %s from the kit's layouts into %s"
          % (", ".join(CELLS), folder), flush=True)
    environment = dict(os.environ, OUT=folder, CELLS=" ".join(CELLS),
                       PDK_ROOT=harness.PDK_ROOT)
    log_path = os.path.join(folder, "magic.log")
    with open(log_path, "w") as log:
        status = subprocess.call(
            ["magic", "-dnull", "-noconsole", "-rcfile", MAGICRC,
             EXTRACT_SCRIPT], cwd=folder, env=environment, stdout=log,
            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=300)
    for path in paths:
        if status != 0 or not os.path.exists(path):
            raise CheckError("extraction failed (status %d, see %s)"
                             % (status, log_path))
        with open(path) as handle:
            text = handle.read()
        devices = len(re.findall(r"^X\S*\s.*\bsky130_fd_pr__", text, re.M))
        capacitors = len(re.findall(r"^C", text, re.M))
        if not devices or not capacitors:
            raise CheckError("%s holds %d devices and %d capacitors"
                             % (path, devices, capacitors))
        print("  %-8s %3d devices %4d capacitors" % (
            os.path.basename(path)[:-6], devices, capacitors), flush=True)
    return paths


def read_ports(netlists):
    ports = {}
    for path in netlists:
        with open(path) as handle:
            text = re.sub(r"\n\+", " ", handle.read())
        for match in re.finditer(r"^\s*\.subckt\s+sky130_fd_sc_hd__(\S+)\s+(.*)$",
                                 text, re.M | re.I):
            if match.group(1) in CELLS:
                ports[match.group(1)] = [name.lower() for name in
                                         match.group(2).split() if "=" not in name]
    missing = [cell for cell in CELLS if cell not in ports]
    if missing:
        raise CheckError("no subcircuit for %s in %s"
                         % (", ".join(missing), ", ".join(netlists)))
    return ports


def pin_wiring(netlists, cell, pin):
    # Sum every capacitor on the pin's net inside the cell, to ground or to another net alike.
    total = 0.0
    scale = {"f": 1e-15, "a": 1e-18, "p": 1e-12}
    inside = False
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0].lower()
                if keyword == ".subckt":
                    inside = fields[1] == "sky130_fd_sc_hd__" + cell
                elif keyword == ".ends":
                    inside = False
                elif inside and keyword.startswith("c") and len(fields) >= 4:
                    if pin.lower() in (fields[1].lower(), fields[2].lower()):
                        value = fields[3].lower()
                        total += float(value[:-1]) * scale[value[-1]] \
                            if value[-1] in scale else float(value)
    return total


def header(context, title):
    text = harness.deck_header(title, context.conditions,
                               models=context.models_of)
    if context.model_library != harness.MODELS:
        text = text.replace(".lib %s " % harness.MODELS,
                            ".lib %s " % context.model_library)
    text += "".join(".include %s\n" % path for path in context.netlists)
    return text + "vdd vpwr 0 %s\nvss vgnd 0 0\n" % harness.eng(context.supply)


def instance(context, name, cell, **pins):
    supplies = {"vgnd": "vgnd", "vnb": "vgnd", "vpwr": "vpwr", "vpb": "vpwr"}
    nodes = []
    for port in context.ports[cell]:
        if port in pins:
            nodes.append(pins[port])
        elif port in supplies:
            nodes.append(supplies[port])
        else:
            raise CheckError("%s: pin %s of %s left open" % (name, port, cell))
    return "x%s %s sky130_fd_sc_hd__%s\n" % (name, " ".join(nodes), cell)


# Stimulus and measurement

def ramp_length(slew):
    return slew / (SLEW_HIGH - SLEW_LOW)


def edge_times(t, v, supply, direction, after):
    low, middle, high = (supply * SLEW_LOW, supply * DELAY_LEVEL,
                         supply * SLEW_HIGH)
    first, last = (low, high) if direction == "rise" else (high, low)
    start = harness.cross(t, v, first, direction, after)
    if start is None:
        raise CheckError("no %s edge after %g ns" % (direction, after * 1e9))
    middle_time = harness.cross(t, v, middle, direction, start)
    end = harness.cross(t, v, last, direction, start)
    if middle_time is None or end is None:
        raise CheckError("no %s edge after %g ns" % (direction, after * 1e9))
    return middle_time, end - start


def combinational(context, cell, points):
    supply = context.supply
    first, second = 1e-9, 5e-9
    deck = header(context, "%s delay at %s" % (cell, context.corner))
    nodes = []
    for number, (slew, load) in enumerate(points):
        wave = ([(0, 0)] + harness.ramp(first, slew, 0, supply)
                + harness.ramp(second, slew, supply, 0))
        deck += "va%d a%d 0 %s\n" % (number, number, harness.pwl(wave))
        pins = {"a": "a%d" % number, "y": "y%d" % number}
        if cell == "nand2_1":
            pins["b"] = "vpwr"
        deck += instance(context, str(number), cell, **pins)
        deck += "cl%d y%d 0 %s\n" % (number, number, harness.eng(load))
        nodes += ["a%d" % number, "y%d" % number]
    waves = harness.run(deck, context.workdir, cell, nodes, 9e-9, MAX_STEP,
                        max_step=MAX_STEP)

    results = []
    for number, (slew, _) in enumerate(points):
        t, a = waves["a%d" % number]
        _, y = waves["y%d" % number]
        input_rise = harness.cross(t, a, supply * DELAY_LEVEL, "rise")
        input_fall = harness.cross(t, a, supply * DELAY_LEVEL, "fall",
                                   0.5 * (first + second))
        fall, fall_transition = edge_times(
            t, y, supply, "fall", first - ramp_length(slew))
        rise, rise_transition = edge_times(
            t, y, supply, "rise", second - ramp_length(slew))
        results.append({"cell_fall": fall - input_rise,
                        "cell_rise": rise - input_fall,
                        "fall_transition": fall_transition,
                        "rise_transition": rise_transition})
    return results


def clock_to_q(context, points):
    supply = context.supply
    edges = (1e-9, 5e-9, 9e-9)
    deck = header(context, "dfxtp_1 clock to Q at %s" % context.corner)
    nodes = []
    for number, (slew, load) in enumerate(points):
        clock = [(0, 0)]
        for edge in edges:
            clock += harness.ramp(edge, slew, 0, supply)
            clock += harness.ramp(edge + 2e-9, slew, supply, 0)
        data = ([(0, 0)] + harness.ramp(3.5e-9, 20e-12, 0, supply)
                + harness.ramp(7.5e-9, 20e-12, supply, 0))
        deck += "vc%d c%d 0 %s\n" % (number, number, harness.pwl(clock))
        deck += "vd%d d%d 0 %s\n" % (number, number, harness.pwl(data))
        deck += instance(context, str(number), "dfxtp_1", clk="c%d" % number,
                         d="d%d" % number, q="q%d" % number)
        deck += "cl%d q%d 0 %s\n" % (number, number, harness.eng(load))
        nodes += ["c%d" % number, "q%d" % number]
    waves = harness.run(deck, context.workdir, "dfxtp_1_clock_to_q", nodes,
                        12e-9, MAX_STEP, max_step=MAX_STEP)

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

def setup(context, clock_slew, data_slew, load, direction, pushout, tag):
    supply = context.supply
    old, new = (0.0, supply) if direction == "rise" else (supply, 0.0)
    rounds = []

    # place the edges from the full ramp lengths
    clock_ramp = ramp_length(clock_slew)
    data_ramp = ramp_length(data_slew)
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
        deck = header(context, "dfxtp_1 setup %s at %s" % (tag, context.corner))
        clock = ([(0, 0)] + harness.ramp(first_rise, clock_slew, 0, supply)
                 + harness.ramp(first_fall, clock_slew, supply, 0)
                 + harness.ramp(edge_time, clock_slew, 0, supply))
        deck += "vc c 0 %s\n" % harness.pwl(clock)
        nodes = ["c"]
        for number, offset in enumerate(offsets):
            data = [(0, old)] + harness.ramp(edge_time + offset, data_slew,
                                             old, new)
            deck += "vd%d d%d 0 %s\n" % (number, number, harness.pwl(data))
            deck += instance(context, str(number), "dfxtp_1", clk="c",
                             d="d%d" % number, q="q%d" % number)
            deck += "cl%d q%d 0 %s\n" % (number, number, harness.eng(load))
            nodes.append("q%d" % number)
        waves = harness.run(deck, context.workdir, name, nodes, stop, MAX_STEP,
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
                            and delay <= (1 + pushout) * reference)
        return verdicts

    offset = harness.bisect(trial, early, late, SETUP_RESOLUTION,
                            points=SETUP_COPIES)
    return -offset, len(rounds)


# Fanout-of-four chain

def chain(context, slew, load_capacitance):
    supply = context.supply
    first, second = 1e-9, 4e-9
    deck = header(context, "inv_1 chain at %s" % context.corner)
    wave = ([(0, 0)] + harness.ramp(first, slew, 0, supply)
            + harness.ramp(second, slew, supply, 0))
    deck += "vin in 0 %s\n" % harness.pwl(wave)

    # drive the first stage through one more inv_1 with its own fanout
    deck += instance(context, "drive", "inv_1", a="in", y="n0")
    for stage in range(CHAIN_STAGES + 1):
        side = CHAIN_FANOUT if stage == CHAIN_STAGES else CHAIN_FANOUT - 1
        if stage > 0:
            deck += instance(context, "s%d" % stage, "inv_1",
                             a="n%d" % (stage - 1), y="n%d" % stage)
        for number in range(side):
            deck += instance(context, "l%d_%d" % (stage, number), "inv_1",
                             a="n%d" % stage, y="o%d_%d" % (stage, number))

    # measure the input pin on a lone copy with the stage load
    deck += "vpin p 0 %s\n" % harness.pwl(wave)
    deck += instance(context, "pin", "inv_1", a="p", y="py")
    deck += "cpin py 0 %s\n" % harness.eng(load_capacitance)

    nodes = ["n%d" % stage for stage in range(CHAIN_STAGES + 1)]
    waves = harness.run(deck, context.workdir, "inv_1_chain",
                        nodes + ["i(vpin)"], 7e-9, MAX_STEP, max_step=MAX_STEP)

    t, current = waves["i(vpin)"]
    middle = 0.5 * (first + second)
    pin = {"rise": abs(harness.charge(t, current, 0.5e-9, middle)) / supply,
           "fall": abs(harness.charge(t, current, middle, t[-1])) / supply}

    edges = []
    for start, chain_input in ((first, "fall"), (second, "rise")):
        after = start - ramp_length(slew)
        direction = chain_input
        stages = []
        for stage in range(1, CHAIN_STAGES + 1):
            t, before = waves["n%d" % (stage - 1)]
            _, after_stage = waves["n%d" % stage]
            input_time, input_slew = edge_times(t, before, supply, direction,
                                                after)
            output = "rise" if direction == "fall" else "fall"
            output_time, _ = edge_times(t, after_stage, supply, output, after)
            stages.append({"output": output, "slew": input_slew,
                           "delay": output_time - input_time})
            direction = output
        edges.append(("rise" if chain_input == "fall" else "fall", stages))
    return edges, pin


# Check plan

def figures(corner):
    lib = os.path.join(LIBRARY, "lib", "sky130_fd_sc_hd__%s.lib" % corner)
    if not os.path.exists(lib):
        raise CheckError("no Liberty for %s at %s" % (corner, lib))
    checks = []
    delay_arcs = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
    library = {}

    for cell, pin, related, kind in (("inv_1", "Y", "A", "combinational"),
                                     ("nand2_1", "Y", "A", "combinational"),
                                     ("dfxtp_1", "Q", "CLK", "rising_edge")):
        group = read_cell(lib, "sky130_fd_sc_hd__" + cell)
        tables = {arc: table(group, pin, related, kind, arc)
                  for arc in delay_arcs}
        library[cell] = (group, tables)
        index_1, index_2, _ = tables["cell_rise"]
        points = [(float(index_1[i]), float(index_2[j]))
                  for i, j in DELAY_POINTS]
        for arc in delay_arcs:
            for number, (slew, load) in enumerate(points):
                checks.append({
                    "cell": cell, "arc": "%s>%s %s" % (related, pin, arc),
                    "kind": "transition" if "transition" in arc else "delay",
                    "key": (cell, arc, number), "slew": slew, "load": load,
                    "liberty": 1e-9 * bilinear(*tables[arc], slew, load),
                    "tolerance": DELAY_TOLERANCE})
        if cell == "dfxtp_1":
            setup_load = float(tables["cell_rise"][1][SETUP_LOAD_INDEX])
            pushout = degrade(group, "D", "CLK", "setup_rising")
            for arc, direction in (("rise_constraint", "rise"),
                                   ("fall_constraint", "fall")):
                clock_index, data_index, values = table(
                    group, "D", "CLK", "setup_rising", arc)
                for i, j in SETUP_POINTS:
                    clock_slew = float(clock_index[i])
                    data_slew = float(data_index[j])
                    checks.append({
                        "cell": cell, "arc": "D>CLK setup_%s" % direction,
                        "kind": "setup", "direction": direction,
                        "slew": clock_slew, "load": data_slew,
                        "setup_load": setup_load, "pushout": pushout,
                        "liberty": 1e-9 * bilinear(clock_index, data_index,
                                                   values, clock_slew,
                                                   data_slew),
                        "tolerance": SETUP_TOLERANCE})
    return checks, library


def verdict(check, measured):
    relative, absolute = check["tolerance"]
    limit = max(relative * abs(check["liberty"]), absolute)
    error = measured - check["liberty"]
    return error, limit, abs(error) <= limit


def report(context, check, measured, message=None):
    if check["kind"] == "setup":
        point = "clk %.4f data %.4f ns" % (check["slew"], check["load"])
    elif check["kind"] == "chain":
        point = "input slew %.4f ns" % check["slew"]
    else:
        point = "slew %.4f ns load %.5f pF" % (check["slew"], check["load"])
    row = {"corner": context.corner, "models": context.models(),
           "temperature": "%g" % context.conditions["temp"],
           "cell": check["cell"], "arc": check["arc"], "kind": check["kind"],
           "point": point, "liberty_ps": "%.1f" % (check["liberty"] * 1e12)}
    if measured is None:
        row.update(measured_ps="", error_ps="", error_pct="", limit_ps="",
                   result="ERROR", note=message or "")
    else:
        error, limit, good = verdict(check, measured)
        percent = (100.0 * error / abs(check["liberty"])
                   if check["liberty"] else float("nan"))
        row.update(measured_ps="%.1f" % (measured * 1e12),
                   error_ps="%+.1f" % (error * 1e12),
                   error_pct="%+.1f" % percent,
                   limit_ps="%.1f" % (limit * 1e12),
                   result="pass" if good else "FAIL", note=message or "")
    print("%-13s %-8s %-24s %-31s liberty %7s  measured %7s  error %7s ps"
          " %6s%%  limit %5s  %s %s"
          % (context.corner, row["cell"], row["arc"], row["point"],
             row["liberty_ps"], row["measured_ps"], row["error_ps"],
             row["error_pct"], row["limit_ps"], row["result"], row["note"]),
          flush=True)
    return row


# Jobs

def delay_job(context, cell, checks):
    points = sorted({check["key"][2]: (check["slew"], check["load"])
                     for check in checks}.items())
    points = [(1e-9 * slew, 1e-12 * load) for _, (slew, load) in points]
    if cell == "dfxtp_1":
        results = clock_to_q(context, points)
    else:
        results = combinational(context, cell, points)
    return [report(context, check, results[check["key"][2]][check["key"][1]])
            for check in checks]


def setup_job(context, check):
    tag = "%s_c%g_d%g" % (check["direction"], check["slew"], check["load"])
    measured, rounds = setup(context, 1e-9 * check["slew"],
                             1e-9 * check["load"], 1e-12 * check["setup_load"],
                             check["direction"], check["pushout"], tag)
    return [report(context, check, measured, "(%d runs)" % rounds)]


def chain_checks(library):
    _, tables = library["inv_1"]
    slew = float(tables["cell_rise"][0][CHAIN_SLEW_INDEX])
    return [{"cell": "chain", "arc": "9 x inv_1 FO4 output %s" % edge,
             "kind": "chain", "edge": edge, "slew": slew, "load": 0.0,
             "liberty": None, "tolerance": CHAIN_TOLERANCE}
            for edge in ("rise", "fall")]


def chain_job(context, library, checks):
    group, tables = library["inv_1"]
    rise_pin, fall_pin = pin_capacitance(group, "A")
    wiring = pin_wiring(context.netlists, "inv_1", "A")
    load = {"rise": CHAIN_FANOUT * (rise_pin + wiring),
            "fall": CHAIN_FANOUT * (fall_pin + wiring)}
    slew = 1e-9 * checks[0]["slew"]
    edges, pin = chain(context, slew, 0.5 * (load["rise"] + load["fall"]))
    print("%-13s inv_1    A pin capacitance measured rise %.3f fall %.3f fF,"
          " Liberty rise %.3f fall %.3f fF, extracted wiring %.3f fF,"
          " stage load rise %.2f fall %.2f fF"
          % (context.corner, 1e15 * pin["rise"], 1e15 * pin["fall"],
             1e15 * rise_pin, 1e15 * fall_pin, 1e15 * wiring,
             1e15 * load["rise"], 1e15 * load["fall"]), flush=True)

    rows = []
    for check, (edge, stages) in zip(checks, edges):
        measured = 0.0
        expected = 0.0
        detail = []
        for stage in stages:
            arc = "cell_rise" if stage["output"] == "rise" else "cell_fall"
            index_1, index_2, values = tables[arc]
            liberty = 1e-9 * bilinear(index_1, index_2, values,
                                      1e9 * stage["slew"],
                                      1e12 * load[stage["output"]])
            measured += stage["delay"]
            expected += liberty
            detail.append("%.1f/%.1f" % (1e12 * stage["delay"], 1e12 * liberty))
        print("%-13s chain    output %s, input slews %s ps,"
              " delays measured/Liberty %s ps"
              % (context.corner, edge,
                 " ".join("%.0f" % (1e12 * stage["slew"]) for stage in stages),
                 " ".join(detail)), flush=True)
        check = dict(check, liberty=expected)
        rows.append(report(context, check, measured))
    return rows


def guarded(function, context, checks, *arguments):
    def call():
        try:
            return function(context, *arguments)
        except Exception as problem:
            message = "%s: %s" % (type(problem).__name__, problem)
            traceback.print_exc()
            return [report(context, dict(check, liberty=check["liberty"] or 0.0),
                           None, message) for check in checks]
    return call


# Error summary

def extremes(rows, kind):
    chosen = [row for row in rows if row["kind"] in kind and row["measured_ps"]]
    if not chosen:
        return None
    if kind == ("setup",):
        values = [(float(row["error_ps"]), row) for row in chosen]
        unit = "error_ps"
    else:
        values = [(float(row["error_pct"]), row) for row in chosen]
        unit = "error_pct"
    summary = {}
    for side, pick in (("optimistic", min), ("pessimistic", max)):
        value, row = pick(values, key=lambda item: item[0])
        signed = value < 0 if side == "optimistic" else value > 0
        summary[side] = {
            unit: value if signed else 0.0,
            "figure": ("%s %s %s" % (row["cell"], row["arc"], row["point"])
                       if signed else "none on this side")}
    return summary


def derates(delay):
    optimistic = -delay["optimistic"]["error_pct"] / 100.0
    pessimistic = delay["pessimistic"]["error_pct"] / 100.0
    return 1.05 * (1 + optimistic), 0.95 * (1 - pessimistic)


def errors_summary(rows, corners, arguments):
    result = {"conditions": {
        "corners": corners, "models_of": arguments.models_of,
        "temperature": arguments.temperature,
        "model_library": arguments.model_library,
        "netlist": arguments.netlist or "Magic extraction of the kit's layouts"},
        "corners": {}}
    worst = None
    print("\nsigned errors (measured minus Liberty; negative is optimistic)",
          flush=True)
    for corner in corners:
        own = [row for row in rows if row["corner"] == corner]
        entry = {"misses": sum(row["result"] != "pass" for row in own),
                 "delay": extremes(own, ("delay", "chain")),
                 "transition": extremes(own, ("transition",)),
                 "setup": extremes(own, ("setup",))}
        if entry["delay"]:
            late, early = derates(entry["delay"])
            entry["late_derate"] = round(late, 4)
            entry["early_derate"] = round(early, 4)
            delay = entry["delay"]
            worst = worst or {}
            for side, pick in (("optimistic", min), ("pessimistic", max)):
                candidate = dict(delay[side], corner=corner)
                if side not in worst:
                    worst[side] = candidate
                worst[side] = pick(worst[side], candidate,
                                   key=lambda item: item["error_pct"])
        result["corners"][corner] = entry
        print("%-13s %d misses" % (corner, entry["misses"]), flush=True)
        for name, unit in (("delay", "%"), ("transition", "%"),
                           ("setup", " ps")):
            if not entry[name]:
                print("  %-10s not measured" % name, flush=True)
                continue
            for side in ("optimistic", "pessimistic"):
                item = entry[name][side]
                value = item.get("error_pct", item.get("error_ps"))
                print("  %-10s %-11s %+7.1f%-3s %s"
                      % (name, side, value, unit, item["figure"]), flush=True)
        if "late_derate" in entry:
            print("  derate     late %.4f  early %.4f"
                  % (entry["late_derate"], entry["early_derate"]), flush=True)
    if worst:
        late, early = derates(worst)
        result["derate"] = {"late": round(late, 4), "early": round(early, 4),
                            "optimistic": worst["optimistic"],
                            "pessimistic": worst["pessimistic"]}
        print("all corners   late derate %.4f  early derate %.4f"
              % (late, early), flush=True)
    return result


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--corners", default=",".join(harness.CORNERS))
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models-of", default=None,
                        help="simulate every corner with this corner's models")
    parser.add_argument("--temperature", type=float, default=None,
                        help="simulate every corner at this temperature (C)")
    parser.add_argument("--model-library", default=harness.MODELS,
                        help="model library to read instead of the combined one")
    parser.add_argument("--netlist", default=None,
                        help="cell netlist to include instead of the extraction")
    parser.add_argument("--skip", default="",
                        help="comma-separated kinds to leave out "
                             "(delay, transition, setup, chain)")
    arguments = parser.parse_args()

    corners = [name.strip() for name in arguments.corners.split(",")
               if name.strip()]
    for name in corners + ([arguments.models_of] if arguments.models_of else []):
        harness.corner_of(name)
    skipped = {kind.strip() for kind in arguments.skip.split(",") if kind.strip()}
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()

    # extract the cells
    if arguments.netlist:
        netlists = [os.path.abspath(arguments.netlist)]
        if not os.path.exists(netlists[0]):
            raise CheckError("no netlist at %s" % netlists[0])
    else:
        netlists = extract(arguments.out)
    ports = read_ports(netlists)
    print("models %s, %s" % (arguments.model_library,
                             "netlist " + netlists[0] if arguments.netlist
                             else "extracted cells"), flush=True)

    # read the Liberty figures
    jobs = []
    for corner in corners:
        print("reading Liberty for %s" % corner, flush=True)
        checks, library = figures(corner)
        context = Setting(corner, arguments.models_of, arguments.temperature,
                          arguments.model_library, netlists, ports,
                          os.path.join(arguments.out, corner))
        if "setup" not in skipped:
            for check in checks:
                if check["kind"] == "setup":
                    jobs.append(guarded(setup_job, context, [check], check))
        if "chain" not in skipped:
            checks_of_chain = chain_checks(library)
            jobs.append(guarded(chain_job, context, checks_of_chain, library,
                                checks_of_chain))
        for cell in CELLS:
            delays = [check for check in checks if check["cell"] == cell
                      and check["kind"] != "setup"
                      and check["kind"] not in skipped]
            if delays:
                jobs.append(guarded(delay_job, context, delays, cell, delays))

    # simulate
    print("running %d jobs on %d threads" % (len(jobs), arguments.threads),
          flush=True)
    rows = [row for rows in harness.run_many(jobs, arguments.threads)
            for row in rows]
    if not rows:
        print("nothing was measured", flush=True)
        return 1

    # summarize
    summary = os.path.join(arguments.out, "summary.csv")
    with open(summary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    errors = errors_summary(rows, corners, arguments)
    errors_path = os.path.join(arguments.out, "errors.json")
    with open(errors_path, "w") as handle:
        json.dump(errors, handle, indent=2)
        handle.write("\n")
    failed = [row for row in rows if row["result"] != "pass"]
    print("%d figures, %d outside tolerance or not measured, %.0f s, %s, %s"
          % (len(rows), len(failed), time.time() - started, summary,
             errors_path), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
