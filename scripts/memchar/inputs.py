#!/usr/bin/env python3
# SRAM input setup and hold

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from memchar import circuit, harness  # noqa: E402

EXTRACT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "extract_flop.tcl")
MAGICRC = os.path.join(harness.PDK_ROOT, "sky130A", "libs.tech", "magic",
                       "sky130A.magicrc")
DEFAULT_OUT = "views/tables/inputs"
BUILD = "build/memchar/inputs"

DATA_SLEWS = [0.03, 0.3, 0.75]
CLOCK_SLEWS = [0.03, 0.2, 0.4]
RESOLUTION = 5e-12
PUSHOUT = 0.10
COPIES = 3
MAX_STEP = 5e-12
BISECTION_STEP = 20e-12

FLOP = "sky130_fd_bd_sram__openram_dff"
BUFFERED = "dff_buf_0"
SUPPLIES = {"vdd", "gnd", "vccd1", "vssd1", "0"}

GROUPS = {
    "0": [("addr", "addr0"), ("din", "din0"), ("wmask", "wmask0"),
          ("csb", "csb0"), ("web", "web0")],
    "1": [("addr", "addr1"), ("csb", "csb1")],
}


class InputError(RuntimeError):
    pass


def log(message):
    print("inputs: %s" % message, flush=True)


# Flop layouts

def extract(macro, folder):
    cells = [FLOP if "2kbyte" in macro else FLOP + "_1",
             "%s_%s" % (macro, BUFFERED)]
    os.makedirs(folder, exist_ok=True)
    paths = [os.path.join(folder, cell + ".spice") for cell in cells]
    log("extracting %s from the macro layouts into %s" % (", ".join(cells), folder))
    environment = dict(os.environ, OUT=folder, CELLS=" ".join(cells),
                       PDK_ROOT=harness.PDK_ROOT)
    with open(os.path.join(folder, "magic.log"), "w") as handle:
        status = subprocess.call(
            ["magic", "-dnull", "-noconsole", "-rcfile", MAGICRC, EXTRACT_SCRIPT],
            cwd=folder, env=environment, stdout=handle, stderr=subprocess.STDOUT,
            stdin=subprocess.DEVNULL, timeout=600)
    if status != 0 or not all(os.path.exists(path) for path in paths):
        raise InputError("extraction failed, see %s/magic.log" % folder)

    for path in paths:
        supply_ports(path)

    ports = {}
    for kind, cell, path in (("plain", cells[0], paths[0]),
                             ("buffered", cells[1], paths[1])):
        joined = re.sub(r"\n\+", " ", open(path).read())
        line = re.search(r"^\.subckt %s (.*)$" % re.escape(cell), joined, re.M)
        ports[kind] = (cell, [name.lower() for name in line.group(1).split()])
        devices = len(re.findall(r"sky130_fd_pr__", joined))
        log("  %s: %d devices, ports %s" % (cell, devices, " ".join(ports[kind][1])))
    return paths, ports


def supply_ports(path):
    # Give every subcircuit its supplies as ports, because some of the
    # layouts label them without a port and the nets would float.
    lines = []
    for line in open(path).read().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    missing = set()
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            if "vdd" not in [word.lower() for word in words[2:]]:
                missing.add(words[1])
                lines[index] = line + " VDD GND"
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0][0] in "Xx" and words[-1] in missing:
            lines[index] = " ".join(words[:-1] + ["vdd", "gnd", words[-1]])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Kit netlist and extracted wiring

