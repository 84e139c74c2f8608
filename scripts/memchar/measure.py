#!/usr/bin/env python3
# SRAM macro read measurement

import argparse
import hashlib
import json
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import circuit  # noqa: E402
import harness  # noqa: E402

NS = 1e-9
PF = 1e-12

CLOCK_SLEWS = [0.03, 0.4]
LOADS = [0.002, 0.01, 0.03, 0.06, 0.12]
DATA_SLEW = 0.1
MARGIN = 0.1
QUIET = 2.0
FIRST_EDGE = 1.5
EXTRA_CORNER = "ss_100C_1v60"
EXTRA_SLEW = 0.4

# Cycle time of the testbench. The replica bit line precharges and then
# discharges through one replica cell, so the sense enable comes about 5 ns
# after the falling edge at tt; at a 10 ns cycle it comes only with the next
# rising edge and the read is lost.
PERIOD = {"ss_100C_1v60": 40.0, "tt_025C_1v80": 20.0, "ff_n40C_1v95": 14.0}

TSTEP = 10e-12
MAX_STEP = 100e-12
TIMEOUT = 6 * 3600

ALL_ONES = 0xFFFFFFFF
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(REPOSITORY, "build", "memchar", "measure", "work")
TABLES = os.path.join(REPOSITORY, "views", "tables")


def say(text):
    print(text, flush=True)


def node(pin):
    return pin.replace("[", "_").replace("]", "")


def bit_of(word, b):
    return (word >> b) & 1


# macro and its words

class Macro:
    def __init__(self, macro, corner, work=WORK):
        self.name = macro
        self.corner = corner
        self.spec = circuit.MACROS[macro]
        self.supply = harness.vdd(corner)
        self.period = PERIOD[corner]
        self.work = work
        self.words = self.spec["words"]
        self.per_row = self.spec["words_per_row"]
        self.address_bits = self.spec["address_bits"]
        self.bits = self.spec["word_size"]
        self.mask_bits = self.bits // self.spec["write_size"]
        self.rows = self.spec["rows"]
        self.ports = [0, 1] if self.words == 512 else [0]
        # The tables always use the extracted wiring; the circuit builder runs the
        # extraction when its result is missing.
        self.wired = True

    def far(self, port):
        # Port 0 has its word-line drivers at column 0 and its sense
        # amplifiers at row 0, so its far word is the last row and mux
        # position. Port 1 is drawn the other way round.
        if port == 0:
            far = self.words - 1
            return {"far": far, "row": far - self.per_row, "column": far - self.per_row + 1}
        return {"far": 0, "row": self.per_row, "column": self.per_row - 1}

    def corners_of_array(self):
        top = self.words - 1
        return [0, self.per_row - 1, top - self.per_row + 1, top]

    def netlist(self, addresses):
        folder = os.path.join(self.work, "circuit")
        os.makedirs(folder, exist_ok=True)
        words = "_".join(str(a) for a in sorted(addresses))
        path = os.path.join(folder, "%s.%s.reduced.%s.%s.sp"
                            % (self.name, self.corner, "wired" if self.wired else "bare", words))
        if os.path.exists(path):
            return path
        return circuit.build(self.name, self.corner, sorted(addresses), reduced=True,
                             out=folder, wiring=self.wired)

    def column(self, address, b):
        return circuit.location(self.name, address, b)[1]

    def row(self, address):
        return circuit.location(self.name, address, 0)[0]

    def bit_line_ends(self, port, address):
        # Far end of the ladder of each bit line of the word, away from the
        # precharge and sense amplifiers.
        end = self.rows - 1 if port == 0 else 0
        nodes = []
        for b in range(self.bits):
            column = self.column(address, b)
            for line in ("bl", "br"):
                nodes.append("xmacro.xbank0.xbitcell_array.xbitcell_array.%s_%d_%d_r%d"
                             % (line, port, column, end))
        return nodes


# cycle program

class Program:
    def __init__(self, macro, clock_slew, ports, words):
        self.macro = macro
        self.clock_slew = clock_slew
        self.ports = list(ports)
        self.words = dict(words)
        self.cycles = []
        self.held = {}
        for port in (0, 1):
            self.held[port] = {"addr": 0, "din": 0, "wmask": (1 << macro.mask_bits) - 1}
        self.loads = {}
        self.tail = QUIET

    def add(self, **ports):
        # Each keyword is a port (p0, p1) given (operation, address, data, mask);
        # pins not named keep their last value.
        cycle = {}
        for port in (0, 1):
            given = ports.get("p%d" % port, ("idle",))
            operation = given[0]
            held = self.held[port]
            if len(given) > 1 and given[1] is not None:
                held["addr"] = given[1]
            if len(given) > 2 and given[2] is not None:
                held["din"] = given[2]
            if len(given) > 3 and given[3] is not None:
                held["wmask"] = given[3]
            values = dict(held)
            values["csb"] = 0 if operation in ("read", "write") else 1
            values["web"] = 0 if operation == "write" else 1
            cycle[port] = {"op": operation, "values": values}
        self.cycles.append(cycle)
        return len(self.cycles) - 1

    def edges(self):
        half = self.macro.period / 2
        rising = [FIRST_EDGE + k * self.macro.period for k in range(len(self.cycles) + 1)]
        falling = [t + half for t in rising]
        return rising, falling

    def stop(self):
        rising, falling = self.edges()
        return falling[len(self.cycles) - 1] + self.tail

    def pins(self, port, group):
        widths = {"addr": self.macro.address_bits, "din": self.macro.bits,
                  "wmask": self.macro.mask_bits}
        if group in widths:
            return ["%s%d_%d" % (group, port, b) for b in range(widths[group])]
        return ["%s%d" % (group, port)]

    def groups(self, port):
        return ("addr", "din", "wmask", "csb", "web") if port == 0 else ("addr", "csb")

    def changes(self, port, group):
        # Inputs move in the middle of the low phase before the edge that
        # takes them, away from the read and from the setup window.
        rising, falling = self.edges()
        result = []
        for k in range(1, len(self.cycles)):
            before = self.cycles[k - 1][port]["values"][group]
            after = self.cycles[k][port]["values"][group]
            if before != after:
                result.append((k, (falling[k - 1] + rising[k]) / 2, before, after))
        return result

    def sources(self):
        v = self.macro.supply
        rising, falling = self.edges()
        lines = []
        for port in (0, 1):
            if port not in self.ports:
                lines.append("vclk%d clk%d 0 0" % (port, port))
                lines.append("vcsb%d csb%d 0 %g" % (port, port, v))
                for pin in self.pins(port, "addr"):
                    lines.append("v%s %s 0 0" % (pin, pin))
                if port == 0:
                    lines.append("vweb0 web0 0 %g" % v)
                    for pin in self.pins(0, "din"):
                        lines.append("v%s %s 0 0" % (pin, pin))
                    for pin in self.pins(0, "wmask"):
                        lines.append("v%s %s 0 %g" % (pin, pin, v))
                continue
            clock = [(0.0, 0.0)]
            for k in range(len(self.cycles)):
                clock += harness.ramp(rising[k] * NS, self.clock_slew * NS, 0, v)
                clock += harness.ramp(falling[k] * NS, self.clock_slew * NS, v, 0)
            lines.append("vclk%d clk%d 0 %s" % (port, port, harness.pwl(clock)))
            for group in self.groups(port):
                pins = self.pins(port, group)
                first = self.cycles[0][port]["values"][group]
                points = [[(0.0, v * bit_of(first, b))] for b in range(len(pins))]
                for k, t50, before, after in self.changes(port, group):
                    for b in range(len(pins)):
                        old, new = bit_of(before, b), bit_of(after, b)
                        if old != new:
                            points[b] += harness.ramp(t50 * NS, DATA_SLEW * NS, v * old, v * new)
                for b, pin in enumerate(pins):
                    lines.append("v%s %s 0 %s" % (pin, pin, harness.pwl(points[b])))
        return lines

    def deck(self, title, netlist, profile="macro"):
        macro = self.macro
        lines = [harness.deck_header(title, macro.corner, profile=profile).rstrip("\n")]
        if profile == "cell":
            lines.append(".options klu")
        lines.append(".include %s" % netlist)
        ports = circuit.ports(macro.name)
        lines.append("xmacro %s %s" % (" ".join("0" if p == "vssd1" else node(p) for p in ports),
                                       macro.name))
        lines.append("vdd vccd1 0 %g" % macro.supply)
        lines += self.sources()
        for (port, b), load in sorted(self.loads.items()):
            lines.append("cload%d_%d dout%d_%d 0 %gp" % (port, b, port, b, load))
        lines += circuit.initial_words(macro.name, self.words, corner=macro.corner)
        lines += deselected(macro)
        return "\n".join(lines) + "\n"

    def input_pins(self, port):
        pins = ["clk%d" % port]
        for group in self.groups(port):
            pins += self.pins(port, group)
        return pins


def deselected(macro):
    # Start both ports deselected and reading. The select and write-enable
    # flops otherwise come out of the operating point in any state, and a port
    # whose clock stays low then holds a word line open on bit lines that are
    # never precharged, which rewrites the cells of that row.
    v = macro.supply
    lines = []
    for port in (0, 1):
        flops = [("r0_c0", "cs", "cs_bar")]
        if port == 0:
            flops.append(("r1_c0", "we", "we_bar"))
        for flop, low, high in flops:
            base = "xmacro.xcontrol%d.xctrl_dffs.xdff_%s" % (port, flop)
            lines.append(".ic v(%s.qint)=%g v(%s.xdff_buf_dff.on)=0 v(xmacro.xcontrol%d.%s)=0 "
                         "v(xmacro.xcontrol%d.%s)=%g" % (base, v, base, port, low, port, high, v))
    return lines


def spread_loads(program, port):
    for b in range(program.macro.bits):
        program.loads[(port, b)] = LOADS[b % len(LOADS)]


def table_program(macro, port, clock_slew):
    words = macro.far(port)
    far, row, column = words["far"], words["row"], words["column"]
    opposite = far ^ (macro.words - 1)
    program = Program(macro, clock_slew, [port], {far: ALL_ONES, row: 0, column: 0})
    key = "p%d" % port
    full = (1 << macro.mask_bits) - 1

    # warm up the bit lines, which start at 0 V
    program.add(**{key: ("read", row)})
    if port == 0:
        program.add(p0=("read", far))
        program.add(p0=("read", column))
        program.add(p0=("write", row, ALL_ONES, full))
        program.add(p0=("read", far))
        program.add(p0=("idle", opposite, 0, 0))
        program.add(p0=("read", row, None, full))
        program.add(p0=("read", column))
        program.add(p0=("idle",))
        program.add(p0=("idle",))
    else:
        program.add(p1=("read", far))
        program.add(p1=("read", column))
        program.add(p1=("idle", opposite))
        program.add(p1=("read", far))
        program.add(p1=("read", row))
        program.add(p1=("idle",))
        program.add(p1=("idle",))
    spread_loads(program, port)
    return program


# waveform measures

def crossing(wave, level, direction, start, end=None):
    times, volts = wave
    t = harness.cross(times, volts, level, direction, after=start * NS)
    if t is None or (end is not None and t > end * NS):
        return None
    return t / NS


def value_at(wave, t):
    times, volts = wave
    return float(numpy.interp(t * NS, times, volts))


def stored_word(program, port, k):
    # Word read in cycle k, following the writes of the earlier cycles.
    words = dict(program.words)
    for j in range(k + 1):
        for p in (0, 1):
            cycle = program.cycles[j][p]
            if cycle["op"] == "write" and j < k:
                words[cycle["values"]["addr"]] = cycle["values"]["din"]
    return words.get(program.cycles[k][port]["values"]["addr"])