class Macro:
    def __init__(self, macro):
        self.name = macro
        self.netlist = circuit.kit(macro)
        self.wires = circuit.wiring_data(macro)
        self.top_caps, self.kit_to_layout = self.top_wiring()

    def top_wiring(self):
        path = os.path.join(str(circuit.BUILD), "extract", self.name,
                            "%s.ext.spice" % self.name)
        extracted = circuit.read_netlist(path)
        top = extracted[self.name]
        caps = circuit.net_caps(top)
        prefix = self.name + "_"

        # pair the kit's top instances with the layout's by cell and clock
        def clock_net(ports, nodes, name):
            return nodes[ports.index(name)] if name in ports else None

        layout = []
        for _, nodes, cell, _ in top.instances:
            if cell in ("c", "r") or not cell.startswith(prefix):
                continue
            ports = extracted[cell].ports
            layout.append((cell[len(prefix):], dict(zip(ports, nodes))))
        clocks = {}
        for kind, pins in layout:
            if kind.startswith("control_logic"):
                clocks[pins["clk_buf"]] = "clk_buf0" if kind == "control_logic_rw" else "clk_buf1"
        mapping = {}
        kit_top = self.netlist[self.name]
        for _, nodes, cell, _ in kit_top.instances:
            if cell not in self.netlist:
                continue
            kit_pins = dict(zip(self.netlist[cell].ports, nodes))
            for kind, pins in layout:
                if kind != cell:
                    continue
                if "clk" in pins and clocks.get(pins["clk"]) not in (None, kit_pins.get("clk")):
                    continue
                for port, net in kit_pins.items():
                    if port in pins:
                        mapping.setdefault(net, pins[port])
                break
        for net, name in clocks.items():
            mapping[name] = net
        return caps, mapping

    def wire(self, cell, net):
        if cell == self.name:
            return self.top_caps.get(self.kit_to_layout.get(net, net), 0.0)
        return self.wires["nets"].get(cell, {}).get(net, 0.0)

    def load(self, cell, net, up, skip, stop_at=()):
        # Walk a net through the hierarchy and collect its wiring, the gates
        # it reaches and any flops of stop_at it clocks.
        wire = 0.0
        gates = defaultdict(float)
        flops = defaultdict(int)
        seen = set()
        pending = [(cell, net, tuple(up))]
        while pending:
            cell, net, path = pending.pop()
            key = (tuple(name for _, name in path), cell, net)
            if key in seen or net in SUPPLIES:
                continue
            seen.add(key)
            wire += self.wire(cell, net)
            subckt = self.netlist[cell]
            if path and net in subckt.ports:
                parent, instance = path[-1]
                for name, nodes, child, _ in self.netlist[parent].instances:
                    if name == instance:
                        outer = nodes[subckt.ports.index(net)]
                        pending.append((parent, outer, path[:-1]))
            for name, nodes, child, params in subckt.instances:
                if net not in nodes or (cell, name) in skip:
                    continue
                if child.startswith("sky130_fd_pr__"):
                    if nodes[1] == net:
                        values = {key.lower(): value for key, value in
                                  re.findall(r"(\w+)=([-+0-9.eE]+)", params)}
                        size = (child, float(values["w"]), float(values["l"]))
                        gates[size] += float(values.get("m", 1))
                    continue
                if child not in self.netlist:
                    continue
                if child in stop_at:
                    flops[child] += 1
                    continue
                inner = self.netlist[child].ports
                for index, node in enumerate(nodes):
                    if node == net:
                        pending.append((child, inner[index], path + ((cell, name),)))
        return wire, dict(gates), dict(flops)

    def driver(self, port):
        cell = "control_logic_rw" if port == "0" else "control_logic_r"
        for name, nodes, child, _ in self.netlist[cell].instances:
            ports = self.netlist[child].ports if child in self.netlist else []
            if "z" in ports and nodes[ports.index("z")] == "clk_buf" and child.startswith("pdriver"):
                return cell, name, child
        raise InputError("%s: no clock driver on clk_buf" % cell)

    def control_instance(self, port):
        cell = "control_logic_rw" if port == "0" else "control_logic_r"
        for name, _, child, _ in self.netlist[self.name].instances:
            if child == cell:
                return name, cell
        raise InputError("no %s in %s" % (cell, self.name))

    def flops_of(self, pin):
        # Follow each bit of a pin down to the flop that captures it.
        top = self.netlist[self.name]
        bits = sorted((net for net in top.ports if re.fullmatch(r"%s(\[\d+\])?" % re.escape(pin), net)),
                      key=lambda net: int(re.sub(r"\D", "", net) or 0))
        found = []
        for bit in bits:
            pending = [(self.name, bit, ())]
            while pending:
                cell, net, path = pending.pop()
                for name, nodes, child, _ in self.netlist[cell].instances:
                    if net not in nodes or child not in self.netlist:
                        continue
                    inner = self.netlist[child].ports[nodes.index(net)]
                    here = path + ((cell, name),)
                    if child == BUFFERED or (child == FLOP and inner == "d"):
                        outputs = [nodes[self.netlist[child].ports.index(pin_name)]
                                   for pin_name in (("q", "qb") if child == BUFFERED else ("q",))]
                        found.append({"bit": bit, "cell": child, "parent": cell,
                                      "instance": name, "path": path,
                                      "outputs": outputs, "pin_wire": self.wire(self.name, bit)})
                        pending = []
                        break
                    pending.append((child, inner, here))
        return found