def read_events(program, waves, port, first=1):
    # Rise, hold and settle samples of every read on the port after the warm-up.
    macro = program.macro
    v = macro.supply
    rising, falling = program.edges()
    events = []
    for k in range(first, len(program.cycles)):
        cycle = program.cycles[k][port]
        if cycle["op"] != "read":
            continue
        word = stored_word(program, port, k)
        address = cycle["values"]["addr"]
        following = program.cycles[k + 1][port] if k + 1 < len(program.cycles) else None
        next_op = following["op"] if following else None
        if following and next_op in ("read", "write"):
            next_address = following["values"]["addr"]
            same = macro.column(next_address, 0) == macro.column(address, 0)
            case = "%s, %s" % (next_op, "same column" if same else "another column")
        else:
            case = next_op or "end"
        end = rising[k + 1]
        event = {"cycle": k, "address": address, "word": word, "next": case, "bits": {}}
        settle = falling[k]
        for b in range(macro.bits):
            wave = waves["dout%d_%d" % (port, b)]
            one = bit_of(word, b)
            sample = {"one": one, "start": value_at(wave, falling[k]) / v}
            if one:
                t50 = crossing(wave, 0.5 * v, "rise", falling[k], end)
                t90 = crossing(wave, 0.9 * v, "rise", falling[k], end)
                if t50 is None or t90 is None:
                    sample["error"] = "no rise"
                else:
                    slope = harness.transition(wave[0], wave[1], v, "rise",
                                               after=(falling[k] + 1e-3) * NS)
                    sample["delay"] = t50 - falling[k]
                    sample["transition"] = None if slope is None else slope / NS
                    settle = max(settle, t90)
                    if following and next_op in ("read", "write"):
                        t = crossing(wave, 0.9 * v, "fall", t90)
                        if t is not None:
                            slope = harness.transition(wave[0], wave[1], v, "fall",
                                                       after=(t - 1e-3) * NS)
                            sample["hold"] = t - end
                            sample["hold_transition"] = None if slope is None else slope / NS
                    elif following:
                        # A deselected next cycle: the lowest level that the 1 falls
                        # to before the cycle after, and when it crosses 90% if it does,
                        # which bounds the hold arc too.
                        low = falling[k + 1] + macro.period / 2
                        inside = (wave[0] >= end * NS) & (wave[0] <= low * NS)
                        sample["kept"] = float(wave[1][inside].min()) / v
                        t = crossing(wave, 0.9 * v, "fall", t90, low)
                        if t is not None:
                            slope = harness.transition(wave[0], wave[1], v, "fall",
                                                       after=(t - 1e-3) * NS)
                            sample["hold_idle"] = t - end
                            sample["hold_idle_transition"] = None if slope is None else slope / NS
            else:
                inside = (wave[0] >= falling[k] * NS) & (wave[0] <= end * NS)
                sample["peak"] = float(wave[1][inside].max()) / v
                above = numpy.nonzero(wave[1][inside] > 0.1 * v)[0]
                if len(above):
                    settle = max(settle, wave[0][inside][above[-1]] / NS)
                if following and next_op in ("read", "write"):
                    t = crossing(wave, 0.1 * v, "rise", end, falling[k + 1])
                    if t is not None:
                        slope = harness.transition(wave[0], wave[1], v, "rise", after=(t - 1e-3) * NS)
                        sample["hold"] = t - end
                        sample["hold_transition"] = None if slope is None else slope / NS
            event["bits"][b] = sample
        event["settle"] = settle - falling[k]
        events.append(event)
    return events


def internal_times(program, waves, port):
    macro = program.macro
    v = macro.supply
    rising, falling = program.edges()
    result = []
    for k in range(1, len(program.cycles)):
        cycle = program.cycles[k][port]
        if cycle["op"] not in ("read", "write"):
            continue
        entry = {"cycle": k, "op": cycle["op"]}
        enable = crossing(waves["xmacro.wl_en%d" % port], 0.5 * v, "rise", falling[k] - 0.5)
        entry["word_line_enable"] = None if enable is None else enable - falling[k]
        if cycle["op"] == "read":
            sense = crossing(waves["xmacro.s_en%d" % port], 0.5 * v, "rise", falling[k] - 0.5)
            entry["sense_enable"] = None if sense is None else sense - falling[k]
        precharge = crossing(waves["xmacro.p_en_bar%d" % port], 0.5 * v, "fall", rising[k] - 0.5,
                             falling[k])
        entry["precharge_enable"] = None if precharge is None else precharge - rising[k]
        result.append(entry)

    # bit lines restored after an access, at the next selected rising edge
    # The precharge is self-timed and leaves the bit lines at 85 to 95% of the
    # supply, so a line counts as restored when it stays within 5% of the
    # supply of the level that it holds at the falling edge.
    restore = []
    lines = [n for n in waves if n.startswith("xmacro.xbank0.xbitcell_array")
             or n == "xmacro.rbl_bl%d" % port]
    for k in range(1, len(program.cycles) - 1):
        this, following = program.cycles[k][port], program.cycles[k + 1][port]
        if this["op"] not in ("read", "write") or following["op"] not in ("read", "write"):
            continue
        edge, end = rising[k + 1], falling[k + 1]
        worst = 0.0
        levels = []
        for name in lines:
            times, volts = waves[name]
            final = value_at(waves[name], end)
            levels.append(final / v)
            inside = (times >= edge * NS) & (times <= end * NS)
            away = numpy.nonzero(numpy.abs(volts[inside] - final) > 0.05 * v)[0]
            if len(away):
                worst = max(worst, times[inside][away[-1]] / NS - edge)
        released = crossing(waves["xmacro.p_en_bar%d" % port], 0.5 * v, "rise", edge + 0.05, end)
        restore.append({"cycle": k, "op": this["op"], "restored": worst,
                        "released": None if released is None else released - edge,
                        "level": min(levels)})
    return result, restore


def pin_charges(program, waves, port):
    # Charge that each source delivers over each of its full transitions.
    v = program.macro.supply
    rising, falling = program.edges()
    full = 1.0 / (harness.SLEW_HIGH - harness.SLEW_LOW)
    result = {}
    for group in program.groups(port):
        for pin in program.pins(port, group):
            b = int(pin.rsplit("_", 1)[1]) if "_" in pin else 0
            charges = []
            for k, t50, before, after in program.changes(port, group):
                if bit_of(before, b) == bit_of(after, b):
                    continue
                half = 0.5 * DATA_SLEW * full + 0.05
                times, current = waves["i(v%s)" % pin]
                charges.append(abs(harness.charge(times, current, (t50 - half) * NS,
                                                  (t50 + half) * NS)) / v / PF)
            result[pin] = charges
    charges = []
    half = 0.5 * program.clock_slew * full + 0.05
    times, current = waves["i(vclk%d)" % port]
    for k in range(len(program.cycles)):
        for t50 in (rising[k], falling[k]):
            if (t50 + half) * NS > times[-1]:
                continue
            charges.append(abs(harness.charge(times, current, (t50 - half) * NS,
                                              (t50 + half) * NS)) / v / PF)
    result["clk%d" % port] = charges
    return result


def supply_energy(program, waves, port):
    # Supply charge over each cycle, from just before its falling edge to just
    # before the next, less leakage and less the charge that went into the
    # dout loads, times the supply.
    macro = program.macro
    v = macro.supply
    rising, falling = program.edges()
    times, current = waves["i(vdd)"]
    stop = min(program.stop(), times[-1] / NS)
    quiet = (stop - QUIET / 2, stop)
    leak = -harness.charge(times, current, quiet[0] * NS, quiet[1] * NS) / ((quiet[1] - quiet[0]) * NS)
    lead = 0.5 * program.clock_slew / (harness.SLEW_HIGH - harness.SLEW_LOW) + 0.05
    cycles = []
    for k in range(len(program.cycles) - 1):
        start, end = falling[k] - lead, falling[k + 1] - lead
        total = -harness.charge(times, current, start * NS, end * NS)
        load = 0.0
        for (p, b), capacitance in program.loads.items():
            t, y = waves["dout%d_%d" % (p, b)]
            inside = (t >= start * NS) & (t <= end * NS)
            steps = numpy.diff(y[inside])
            load += capacitance * PF * float(steps[steps > 0].sum())
        energy = (total - leak * macro.period * NS - load) * v / PF
        following = program.cycles[k + 1][port]["op"]
        cycles.append({"cycle": k, "op": program.cycles[k][port]["op"], "next": following,
                       "pj": energy, "load_pj": load * v / PF})
    return {"leakage_current": leak, "cycles": cycles}


# runs

def simulate(macro, name, deck, nodes, tstop, threads=1):
    # Reuse the waves of a finished run of the same deck, so that a change in
    # the measurement needs no new simulation.
    folder = os.path.join(macro.work, "runs")
    stamp = os.path.join(folder, name + ".done")
    digest = hashlib.sha256((deck + "\n".join(nodes) + repr(tstop)).encode()).hexdigest()
    if os.path.exists(stamp):
        with open(stamp) as handle:
            recorded = handle.read().split()
        if recorded and recorded[0] == digest:
            vectors = harness.read_raw(os.path.join(folder, name + ".raw"))
            waves = {n: (vectors["time"], vectors[harness.vector_name(n)]) for n in nodes}
            return waves, float(recorded[1])
    started = time.time()
    waves = harness.run(deck, folder, name, nodes, tstop * NS, TSTEP, max_step=MAX_STEP,
                        timeout=TIMEOUT, threads=threads)
    seconds = time.time() - started
    with open(stamp, "w") as handle:
        handle.write("%s %.1f\n" % (digest, seconds))
    return waves, seconds


def saved_nodes(program, port, bit_lines=True):
    macro = program.macro
    nodes = ["dout%d_%d" % (port, b) for b in range(macro.bits)]
    nodes += ["xmacro.%s%d" % (name, port) for name in ("wl_en", "s_en", "p_en_bar")]
    nodes.append("xmacro.rbl_bl%d" % port)
    if bit_lines:
        nodes += macro.bit_line_ends(port, macro.far(port)["far"])
    nodes.append("i(vdd)")
    nodes += ["i(v%s)" % pin for pin in program.input_pins(port)]
    return nodes


def result_path(macro, name):
    folder = os.path.join(macro.work, "results")
    os.makedirs(folder, exist_ok=True)
    return os.path.join(folder, name + ".json")


def run_name(macro_name, corner, port, clock_slew, profile, extra=False):
    name = "%s.%s.p%d.s%g" % (macro_name, corner, port, clock_slew)
    if extra:
        name += ".corners"
    return name if profile == "macro" else "%s.%s" % (name, profile)


def table_run(macro, port, clock_slew, profile="macro"):
    name = run_name(macro.name, macro.corner, port, clock_slew, profile)
    words = macro.far(port)
    netlist = macro.netlist([words["far"], words["row"]])
    program = table_program(macro, port, clock_slew)
    deck = program.deck("read of %s port %d at %s, clock slew %g ns"
                        % (macro.name, port, macro.corner, clock_slew), netlist, profile=profile)
    say("%s: %d cycles, %.1f ns, started" % (name, len(program.cycles), program.stop()))
    waves, seconds = simulate(macro, name, deck, saved_nodes(program, port), program.stop())
    internals, restore = internal_times(program, waves, port)
    result = {
        "name": name, "macro": macro.name, "corner": macro.corner, "port": port,
        "clock_slew": clock_slew, "netlist": netlist, "seconds": seconds,
        "cycles": [{p: c[p]["op"] for p in (0, 1)} for c in program.cycles],
        "loads": {str(b): program.loads[(port, b)] for b in range(macro.bits)},
        "events": read_events(program, waves, port),
        "internal": internals, "restore": restore,
        "pins": pin_charges(program, waves, port),
        "energy": supply_energy(program, waves, port),
    }
    with open(result_path(macro, name), "w") as handle:
        json.dump(result, handle, indent=1)
    say("%s: done in %.0f s" % (name, seconds))
    return result


def extra_program(macro, port, clock_slew):
    # Reads of all four corner words of the array, then the same row shared
    # with the other port in one cycle.
    corners = macro.corners_of_array()
    far = macro.far(port)["far"]
    words = {address: ALL_ONES for address in corners}
    program = Program(macro, clock_slew, macro.ports, words)
    key = "p%d" % port
    other = "p%d" % (1 - port)
    warm = {key: ("read", corners[1] if port == 0 else corners[2])}
    if len(macro.ports) > 1:
        warm[other] = ("read", corners[2] if port == 0 else corners[1])
    program.add(**warm)
    for address in [far] + [a for a in corners if a != far]:
        program.add(**{key: ("read", address)})
    shared = []
    if len(macro.ports) > 1:
        row = [a for a in corners if macro.row(a) == macro.row(far) and a != far][0]
        if port == 0:
            shared.append(program.add(p0=("read", far), p1=("read", far)))
            shared.append(program.add(p0=("read", far), p1=("read", row)))
        else:
            shared.append(program.add(p1=("read", far), p0=("write", row, 0,
                                                             (1 << macro.mask_bits) - 1)))
    program.tail = 0.5 * macro.period
    spread_loads(program, port)
    return program, shared