def subckt_text(macro, names):
    # Emit kit subcircuits with their extracted wiring, children first.
    netlist = macro.netlist
    order = []

    def visit(name):
        if name in order:
            return
        for _, _, child, _ in netlist[name].instances:
            if child in netlist:
                visit(child)
        order.append(name)

    for name in names:
        visit(name)
    lines = []
    for name in order:
        subckt = netlist[name]
        lines.append(".subckt %s %s" % (name, " ".join(subckt.ports)))
        lines += subckt.lines
        lines += circuit.wiring_lines(name, subckt, macro.wires)
        lines.append(".ends %s" % name)
    return "\n".join(lines) + "\n"


def gate_lines(tag, node, gates, supply_net, ground_net):
    lines = []
    for index, ((device, width, length), count) in enumerate(sorted(gates.items())):
        # Load the special and latch devices as plain ones of the same size, whose models the deck already has.
        rail = supply_net if "pfet" in device else ground_net
        model = "sky130_fd_pr__pfet_01v8" if "pfet" in device else "sky130_fd_pr__nfet_01v8"
        if width < 0.42 or length < 0.15:
            count *= width * length / (0.42 * 0.15)
            width, length = 0.42, 0.15
        lines.append("xg%s_%d %s %s %s %s %s w=%g l=%g m=%g"
                     % (tag, index, rail, node, rail, rail, model, width, length, count))
    return lines


# Insertion delay

def insertion(setting, macro, port):
    supply = setting["supply"]
    control, driver_instance, driver = macro.driver(port)
    top_instance, _ = macro.control_instance(port)
    up = ((macro.name, top_instance),)
    wire, gates, flops = macro.load(control, "clk_buf", up,
                                    {(control, driver_instance)},
                                    stop_at=(FLOP,))
    count = flops.get(FLOP, 0)
    log("%s port %s: %s drives %d flops, %.1f fF of wiring and %d other gate fingers"
        % (setting["corner"], port, driver, count, wire, int(sum(gates.values()))))

    cell, pins = setting["ports"]["plain"]
    deck = header(setting, "%s port %s clock insertion at %s" % (macro.name, port, setting["corner"]))
    deck += subckt_text(macro, [driver])
    edge = 1e-9
    nodes = []
    for index, slew in enumerate(CLOCK_SLEWS):
        wave = [(0, 0)] + harness.ramp(edge, slew * 1e-9, 0, supply)
        deck += "vclk%d clk%d 0 %s\n" % (index, index, harness.pwl(wave))
        deck += "xdrv%d clk%d buf%d vdd 0 %s\n" % (index, index, index, driver)
        deck += "cw%d buf%d 0 %s\n" % (index, index, harness.eng(wire * 1e-15))
        deck += "\n".join(gate_lines("c%d" % index, "buf%d" % index, gates, "vdd", "0")) + "\n"
        for flop in range(count):
            connection = {"d": "0", "q": "q%d_%d" % (index, flop), "clk": "buf%d" % index,
                          "vdd": "vdd", "gnd": "0"}
            deck += "xf%d_%d %s %s\n" % (index, flop, " ".join(connection[name] for name in pins), cell)
        nodes += ["clk%d" % index, "buf%d" % index]
    waves = cached(deck, setting["workdir"], "insertion_port%s" % port, nodes)
    if waves is None:
        waves = harness.run(deck, setting["workdir"], "insertion_port%s" % port, nodes,
                            edge + 3e-9, MAX_STEP, max_step=MAX_STEP, timeout=1800)

    delays, slews = [], []
    for index in range(len(CLOCK_SLEWS)):
        t, clock = waves["clk%d" % index]
        _, buffered = waves["buf%d" % index]
        start = harness.cross(t, clock, 0.5 * supply, "rise")
        end = harness.cross(t, buffered, 0.5 * supply, "rise", start)
        slew = harness.transition(t, buffered, supply, "rise", start - 0.5e-9)
        if end is None or slew is None:
            raise InputError("port %s: clk_buf does not rise" % port)
        delays.append(end - start)
        slews.append(slew)
    return {"clock_slew": CLOCK_SLEWS,
            "delay": [round(value * 1e9, 4) for value in delays],
            "clk_buf_slew": [round(value * 1e9, 4) for value in slews],
            "flops": count, "wire_fF": round(wire, 2)}