def extra_run(macro, port, clock_slew, profile="macro"):
    name = run_name(macro.name, macro.corner, port, clock_slew, profile, extra=True)
    netlist = macro.netlist(macro.corners_of_array())
    program, shared = extra_program(macro, port, clock_slew)
    deck = program.deck("read of the four corner words of %s port %d at %s"
                        % (macro.name, port, macro.corner), netlist, profile=profile)
    say("%s: %d cycles, %.1f ns, started" % (name, len(program.cycles), program.stop()))
    nodes = ["dout%d_%d" % (port, b) for b in range(macro.bits)]
    nodes += ["xmacro.%s%d" % (n, port) for n in ("wl_en", "s_en")]
    waves, seconds = simulate(macro, name, deck, nodes, program.stop())
    events = read_events(program, waves, port)
    for event in events:
        event["shared"] = event["cycle"] in shared
        cycle = program.cycles[event["cycle"]]
        event["other"] = cycle[1 - port]["op"], cycle[1 - port]["values"]["addr"]
    result = {"name": name, "macro": macro.name, "corner": macro.corner, "port": port,
              "clock_slew": clock_slew, "netlist": netlist, "seconds": seconds,
              "loads": {str(b): program.loads[(port, b)] for b in range(macro.bits)},
              "events": events}
    with open(result_path(macro, name), "w") as handle:
        json.dump(result, handle, indent=1)
    say("%s: done in %.0f s" % (name, seconds))
    return result


def profile_run(macro, profile, clock_slew):
    # A read of 1s after a warm-up read of 0s, and the next rising edge with a
    # read on another column, at the given tolerances. The sense amplifier
    # keeps the previous read's value, so this is the read with the smallest
    # split at the sense enable.
    port = 0
    words = macro.far(port)
    far, row, column = words["far"], words["row"], words["column"]
    netlist = macro.netlist([far, row])
    program = Program(macro, clock_slew, [port], {far: ALL_ONES, row: 0, column: 0})
    program.add(p0=("read", row))
    program.add(p0=("read", far))
    program.add(p0=("read", column))
    spread_loads(program, port)
    rising, falling = program.edges()
    program.tail = 0.0
    name = "%s.%s.profile_%s" % (macro.name, macro.corner, profile)
    deck = program.deck("profile check of %s, %s tolerances" % (macro.name, profile), netlist,
                        profile=profile)
    say("%s: started" % name)
    nodes = saved_nodes(program, port, bit_lines=False)
    waves, seconds = simulate(macro, name, deck, nodes, program.stop(),
                              threads=4 if profile == "cell" else 1)
    events = read_events(program, waves, port)
    internals, _ = internal_times(program, waves, port)
    result = {"name": name, "profile": profile, "seconds": seconds, "events": events,
              "internal": internals,
              "loads": {str(b): program.loads[(port, b)] for b in range(macro.bits)}}
    with open(result_path(macro, name), "w") as handle:
        json.dump(result, handle, indent=1)
    say("%s: done in %.0f s" % (name, seconds))
    return result


def compare_profiles(macro):
    loaded = {}
    for profile in ("cell", "macro"):
        with open(result_path(macro, "%s.%s.profile_%s" % (macro.name, macro.corner, profile))) as handle:
            loaded[profile] = json.load(handle)
    lines = []
    worst = 0.0
    figures = {}
    for profile, result in loaded.items():
        event = [e for e in result["events"] if e["cycle"] == 1][0]
        internal = [e for e in result["internal"] if e["cycle"] == 1][0]
        entry = {"word-line enable": internal["word_line_enable"],
                 "sense enable": internal["sense_enable"]}
        for key in ("delay", "hold"):
            for load in LOADS:
                values = [s[key] for b, s in event["bits"].items()
                          if result["loads"][b] == load and key in s]
                entry["%s %.3f pF" % (key, load)] = (max if key == "delay" else min)(values) \
                    if values else None
        figures[profile] = entry
    for key, reference in figures["cell"].items():
        value = figures["macro"][key]
        if reference is None or value is None:
            worst = float("inf")
            lines.append("%-18s cell %s, macro %s" % (
                key, "no read" if reference is None else "%.4f ns" % reference,
                "no read" if value is None else "%.4f ns" % value))
            continue
        change = (value - reference) / reference * 100
        worst = max(worst, abs(change))
        lines.append("%-18s cell %.4f ns, macro %.4f ns, %+.2f%%" % (key, reference, value, change))
    seconds = {p: r["seconds"] for p, r in loaded.items()}
    lines.append("largest change %.2f%%, runs %.0f s (cell, 4 threads) and %.0f s (macro)"
                 % (worst, seconds["cell"], seconds["macro"]))
    return lines, worst


# cell leakage

def cell_leakage(macro, netlist):
    # The reduced circuit leaves out most bit cells, and the access-only
    # cells lack their latch, so their leakage is measured on one cell and
    # added by count.
    v = macro.supply
    cell = circuit.kit(macro.name)["sky130_fd_bd_sram__openram_dp_cell"]
    lines = [harness.deck_header("bit cell leakage", macro.corner).rstrip("\n"),
             ".subckt cell %s" % " ".join(cell.ports)] + cell.lines + [".ends cell"]
    nodes = []
    for state in (0, 1):
        lines.append("xcell%d bl0_%d br0_%d bl1_%d br1_%d 0 0 vc%d 0 cell"
                     % (state, state, state, state, state, state))
        lines.append("vcell%d vc%d 0 %g" % (state, state, v))
        for line in ("bl0", "br0", "bl1", "br1"):
            lines.append("v%s_%d %s_%d 0 %g" % (line, state, line, state, v))
            nodes.append("i(v%s_%d)" % (line, state))
        nodes.append("i(vcell%d)" % state)
        lines.append(".ic v(xcell%d.q)=%g v(xcell%d.q_bar)=%g"
                     % (state, v * state, state, v * (1 - state)))
    name = "%s.%s.cell_leakage" % (macro.name, macro.corner)
    waves, seconds = simulate(macro, name, "\n".join(lines) + "\n", nodes, 2.0)
    core = 0.0
    bit_lines = 0.0
    for state in (0, 1):
        core += -waves["i(vcell%d)" % state][1][-1] / 2
        for line in ("bl0", "br0", "bl1", "br1"):
            bit_lines += -waves["i(v%s_%d)" % (line, state)][1][-1] / 2
    with open(netlist) as handle:
        text = handle.read()
    kept = len(set(re.findall(r"\.xbit_r(\d+)_c(\d+)\.", text)))
    access = len(set(re.findall(r"\.xacc_r(\d+)_c(\d+)\.", text)))
    removed = macro.rows * macro.spec["columns"] - kept - access
    return {"core": core, "lines": bit_lines, "kept": kept, "access": access,
            "removed": removed, "extra": removed * (core + bit_lines) + access * core}