def cached(deck, workdir, name, nodes):
    # Reuse the waves of an earlier run of the same deck, because the insertion deck takes minutes.
    path = os.path.join(workdir, name)
    if not (os.path.exists(path + ".sp") and os.path.exists(path + ".raw")):
        return None
    if not open(path + ".sp").read().startswith(deck.rstrip("\n") + "\n"):
        return None
    vectors = harness.read_raw(path + ".raw")
    log("reusing %s.raw" % path)
    return {node: (vectors["time"], vectors[harness.vector_name(node)]) for node in nodes}


def header(setting, title):
    text = harness.deck_header(title, setting["corner"])
    text += "".join(".include %s\n" % path for path in setting["netlists"])
    return text + "vdd vdd 0 %s\n" % harness.eng(setting["supply"])


# Setup and hold by bisection

def constraint_runs(setting, flops, searches, tag):
    # Every search is bisected on its own, but each round puts the trial
    # points of all open searches into one deck.
    supply = setting["supply"]
    kind_name = "buffered" if flops[0]["cell"] == BUFFERED else "plain"
    cell, pins = setting["ports"][kind_name]
    first, fall, prepare, test = 0.5e-9, 1.2e-9, 1.5e-9, 3.5e-9
    earliest = prepare + 0.1e-9
    loads = ""
    for number, flop in enumerate(flops):
        loads += ".subckt qload%d q qb vdd\n" % number
        loads += "cq q 0 %s\n" % harness.eng(flop["load"][0] * 1e-15)
        loads += "\n".join(gate_lines("q", "q", flop["gates"][0], "vdd", "0")) + "\n"
        if len(flop["load"]) == 1:
            loads += "cqb qb 0 1e-18\n"
        else:
            loads += "cqb qb 0 %s\n" % harness.eng(flop["load"][1] * 1e-15)
            loads += "\n".join(gate_lines("qb", "qb", flop["gates"][1], "vdd", "0")) + "\n"
        loads += ".ends qload%d\n" % number

    for search in searches:
        half = 0.5 * search["data_slew"] / (harness.SLEW_HIGH - harness.SLEW_LOW)
        reach = min(0.3e-9 + 0.5 * half, test - earliest - half)
        search.update(low=-reach, high=reach, limit=test - earliest - half, half=half,
                      passing=None, failing=None, done=False)

    rounds = 0
    while True:
        trials = []
        for number, search in enumerate(searches):
            if search["done"]:
                continue
            if search["passing"] is None:
                points = numpy.linspace(search["low"], search["high"], COPIES + 2).tolist()
            else:
                points = numpy.linspace(search["passing"], search["failing"], COPIES + 2)[1:-1].tolist()
            trials += [(number, point) for point in points]
        if not trials:
            break
        rounds += 1

        deck = header(setting, "%s round %d at %s" % (tag, rounds, setting["corner"]))
        deck += loads
        stop = test + max(search["high"] + search["half"] for search in searches) + 1.0e-9
        clocks = sorted({search["clock"] for search in searches})
        for index, slew in enumerate(clocks):
            wave = ([(0, 0)] + harness.ramp(first, slew, 0, supply)
                    + harness.ramp(fall, slew, supply, 0)
                    + harness.ramp(test, slew, 0, supply))
            deck += "vc%d c%d 0 %s\n" % (index, index, harness.pwl(wave))
        references = sorted({(search["flop"], search["clock"], search["kind"], search["direction"])
                             for search in searches})
        copies = [("reference", reference, None) for reference in references]
        copies += [("trial", number, point) for number, point in trials]

        nodes = ["c%d" % index for index in range(len(clocks))]
        for index, (role, key, point) in enumerate(copies):
            if role == "reference":
                flop, clock, kind, direction = key
                data_slew = 0.03e-9
            else:
                search = searches[key]
                flop, clock, kind, direction = (search["flop"], search["clock"],
                                                search["kind"], search["direction"])
                data_slew = search["data_slew"]
            edge_up = direction == "rise"
            if kind == "setup":
                old, new = (0.0, supply) if edge_up else (supply, 0.0)
                offset = earliest - test if role == "reference" else point
                wave = [(0, old)] + harness.ramp(test + offset, data_slew, old, new)
            else:
                # The data edge after the clock leaves the value captured, so Q goes the other way.
                new, old = (0.0, supply) if edge_up else (supply, 0.0)
                wave = [(0, old)] + harness.ramp(prepare, 0.03e-9, old, new)
                if role != "reference":
                    wave += harness.ramp(test + point, data_slew, new, old)
            deck += "vd%d d%d 0 %s\n" % (index, index, harness.pwl(wave))
            connection = {"d": "d%d" % index, "q": "q%d" % index, "qb": "b%d" % index,
                          "clk": "c%d" % clocks.index(clock), "vdd": "vdd", "gnd": "0"}
            deck += "xf%d %s %s\n" % (index, " ".join(connection[name] for name in pins), cell)
            deck += "xl%d q%d b%d vdd qload%d\n" % (index, index, index, flop)
            nodes.append("q%d" % index)
        name = "%s_%d" % (tag, rounds)
        waves = harness.run(deck, setting["workdir"], name, nodes, stop, BISECTION_STEP,
                            max_step=BISECTION_STEP, timeout=3600)

        def delay(index, clock, kind, direction):
            t, c = waves["c%d" % clocks.index(clock)]
            edge = harness.cross(t, c, 0.5 * supply, "rise", test - 0.5e-9)
            _, q = waves["q%d" % index]
            rising = (direction == "rise") == (kind == "setup")
            old, new = (0.0, supply) if rising else (supply, 0.0)
            before = numpy.interp(edge - 0.05e-9, t, q)
            if abs(before - old) > 0.1 * supply:
                raise InputError("%s copy %d: Q at %.2f V before the edge" % (name, index, before))
            arrival = harness.cross(t, q, 0.5 * supply, "rise" if rising else "fall", edge)
            if arrival is None or abs(q[-1] - new) > 0.1 * supply:
                return None
            return arrival - edge

        reference_delay = {}
        for index, (role, key, _) in enumerate(copies):
            if role == "reference":
                value = delay(index, *key[1:])
                if value is None:
                    raise InputError("%s: reference copy %s missed the edge" % (name, key))
                reference_delay[key] = value
        verdicts = defaultdict(list)
        for index, (role, number, point) in enumerate(copies):
            if role != "trial":
                continue
            search = searches[number]
            key = (search["flop"], search["clock"], search["kind"], search["direction"])
            value = delay(index, *key[1:])
            verdicts[number].append((point, value is not None
                                     and value <= (1 + PUSHOUT) * reference_delay[key]))

        for number, results in verdicts.items():
            search = searches[number]
            # Setup passes early and hold passes late.
            good_late = search["kind"] == "hold"
            results.sort()
            if search["passing"] is None:
                if results[0][1] == results[-1][1]:
                    if search["high"] >= search["limit"]:
                        raise InputError("%s: no bracket for %s" % (tag, search))
                    search["low"] -= 0.4e-9
                    search["high"] = min(search["high"] + 0.4e-9, search["limit"])
                    search["low"] = max(search["low"], -search["limit"])
                    continue
                search["passing"] = results[-1][0] if good_late else results[0][0]
                search["failing"] = results[0][0] if good_late else results[-1][0]
            for point, good in results:
                if good and abs(point - search["failing"]) < abs(search["passing"] - search["failing"]):
                    search["passing"] = point
            for point, good in results:
                if not good and abs(point - search["passing"]) < abs(search["failing"] - search["passing"]):
                    search["failing"] = point
            if abs(search["failing"] - search["passing"]) <= RESOLUTION:
                search["done"] = True
    for search in searches:
        search["value"] = -search["passing"] if search["kind"] == "setup" else search["passing"]
    return rounds


# Group tables

def candidates(macro, port, pin):
    flops = macro.flops_of(pin)
    if not flops:
        raise InputError("no flop found for %s" % pin)
    for flop in flops:
        loads, gates = [], []
        for output in flop["outputs"]:
            up = flop["path"]
            wire, found, _ = macro.load(flop["parent"], output, up,
                                        {(flop["parent"], flop["instance"])})
            loads.append(wire)
            gates.append(found)
        flop["load"] = loads
        flop["gates"] = gates
        flop["gate_fingers"] = [sum(found.values()) for found in gates]
    return flops


def gate_area(gates):
    return sum(width * length * count for (_, width, length), count in gates.items())


def group_job(setting, port, group, pin, flops, clock_slews, delays):
    # Take the bit with the heaviest Q load, because only the load tells the bits of a bus apart.
    def weight(flop):
        return flop["load"][0] + 2.0 * gate_area(flop["gates"][0])

    chosen = [max(flops, key=weight)]

    # The clock driver gives every pin slew the same clk_buf slew, so the flop is simulated once per distinct one.
    distinct = sorted({round(slew, 12) for slew in clock_slews})
    searches = [{"flop": number, "clock": clock, "data_slew": data * 1e-9, "kind": kind,
                 "direction": direction, "row": row}
                for number in range(len(chosen)) for clock in distinct
                for kind in ("setup", "hold") for direction in ("rise", "fall")
                for row, data in enumerate(DATA_SLEWS)]
    tag = "p%s_%s" % (port, group)
    rounds = constraint_runs(setting, chosen, searches, tag)
    log("%s port %s %s: %d searches done in %d rounds"
        % (setting["corner"], port, group, len(searches), rounds))

    found = {(s["flop"], s["clock"], s["kind"], s["direction"], s["row"]): s["value"] for s in searches}
    table = {"pins": pin, "data_slew": DATA_SLEWS, "clock_slew": CLOCK_SLEWS}
    for kind in ("setup", "hold"):
        scores = [max(value for key, value in found.items() if key[0] == number and key[2] == kind)
                  for number in range(len(chosen))]
        worst = scores.index(max(scores))
        for direction in ("rise", "fall"):
            values = []
            for row in range(len(DATA_SLEWS)):
                line = []
                for column, slew in enumerate(clock_slews):
                    value = found[(worst, round(slew, 12), kind, direction, row)]
                    shift = delays[column] * 1e-9
                    line.append(round((value - shift if kind == "setup" else value + shift) * 1e9, 4))
                values.append(line)
            table["%s_%s" % (kind, direction)] = values
        flop = chosen[worst]
        table["%s_flop" % kind] = {
            "bit": flop["bit"], "q_wire_fF": [round(value, 2) for value in flop["load"]],
            "q_gate_fingers": flop["gate_fingers"],
            "compared": [other["bit"] for other in chosen]}
    return group, table