# table assembly

def worst_of(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def wrong_reads(results):
    found = []
    for result in results:
        for event in result["events"]:
            bits = [b for b, sample in event["bits"].items()
                    if "error" in sample or sample.get("peak", 0.0) > 0.5]
            if bits:
                found.append("%s cycle %d word %d: %d bits wrong"
                             % (result["name"], event["cycle"], event["address"], len(bits)))
    return found


def event_wrong(event):
    return any("error" in sample or sample.get("peak", 0.0) > 0.5
               for sample in event["bits"].values())


def right_reads_only(result):
    kept = dict(result)
    kept["events"] = [event for event in result["events"] if not event_wrong(event)]
    return kept


def read_table(results):
    # Slowest bit per load for the falling-edge arc, earliest for the hold.
    tables = {key: [] for key in ("delay", "transition", "hold_fall", "hold_transition_fall",
                                  "hold_rise", "hold_transition_rise")}
    rise_seen = False
    for result in results:
        rows = {key: [] for key in tables}
        for load in LOADS:
            bits = [b for b, value in result["loads"].items() if value == load]
            delays, slopes, falls, rises = [], [], [], []
            for event in result["events"]:
                for b in bits:
                    sample = event["bits"][b]
                    if sample["one"] and "delay" in sample and sample["start"] < 0.1:
                        delays.append(sample["delay"])
                        slopes.append(sample["transition"])
                    if "hold" in sample and sample["hold_transition"] is not None:
                        (falls if sample["one"] else rises).append(
                            (sample["hold"], sample["hold_transition"]))
                    if sample.get("hold_idle_transition") is not None:
                        falls.append((sample["hold_idle"], sample["hold_idle_transition"]))
            rows["delay"].append(round(max(delays), 4))
            rows["transition"].append(round(worst_of(slopes, max), 4))
            first = min(falls)
            rows["hold_fall"].append(round(first[0], 4))
            rows["hold_transition_fall"].append(round(first[1], 4))
            if rises:
                rise_seen = True
                first = min(rises)
                rows["hold_rise"].append(round(first[0], 4))
                rows["hold_transition_rise"].append(round(first[1], 4))
            else:
                rows["hold_rise"].append(None)
                rows["hold_transition_rise"].append(None)
        for key in tables:
            tables[key].append(rows[key])
    if not rise_seen:
        tables["hold_rise"] = tables["hold_transition_rise"] = None
    return tables


def internal_worst(results, key):
    values = [entry.get(key) for result in results for entry in result["internal"]
              if entry["op"] == "read" or key == "precharge_enable"]
    return worst_of(values, max)


def pulse_limits(results):
    restored = max(max(entry["restored"], entry["released"] or 0.0)
                   for result in results for entry in result["restore"])
    settle = max(event["settle"] for result in results for event in result["events"])
    high = round((1 + MARGIN) * restored, 3)
    low = round((1 + MARGIN) * settle, 3)
    period = round(max(2 * high, 2 * low, high + low), 3)
    return {"restored": restored, "settle": settle, "high": high, "low": low, "period": period}


def capacitances(results, port):
    by_class = {}
    for result in results:
        for pin, charges in result["pins"].items():
            if not charges:
                continue
            name = re.sub(r"_\d+$", "", pin)
            by_class[name] = max(by_class.get(name, 0.0), float(numpy.mean(charges)))
    return {name: round(value, 5) for name, value in by_class.items()}


def merged_constraints(macro_name, corner, inputs):
    path = os.path.join(inputs, "%s.%s.json" % (macro_name, corner))
    if not os.path.exists(path):
        return None, path
    with open(path) as handle:
        data = json.load(handle)
    return {port: groups for port, groups in data["ports"].items()}, path


def assemble(macro_name, corner, out, inputs, work=WORK, profile="macro"):
    macro = Macro(macro_name, corner, work)
    runs = {}
    for port in macro.ports:
        for slew in CLOCK_SLEWS:
            name = run_name(macro_name, corner, port, slew, profile)
            with open(result_path(macro, name)) as handle:
                runs[(port, slew)] = json.load(handle)
    notes = [
        "Reads only, on the reduced circuit of the far two words of each port (%s) with "
        "extracted wiring, at clock slews %s ns instead of four; the four corner words and "
        "the shared-row accesses were run once at ss with a 0.4 ns clock slew."
        % (", ".join("port %d words %d and %d" % (p, macro.far(p)["far"], macro.far(p)["row"])
                     for p in macro.ports), " and ".join("%g" % s for s in CLOCK_SLEWS)),
        "Run with the simulator options %s, with a testbench cycle of %g ns at half duty."
        % (" ".join(line.replace(".option ", "").replace(".options ", "")
                    for line in harness.PROFILES[profile]), macro.period),
        "Loads of %s pF sit on dout bits b with load index b mod 5; each table entry is the "
        "slowest bit of its load (earliest for the hold arc) over every read of the run."
        % ", ".join("%g" % load for load in LOADS),
        "The fall arc repeats the rise arc, because a 0 bit stays at 0 from the precharge.",
        "The hold arc runs from the next rising edge to the first bit crossing 90% of the "
        "supply on its way down, with the next cycle selected or deselected, whichever is "
        "earlier; its transition is 80% to 20%.",
    ]
    ports = {}
    capacitance = {}
    energy = {}
    internals = {}
    wrong_list = []
    for port in macro.ports:
        results = [runs[(port, slew)] for slew in CLOCK_SLEWS]
        wrong = wrong_reads(results)
        if wrong:
            # A wrong read is a finding about the macro, not a figure: it is
            # listed with the table, and its cycle gives no timing.
            wrong_list += wrong
            notes.append("Port %d: %d reads returned a wrong word and give no figure in the "
                         "tables: %s." % (port, len(wrong), "; ".join(wrong)))
            results = [right_reads_only(result) for result in results]
        tables = read_table(results)
        limits = pulse_limits(results)
        internals[port] = limits
        ports[str(port)] = {
            "clock": "clk%d" % port,
            "read": {"clock_slew": CLOCK_SLEWS, "load": LOADS,
                     "delay_rise": tables["delay"], "delay_fall": tables["delay"],
                     "transition_rise": tables["transition"],
                     "transition_fall": tables["transition"],
                     "hold_rise": tables["hold_rise"], "hold_fall": tables["hold_fall"],
                     "hold_transition_rise": tables["hold_transition_rise"],
                     "hold_transition_fall": tables["hold_transition_fall"]},
            "constraints": {},
            "min_pulse_width": {"high": limits["high"], "low": limits["low"]},
            "min_period": limits["period"],
        }
        for name, value in capacitances(results, port).items():
            capacitance[name] = max(capacitance.get(name, 0.0), value)
        cycles = runs[(port, CLOCK_SLEWS[0])]["energy"]["cycles"]
        for label, op, follow in (("read", "read", ("read",)), ("write", "write", ("read",)),
                                  ("idle", "idle", ("idle",))):
            chosen = [c["pj"] for c in cycles[1:] if c["op"] == op and c["next"] in follow]
            if chosen:
                energy["%s%d" % (label, port)] = round(float(numpy.mean(chosen)), 4)
        notes.append(
            "Port %d internal times (ns, worst of both clock slews): falling edge to word-line "
            "enable %.3f, to sense enable %.3f, to every dout bit within 10%% of its rail %.3f; "
            "rising edge to precharge enable %.3f, to the precharge released and every bit line "
            "settled within 5%% of its precharged level %.3f."
            % (port, internal_worst(results, "word_line_enable"),
               internal_worst(results, "sense_enable"), limits["settle"],
               internal_worst(results, "precharge_enable"), limits["restored"]))
        kept = [e["bits"][b]["kept"] for r in results for e in r["events"]
                for b in e["bits"] if "kept" in e["bits"][b]]
        if kept:
            idle = [e["bits"][b]["hold_idle"] for r in results for e in r["events"]
                    for b in e["bits"] if "hold_idle" in e["bits"][b]]
            if idle:
                notes.append("Port %d: with a deselected next cycle the 1 bits fell as well, to %.0f%% "
                             "of the supply, crossing 90%% from %.3f ns after the rising edge."
                             % (port, 100 * min(kept), min(idle)))
            else:
                notes.append("Port %d: with a deselected next cycle every 1 bit stayed above %.0f%% "
                             "of the supply." % (port, 100 * min(kept)))

    notes.append(
        "Minimum pulse widths and period are derived from the internal times, not bisected: "
        "high is %.0f%% over the rising edge to the precharge released and every bit line "
        "(far ends and the replica bit line) settled within 5%% of the supply of its precharged "
        "level, after reads and writes, because the precharge is self-timed and stops at 85 to "
        "95%% of the supply; low is %.0f%% over the falling edge to the slowest dout bit within "
        "10%% of its rail (0.12 pF included); the period is the largest of twice each and their "
        "sum." % (100 * MARGIN, 100 * MARGIN))
    notes.append("Pin capacitance is the charge that each input's source delivers over a full "
                 "transition divided by the swing, averaged over its transitions, largest pin "
                 "of each class.")

    first = runs[(macro.ports[0], CLOCK_SLEWS[0])]
    cells = cell_leakage(macro, first["netlist"])
    leak_current = first["energy"]["leakage_current"]
    leakage = (leak_current + cells["extra"]) * macro.supply * 1e3
    notes.append("Leakage is the quiet supply current of the reduced circuit (port %d run) plus "
                 "%d removed cells and %d access-only cells at %.3g A and %.3g A each, measured "
                 "on one cell." % (macro.ports[0], cells["removed"], cells["access"],
                                   cells["core"] + cells["lines"], cells["core"]))

    typical = corner.startswith("tt")
    if typical:
        notes.append("Energy is the supply charge over a cycle from its falling edge, less "
                     "leakage and the charge into the dout loads, times the supply; reads and "
                     "writes are followed by a read, idle cycles (deselected, clock running) by "
                     "another idle cycle.")

    if corner == EXTRA_CORNER:
        notes += extra_summary(macro, runs, profile)

    constraints, source = merged_constraints(macro_name, corner, inputs)
    if constraints is None:
        notes.append("GAP: setup and hold of the inputs are missing, because %s did not exist "
                      "when the table was written." % os.path.relpath(source, REPOSITORY))
    else:
        for port in macro.ports:
            ports[str(port)]["constraints"] = constraints[str(port)]
        notes.append("Setup and hold come unchanged from %s, measured on the input stage."
                     % os.path.relpath(source, REPOSITORY))

    seconds = sum(r["seconds"] for r in runs.values())
    spec = harness.CORNERS[corner]
    table = {
        "macro": macro_name, "corner": corner, "models": spec["models"],
        "voltage": spec["vdd"], "temperature": spec["temp"],
        "circuit": "reduced, far two words per port (%s), extracted wiring, bit and word "
                   "lines as per-cell ladders" % "; ".join(
                       "port %d rows %d and %d, mux position %d"
                       % (p, macro.row(macro.far(p)["far"]), macro.row(macro.far(p)["row"]),
                          macro.far(p)["far"] % macro.per_row) for p in macro.ports),
        "command": "python3 scripts/memchar/measure.py run --kind tables --macro %s --corner %s; "
                   "python3 scripts/memchar/measure.py assemble --macro %s --corner %s"
                   % (macro_name, corner, macro_name, corner),
        "run_seconds": int(round(seconds)),
        "ports": ports,
        "capacitance": capacitance,
        "energy": energy if typical else None,
        "leakage_mw": round(leakage, 5),
        "checks": {"reduction_error_pct": None, "wrong_reads": wrong_list, "notes": notes},
    }
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "%s.%s.json" % (macro_name, corner))
    with open(path, "w") as handle:
        json.dump(table, handle, indent=1)
        handle.write("\n")
    write_log(macro, runs, os.path.join(out, "%s.%s.log.txt" % (macro_name, corner)))
    say("wrote %s" % path)
    return table