def relayout(result):
    # Move the flop and clock load notes out of the tables, so that the tables keep their own keys.
    result["clock_load"] = {}
    for port, entry in result["insertion"].items():
        result["clock_load"][port] = {key: entry.pop(key) for key in ("flops", "wire_fF") if key in entry}
    result["flops"] = {}
    for port, groups in result["ports"].items():
        for group, table in groups.items():
            notes = {kind: table.pop("%s_flop" % kind) for kind in ("setup", "hold")
                     if "%s_flop" % kind in table}
            result["flops"].setdefault(port, {})[group] = notes
    return result


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True, choices=sorted(circuit.MACROS))
    parser.add_argument("--corner", required=True, choices=sorted(harness.CORNERS))
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=BUILD)
    arguments = parser.parse_args()
    started = time.time()

    work = os.path.abspath(os.path.join(arguments.work, arguments.macro, arguments.corner))
    netlists, ports = extract(arguments.macro, os.path.join(work, "extracted"))
    macro = Macro(arguments.macro)
    setting = {"corner": arguments.corner, "supply": harness.vdd(arguments.corner),
               "netlists": netlists, "ports": ports, "workdir": work}
    port_names = ["0", "1"] if circuit.MACROS[arguments.macro]["words"] == 512 else ["0"]

    # measure the clock insertion
    log("%s %s: clock insertion on ports %s" % (arguments.macro, arguments.corner, ", ".join(port_names)))
    measured = harness.run_many([lambda port=port: insertion(setting, macro, port)
                                 for port in port_names], arguments.threads)
    result_insertion = dict(zip(port_names, measured))
    for port, entry in result_insertion.items():
        log("port %s insertion %s ns, clk_buf slew %s ns" % (port, entry["delay"], entry["clk_buf_slew"]))

    # find the flops and their loads
    jobs = []
    for port in port_names:
        entry = result_insertion[port]
        clock_slews = [value * 1e-9 for value in entry["clk_buf_slew"]]
        for group, pin in GROUPS[port]:
            flops = candidates(macro, port, pin)
            loads = sorted((flop["load"][0], flop["bit"]) for flop in flops)
            log("port %s %s: %d flops (%s), Q wiring %.1f to %.1f fF"
                % (port, group, len(flops), flops[0]["cell"], loads[0][0], loads[-1][0]))
            jobs.append(lambda port=port, group=group, pin=pin, flops=flops, clock_slews=clock_slews,
                        delays=entry["delay"]: (port,) + group_job(
                            setting, port, group, pin, flops, clock_slews, delays))

    # bisect every group
    log("running %d groups on %d threads" % (len(jobs), arguments.threads))
    tables = defaultdict(dict)
    for port, group, table in harness.run_many(jobs, arguments.threads):
        tables[port][group] = table
        log("port %s %s: setup rise %s" % (port, group, table["setup_rise"][1]))

    result = {
        "macro": arguments.macro, "corner": arguments.corner,
        "method": "input flop extracted from the macro layout, bisected to 5 ps with the 10% clock-to-Q "
                  "pushout at clk_buf, shifted by the simulated clk to clk_buf insertion of the kit's clock driver",
        "command": " ".join(["python3", "scripts/memchar/inputs.py"] + sys.argv[1:]),
        "run_seconds": round(time.time() - started, 1),
        "insertion": result_insertion,
        "ports": {port: {group: tables[port][group] for group, _ in GROUPS[port]} for port in port_names},
    }
    relayout(result)
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "%s.%s.json" % (arguments.macro, arguments.corner))
    with open(path, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    log("wrote %s after %.0f s" % (path, result["run_seconds"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