def slowest_by_load(result, event):
    figures = []
    for load in LOADS:
        values = [event["bits"][b]["delay"] for b, value in result["loads"].items()
                  if value == load and "delay" in event["bits"][b]]
        figures.append(max(values) if values else None)
    return figures


def extra_summary(macro, runs, profile):
    lines = []
    for port in macro.ports:
        name = run_name(macro.name, macro.corner, port, EXTRA_SLEW, profile, extra=True)
        path = result_path(macro, name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            result = json.load(handle)
        table = read_table([runs[(port, EXTRA_SLEW)]])["delay"][0]
        far = macro.far(port)["far"]
        for event in result["events"]:
            figures = slowest_by_load(result, event)
            if None in figures:
                continue
            change = max((a - b) / b * 100 for a, b in zip(figures, table))
            other, address = event["other"]
            label = "word %d (row %d)" % (event["address"], macro.row(event["address"]))
            if event["shared"]:
                label += ", port %d %s word %d" % (1 - port, other == "write" and "writing"
                                                   or "reading", address)
            elif event["address"] == far:
                label += ", far word"
            lines.append("Port %d four-word check at clock slew %g ns, %s: clock to dout %s ns "
                         "against the table's %s ns, at most %+.1f%%."
                         % (port, EXTRA_SLEW, label, "/".join("%.3f" % f for f in figures),
                            "/".join("%.3f" % f for f in table), change))
    return lines


def write_log(macro, runs, path):
    wanted = re.compile(r"^(Circuit:|Using KLU|Doing analysis|Total analysis time|"
                        r"Transient analysis time|Total elapsed|binary raw file|No\. of Data Rows)")
    with open(path, "w") as handle:
        for (port, slew), result in sorted(runs.items()):
            handle.write("%s.log, lines kept:\n" % result["name"])
            source = os.path.join(macro.work, "runs", result["name"] + ".log")
            seen = []
            with open(source, errors="replace") as log:
                for text in log:
                    for piece in text.split(" Reference value"):
                        piece = piece.strip()
                        if piece and wanted.search(piece) and piece not in seen:
                            seen.append(piece)
            for text in seen[:12]:
                handle.write("  %s\n" % text)
            handle.write("  %d cycles, %.0f s of simulation\n\n"
                         % (len(result["cycles"]), result["seconds"]))


# command line

def jobs_for(kind, macros, corners):
    jobs = []
    if kind in ("tables", "all"):
        for macro_name in macros:
            for corner in corners:
                for port in Macro(macro_name, corner).ports:
                    for slew in CLOCK_SLEWS:
                        jobs.append(("table", macro_name, corner, port, slew))
    if kind in ("extra", "all"):
        for macro_name in macros:
            for port in Macro(macro_name, EXTRA_CORNER).ports:
                jobs.append(("extra", macro_name, EXTRA_CORNER, port, EXTRA_SLEW))
    return jobs


def run_job(job, work, profile):
    kind, macro_name, corner, port, slew = job
    macro = Macro(macro_name, corner, work)
    name = run_name(macro_name, corner, port, slew, profile, extra=kind == "extra")
    if os.path.exists(result_path(macro, name)):
        say("%s: kept from an earlier run" % name)
        return name
    try:
        (table_run if kind == "table" else extra_run)(macro, port, slew, profile)
    except (harness.SimulationError, RuntimeError, ValueError, KeyError, TypeError) as error:
        say("%s: FAILED: %s" % (name, error))
        return None
    return name


def main():
    parser = argparse.ArgumentParser(description="Measure the read tables of the SRAM macros")
    parser.add_argument("step", choices=("profile", "run", "assemble"))
    parser.add_argument("--macro", action="append", choices=sorted(circuit.MACROS))
    parser.add_argument("--corner", action="append", choices=sorted(harness.CORNERS))
    parser.add_argument("--kind", default="all", choices=("tables", "extra", "all"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--work", default=WORK, type=os.path.abspath)
    parser.add_argument("--out", default=TABLES)
    parser.add_argument("--inputs", default=os.path.join(TABLES, "inputs"))
    parser.add_argument("--profile", default="read", choices=sorted(harness.PROFILES))
    args = parser.parse_args()
    macros = args.macro or list(circuit.MACROS)
    corners = args.corner or list(harness.CORNERS)

    if args.step == "profile":
        macro = Macro(macros[0], "tt_025C_1v80", args.work)
        macro.netlist([macro.far(0)["far"], macro.far(0)["row"]])
        harness.run_many([lambda p=p: profile_run(Macro(macros[0], "tt_025C_1v80", args.work),
                                                  p, CLOCK_SLEWS[0])
                          for p in ("cell", "macro")], 2)
        lines, worst = compare_profiles(macro)
        for line in lines:
            say(line)
        return 0 if worst < 1.0 else 1

    if args.step == "run":
        jobs = jobs_for(args.kind, macros, corners)
        # Build every circuit before the pool forks, so that no two jobs write one file.
        for kind, macro_name, corner, port, slew in jobs:
            macro = Macro(macro_name, corner, args.work)
            if kind == "table":
                macro.netlist([macro.far(port)["far"], macro.far(port)["row"]])
            else:
                macro.netlist(macro.corners_of_array())
        # Longest first: ss runs take the longest cycles.
        rank = {"ss_100C_1v60": 0, "tt_025C_1v80": 1, "ff_n40C_1v95": 2}
        jobs.sort(key=lambda job: (rank.get(job[2], 3), job[0] != "table"))
        say("running %d jobs on %d processes" % (len(jobs), args.jobs))
        harness.run_many([lambda job=job: run_job(job, args.work, args.profile) for job in jobs],
                         args.jobs)
        return 0

    status = 0
    for macro_name in macros:
        for corner in corners:
            try:
                assemble(macro_name, corner, args.out, args.inputs, args.work, args.profile)
            except (OSError, RuntimeError) as error:
                say("%s %s: FAILED: %s" % (macro_name, corner, error))
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
