#!/usr/bin/env python3
"""Functional patch of the late change"""

import argparse
import hashlib
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WIDTH = 8192
SPARE_PREFIX = "spare_m"
MASK = (1 << WIDTH) - 1
SUBSTITUTION_TRIALS = 4
INVERTER = "sky130_fd_sc_hd__inv_1"
BUFFERS = netlist.NON_INVERTING | {"clkbuf", "buf"}
SCAN_TWIN = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$")


class EcoError(Exception):
    pass


SUMMARY = []


def say(message):
    print(f"eco_cones: {message}", flush=True)
    if not message.startswith(" "):
        SUMMARY.append(message)


def register_key(name):
    """A register's RTL name: the instance name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def base_function(cell):
    return netlist.function_of(cell)


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
SEQUENTIAL_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.width = 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.compiled = {}

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


def bus_width(text):
    match = re.search(r"\[(\d+):(\d+)\]", text)
    return abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1


class Library:
    def __init__(self, paths):
        self.texts = []
        for path in paths:
            with open(path) as handle:
                self.texts.append(handle.read())
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = self._read(name)
        return self.cells[name]

    def has(self, name):
        try:
            self.cell(name)
            return True
        except EcoError:
            return False

    def _read(self, name):
        pattern = re.compile(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name))
        for text in self.texts:
            start = pattern.search(text)
            if start:
                break
        else:
            raise EcoError(f"no Liberty cell {name}")
        cell = Cell(name)
        stack = [("cell", name, None)]
        for token in LIBERTY_TOKEN.finditer(text, start.end()):
            if token.group(1):
                kind, argument = token.group(1), token.group(2).strip().strip('"')
                pin = None
                if len(stack) == 1 and kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                if kind in ("pin", "bus") and len(stack) == 1:
                    pin = Pin(argument)
                    cell.pins[argument] = pin
                elif kind == "pin" and len(stack) == 2 and stack[1][0] == "bus":
                    pin = stack[1][2]
                    pin.width = max(pin.width, bus_width(argument))
                stack.append((kind, argument, pin))
            elif token.group(3):
                stack.pop()
                if not stack:
                    break
            else:
                attribute, value = token.group(4), token.group(5).strip().strip('"')
                if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                    cell.sequential = True
                pin = stack[-1][2]
                if pin is None or stack[-1][0] not in ("pin", "bus"):
                    continue
                if attribute == "direction" and pin.direction is None:
                    pin.direction = value
                elif attribute == "function" and pin.function is None:
                    pin.function = value
                elif attribute == "clock":
                    pin.clock = pin.clock or value == "true"
        if any(pin.function is None for pin in cell.outputs()):
            cell.sequential = True
        return cell


def compile_function(text):
    """A Liberty function as a Python function of a dict of input values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        term = atom()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def atom():
        token = take()
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return f"v[{token!r}]"
        raise EcoError(f"unparsed function '{text}'")

    code = alternatives()
    if position != len(tokens):
        raise EcoError(f"unparsed function '{text}'")
    return eval(f"lambda v, M: {code}")


# netlists

def pin_bits(pin, count):
    if count == 1:
        return [pin]
    return [f"{pin}[{count - 1 - index}]" for index in range(count)]


class Design:
    """A flat netlist with Liberty directions: drivers, loads, sources and signatures."""

    def __init__(self, path, library, label):
        self.label = label
        self.path = path
        self.library = library
        self.parsed = netlist.Netlist(path)
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        self._build()
        self._order()
        self.signature = {}

    def _build(self):
        parsed = self.parsed
        for name, instance in parsed.instances.items():
            cell = self.library.cell(instance.cell)
            self.cells[name] = cell
            inputs, outputs = {}, {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin not in cell.pins:
                    raise EcoError(f"{self.path}: {name} ({instance.cell}) has no pin {pin}")
                direction = cell.pins[pin].direction
                for bit, net in zip(pin_bits(pin, len(bits)), bits):
                    net = parsed.canonical(net)
                    if direction == "output":
                        if net in self.driver:
                            raise EcoError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                        outputs[bit] = net
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, bit))
                        inputs[bit] = net
                    else:
                        raise EcoError(f"{self.path}: {name}/{pin} is {direction}")
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        for port, direction in parsed.ports.items():
            for bit in parsed.port_bits(port):
                net = parsed.canonical(bit)
                self.ports[bit] = (direction, net)
                if direction == "input":
                    self.driver[net] = (None, bit)
                else:
                    self.loads.setdefault(net, []).append((None, bit))
        for net in list(self.loads):
            if net.startswith("'") and net not in self.driver:
                self.driver[net] = (None, net)

    def sequential(self, name):
        return self.cells[name].sequential

    def combinational(self, name):
        return not self.cells[name].sequential and bool(self.outputs[name])

    def source_key(self, net):
        """The key of a net that no logic of this netlist computes, or None."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", self.label, net)
        name, bit = driver
        if name is None:
            if bit.startswith("'"):
                return ("constant", bit[1:])
            return ("input", bit)
        cell = self.cells[name]
        if cell.sequential:
            return ("register", register_key(name), bit)
        pin = cell.pins[re.sub(r"\[\d+\]$", "", bit)]
        if pin.function is None:
            return ("opaque", self.label, name, bit)
        return None

    def _order(self):
        """Combinational instances in an order that computes every input first."""
        pending = {}
        users = {}
        for name in self.cells:
            if not self.combinational(name):
                continue
            count = 0
            for net in set(self.inputs[name].values()):
                driver = self.driver.get(net)
                if driver and driver[0] is not None and self.combinational(driver[0]):
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = next(name for name, count in pending.items() if count > 0)
            raise EcoError(f"{self.path}: a combinational loop runs through {stuck}")
        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}

    def function(self, name, bit):
        cell = self.cells[name]
        if bit not in cell.compiled:
            cell.compiled[bit] = compile_function(cell.pins[bit].function)
        return cell.compiled[bit]

    def evaluate(self, value_of):
        """Signatures of every net, from the values of the sources."""
        values = {}
        for net, driver in self.driver.items():
            key = self.source_key(net)
            if key is not None:
                values[net] = value_of(key)
        for name in self.order:
            arguments = {}
            for bit, net in self.inputs[name].items():
                if net not in values:
                    values[net] = value_of(("undriven", self.label, net))
                arguments[bit] = values[net]
            for bit, net in self.outputs[name].items():
                if self.source_key(net) is None:
                    values[net] = self.function(name, bit)(arguments, MASK)
        return values

    def cone(self, net, stop=None):
        """Combinational instances that compute a net, in order."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or (stop and current in stop):
                continue
            seen.add(current)
            if self.source_key(current) is not None:
                continue
            name = self.driver[current][0]
            if name in found:
                continue
            found.add(name)
            pending.extend(self.inputs[name].values())
        return sorted(found, key=self.rank.get)

    def structure(self, table):
        """A number for each net, equal in two netlists that share the table where the same logic computes it."""
        shape = {}

        def intern(item):
            if item not in table:
                table[item] = len(table)
            return table[item]

        for net in self.driver:
            key = self.source_key(net)
            if key is not None and key[0] != "undriven":
                shape[net] = intern(key)
        for name in self.order:
            arguments = tuple(sorted((bit, shape.get(net, intern(("undriven", self.label, net))))
                                     for bit, net in self.inputs[name].items()))
            for bit, net in self.outputs[name].items():
                if net not in shape:
                    shape[net] = intern((base_function(self.cells[name].name), bit, arguments))
        return shape


def random_value(key):
    """A source's value: half even bits, a quarter and a quarter biased towards one side."""
    seed = hashlib.sha256(repr(key).encode()).digest()
    generator = random.Random(seed)
    quarter = WIDTH // 4

    def biased(count, depth):
        bits = generator.getrandbits(count)
        for _ in range(depth - 1):
            bits &= generator.getrandbits(count)
        return bits if generator.random() < 0.5 else bits ^ ((1 << count) - 1)

    value = generator.getrandbits(2 * quarter)
    value |= biased(quarter, 3) << (2 * quarter)
    value |= biased(quarter, 6) << (3 * quarter)
    if key[0] == "constant":
        return MASK if key[1] == "1" else 0
    return value


# proofs

class Prover:
    """Combinational equivalence of nets of two netlists over the same sources, proved by ABC's cec."""

    def __init__(self, work, limit):
        self.work = work
        self.limit = limit
        self.runs = 0
        self.truths = {}

    def rows(self, design, gate, bit, pins):
        key = (design.cells[gate].name, bit, tuple(pins))
        if key not in self.truths:
            function = design.function(gate, bit)
            rows = []
            for value in range(1 << len(pins)):
                bits = {pin: (value >> index) & 1 for index, pin in enumerate(pins)}
                if function(bits, 1) & 1:
                    rows.append("".join(str(bits[pin]) for pin in pins) + " 1")
            self.truths[key] = rows
        return self.truths[key]

    def blif(self, path, outputs, sources, overrides):
        """Write the cones of the outputs, (name, design, net) each, with start nets replaced as overrides say."""
        names = {}
        lines = []
        constants = set()

        def node(design, net):
            key = (id(design), net)
            if key in names:
                return names[key]
            if overrides and design is overrides[0] and net in overrides[1]:
                other, source, inverted = overrides[1][net]
                inner = node(other, source)
                if inverted:
                    name = f"n{len(names)}"
                    lines.extend([f".names {inner} {name}", "0 1"])
                    inner = name
                names[key] = inner
                return inner
            source = design.source_key(net)
            if source is not None:
                if source[0] == "constant":
                    name = f"constant{source[1]}"
                    constants.add(source[1])
                else:
                    name = sources.setdefault(source, f"s{len(sources)}")
                names[key] = name
                return name
            gate, bit = design.driver[net]
            pins = sorted(design.inputs[gate])
            inputs = [node(design, design.inputs[gate][pin]) for pin in pins]
            name = f"n{len(names)}"
            names[key] = name
            lines.append(f".names {' '.join(inputs)} {name}")
            lines.extend(self.rows(design, gate, bit, pins))
            return name

        ports = []
        for name, design, net, *inverted in outputs:
            inner = node(design, net)
            lines.append(f".names {inner} {name}")
            lines.append("0 1" if inverted and inverted[0] else "1 1")
            ports.append(name)
        for value in sorted(constants):
            lines.append(f".names constant{value}")
            if value == "1":
                lines.append("1")
        return lines, ports

    def prove(self, pairs, overrides=None):
        """Verdicts for pairs {name: ((design, net), (design, net))}: True equal, False not, None undecided."""
        verdicts = {}
        left = dict(pairs)
        while left:
            self.runs += 1
            sources = {}
            first, ports = self.blif(None, [(name, *pair[0]) for name, pair in left.items()], sources, overrides)
            second, _ = self.blif(None, [(name, *pair[1]) for name, pair in left.items()], sources, None)
            inputs = " ".join(sorted(sources.values(), key=lambda name: int(name[1:])))
            paths = []
            for label, lines in (("a", first), ("b", second)):
                path = os.path.join(self.work, f"proof_{label}.blif")
                with open(path, "w") as handle:
                    handle.write(f".model cones\n.inputs {inputs}\n.outputs {' '.join(ports)}\n")
                    handle.write("\n".join(lines) + "\n.end\n")
                paths.append(path)
            command = f"cec -T {self.limit} -C 1000000 {paths[0]} {paths[1]}"
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                    timeout=self.limit * 4 + 120)
            text = result.stdout + result.stderr
            if "Networks are equivalent" in text:
                verdicts.update((name, True) for name in left)
                break
            if "NOT EQUIVALENT" not in text:
                say(f"proof of {len(left)} pairs undecided: " + " ".join(text.split()[-12:]))
                verdicts.update((name, None) for name in left)
                break
            differing = set()
            match = re.search(r"OUTPUT: (.*) \(a\), (.*) \(b\)", text)
            if match:
                values = [dict(re.findall(r"(\S+) = (\S+?)(?:,|$)", side)) for side in match.groups()]
                differing = {name for name in left if values[0].get(name) != values[1].get(name)}
            if not differing:
                match = re.search(r"Verification failed for at least \d+ outputs:\s+(.*)", text)
                differing = set(match.group(1).split()) & set(left) if match else set()
            if not differing:
                raise EcoError("the equivalence engine found a difference that cannot be read: "
                               + " ".join(text.split()[-20:]))
            for name in differing:
                verdicts[name] = False
                del left[name]
        return verdicts


# the patch

class Patch:
    """Edits to the start database, kept as a model of its connections so that dead logic can be swept."""

    def __init__(self, start, new, old, places, settings):
        self.start = start
        self.new = new
        self.old = old
        self.positions, self.rooms, self.ports_at = places
        self.settings = settings
        self.counter = 0
        self.new_cells = {}
        self.new_nets = []
        self.connections = []
        self.disconnections = []
        self.removed = set()
        self.places = {}
        self.memo = {}
        self.forbidden = set()
        self.verdicts = {}
        self.dry = False
        self.pending = set()
        self.flop_names = {}
        self.prover = Prover(settings.work, settings.proof_seconds)
        self.substitutions = []
        self.figures = {"copied": 0, "reused_by_structure": 0, "reused_by_proof": 0, "constants": 0}
        self.pin_net = {}
        self.released = set()
        for name in start.cells:
            for bit, net in list(start.inputs[name].items()) + list(start.outputs[name].items()):
                self.pin_net[(name, bit)] = net
        self.start_registers = registers_of(start)
        self.new_registers = registers_of(new)
        self.old_registers = registers_of(old)

    def fresh(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    # edits
    def add_net(self, name=None):
        name = name or self.fresh("net")
        if name in self.start.driver or name in self.start.loads or name in self.new_nets:
            name = self.fresh("net")
        self.new_nets.append(name)
        return name

    def add_cell(self, name, master, origin=None):
        self.new_cells[name] = (master, origin)
        return name

    def connect(self, name, bit, net):
        if self.pin_net.get((name, bit)) == net:
            return
        if (name, bit) in self.pin_net:
            self.released.add(self.pin_net[(name, bit)])
        self.connections.append((name, bit, net))
        self.pin_net[(name, bit)] = net

    def disconnect(self, name, bit):
        self.disconnections.append((name, bit))
        self.released.add(self.pin_net.pop((name, bit), None))

    def remove(self, name):
        self.removed.add(name)
        for key in [key for key in self.pin_net if key[0] == name]:
            self.released.add(self.pin_net.pop(key))

    def cell_of(self, name):
        if name in self.new_cells:
            return self.start.library.cell(self.new_cells[name][0])
        return self.start.cells[name]

    def connectivity(self):
        """Drivers and loads of the patched start."""
        drivers, loads = {}, {}
        for (name, bit), net in self.pin_net.items():
            pin = self.cell_of(name).pins[re.sub(r"\[\d+\]$", "", bit)]
            if pin.direction == "output":
                drivers[net] = (name, bit)
            else:
                loads.setdefault(net, []).append((name, bit))
        for bit, (direction, net) in self.start.ports.items():
            if direction == "input":
                drivers[net] = (None, bit)
            else:
                loads.setdefault(net, []).append((None, bit))
        return drivers, loads

    # matching
    def prepare(self):
        say("simulating the start, the new netlist and the first revision's")
        self.start_values = self.start.evaluate(random_value)
        self.new_values = self.new.evaluate(random_value)
        table = {}
        self.new_shape = self.new.structure(table)
        self.old_shape = self.old.structure(table)
        self.old_by_shape = {}
        for net, shape in self.old_shape.items():
            self.old_by_shape.setdefault(shape, net)
        self.index_start()

    def index_start(self):
        self.by_value = {}
        for net, value in self.start_values.items():
            if net not in self.forbidden and not net.startswith("'"):
                self.by_value.setdefault(value, []).append(net)

    def reusable(self, new_net, near):
        """A net of the start that carries the same function as a net of the new netlist, or None."""
        candidates = [net for net in self.by_value.get(self.new_values[new_net], []) if net not in self.forbidden
                      and net in self.start.driver and self.start.driver[net][0] not in self.removed]
        if not candidates:
            return None
        candidates.sort(key=lambda net: self.distance(self.start.driver[net][0], near))
        old_net = self.old_by_shape.get(self.new_shape.get(new_net))
        if old_net is not None and old_net in candidates:
            if not self.dry:
                self.figures["reused_by_structure"] += 1
            return old_net
        for net in candidates[:3]:
            verdict = self.verdicts.get((new_net, net, False))
            if verdict is None and self.dry:
                self.pending.add((new_net, net, False))
                return net
            if verdict is None:
                raise EcoError(f"reuse of {net} for {new_net} was never proved")
            if verdict:
                if not self.dry:
                    self.figures["reused_by_proof"] += 1
                return net
        return None

    def complement(self, new_net, near):
        """An inverter on a net of the start that carries the complement of a new net, or None."""
        candidates = [net for net in self.by_value.get(MASK ^ self.new_values[new_net], [])
                      if net not in self.forbidden and net in self.start.driver
                      and self.start.driver[net][0] not in self.removed]
        candidates.sort(key=lambda net: self.distance(self.start.driver[net][0], near))
        for net in candidates[:2]:
            verdict = self.verdicts.get((new_net, net, True))
            if verdict is None and self.dry:
                self.pending.add((new_net, net, True))
                return f"dry:{new_net}"
            if verdict is None:
                raise EcoError(f"reuse of {net} for the complement of {new_net} was never proved")
            if verdict:
                if self.dry:
                    return f"dry:{new_net}"
                inverter = self.add_cell(self.fresh("cell"), INVERTER)
                self.connect(inverter, "A", net)
                self.connect(inverter, "Y", self.add_net())
                self.figures["copied"] += 1
                self.figures["reused_inverted"] = self.figures.get("reused_inverted", 0) + 1
                return self.pin_net[(inverter, "Y")]
        return None

    def settle(self, roots):
        """Prove, in batches, the reuse that realizing the roots will ask for."""
        for _ in range(48):
            saved = self.memo
            self.memo, self.dry, self.pending = dict(saved), True, set()
            for net, near in roots:
                self.realize(net, near)
            self.memo, self.dry = saved, False
            if not self.pending:
                return
            pending = sorted(self.pending)
            verdicts = self.prover.prove({f"p{index}": ((self.new, new_net), (self.start, start_net, inverted))
                                          for index, (new_net, start_net, inverted) in enumerate(pending)})
            for index, pair in enumerate(pending):
                self.verdicts[pair] = verdicts.get(f"p{index}") is True
            say(f"proofs: {sum(verdicts.get(f'p{index}') is True for index in range(len(pending)))} of "
                f"{len(pending)} nets of the start proved to carry new nets")
        raise EcoError("the proofs of reused nets do not settle")

    def distance(self, name, near):
        if near is None or name not in self.positions:
            return 0.0
        x, y = self.positions[name]
        return math.hypot(x - near[0], y - near[1])

    # the new netlist's sources in the start
    def source_net(self, key):
        kind = key[0]
        if kind == "input":
            net = self.start.ports.get(key[1], (None, None))[1]
            if net is None:
                raise EcoError(f"cone input {key[1]} is no port of the start")
            loads = self.start.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] is not None and \
                    base_function(self.start.cells[loads[0][0]].name) in BUFFERS:
                return self.start.outputs[loads[0][0]]["X"]
            return net
        if kind == "register":
            name = self.register_name(key[1])
            net = self.pin_net.get((name, key[2])) if name else None
            if net is None and name is not None and name in self.new_cells:
                net = self.add_net(key[1] if key[2] == "Q" else None)
                self.connect(name, key[2], net)
            if net is None:
                raise EcoError(f"cone input {key[1]}/{key[2]} cannot be mapped to the start")
            return net
        if kind == "constant":
            tie = self.add_cell(self.fresh("tie"), "sky130_fd_sc_hd__conb_1")
            net = self.add_net()
            self.connect(tie, "HI" if key[1] == "1" else "LO", net)
            self.figures["constants"] += 1
            return net
        raise EcoError(f"cone input {key} cannot be mapped to the start")

    def register_name(self, key):
        """The instance that holds a register in the patched start."""
        return self.flop_names.get(key, self.start_registers.get(key))

    def realize(self, new_net, near):
        """A net of the patched start that carries a net of the new netlist, copying gates where needed."""
        if new_net in self.memo:
            return self.memo[new_net]
        key = self.new.source_key(new_net)
        if key is not None:
            net = f"dry:{new_net}" if self.dry and key[0] == "constant" else self.source_net(key)
        else:
            net = self.reusable(new_net, near) or self.complement(new_net, near) or self.copy_gate(new_net, near)
        self.memo[new_net] = net
        return net

    def copy_gate(self, new_net, near, output=None):
        gate, bit = self.new.driver[new_net]
        if len(self.new.outputs[gate]) > 1 and any(net in self.memo for net in self.new.outputs[gate].values()):
            raise EcoError(f"gate {gate} of the new netlist would be copied twice")
        inputs = {pin: self.realize(net, near) for pin, net in self.new.inputs[gate].items()}
        if self.dry:
            return f"dry:{new_net}"
        name = self.add_cell(self.fresh("cell"), self.new.cells[gate].name, gate)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, bit, output or self.add_net())
        self.figures["copied"] += 1
        return self.pin_net[(name, bit)]


def registers_of(design):
    found = {}
    for name, cell in design.cells.items():
        if cell.sequential and not name.startswith(SPARE_PREFIX):
            key = register_key(name)
            if key in found:
                raise EcoError(f"{design.path}: registers {found[key]} and {name} share the name {key}")
            found[key] = name
    return found


def read_places(path):
    positions, rooms, ports = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "inst" and len(fields) == 4:
                positions[netlist.plain_name(fields[1])] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port" and len(fields) == 4:
                ports[netlist.plain_name(fields[1])] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "room" and len(fields) == 6:
                rooms[fields[1]] = tuple(float(value) for value in fields[2:])
            else:
                raise EcoError(f"{path}:{number}: unparsed line '{line.strip()}'")
    return positions, rooms, ports


def scan_twin(library, master):
    match = SCAN_TWIN.match(master)
    if not match:
        return master
    twin = f"{match.group(1)}s{match.group(2)}"
    if not library.has(twin):
        raise EcoError(f"{master} has no scan twin")
    return twin


# points whose logic changed

def clock_source(design, net):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        name, bit = driver
        if name is None:
            return ("port", bit)
        cell = design.cells[name]
        if cell.sequential:
            return ("gate", register_key(name))
        inputs = cell.inputs()
        if len(inputs) != 1:
            return None
        net = design.inputs[name].get(inputs[0].name)
    return None


def clock_pins(cell):
    return [pin.name for pin in cell.inputs() if pin.clock]


def point_net(patch, design, point):
    if point[0] == "port":
        entry = design.ports.get(point[1])
        return entry[1] if entry else None
    registers = {id(patch.start): patch.start_registers, id(patch.new): patch.new_registers,
                 id(patch.old): patch.old_registers}[id(design)]
    name = registers.get(point[1])
    return design.inputs[name].get(point[2]) if name else None


def describe(point):
    return f"{point[1]}/{point[2]}" if point[0] == "pin" else f"port {point[1]}"


def find_points(patch):
    start, new = patch.start, patch.new
    added = sorted(set(patch.new_registers) - set(patch.start_registers))
    gone = sorted(set(patch.start_registers) - set(patch.new_registers))
    retyped = []
    for key in sorted(set(patch.new_registers) & set(patch.start_registers)):
        new_function = base_function(new.cells[patch.new_registers[key]].name)
        start_function = base_function(start.cells[patch.start_registers[key]].name)
        if start_function not in (new_function, "s" + new_function):
            retyped.append(key)
    patch.added, patch.gone, patch.retyped = added, gone, retyped
    say(f"registers: {len(patch.new_registers)} in the new netlist, {len(added)} added, {len(gone)} gone, "
        f"{len(retyped)} of another cell type")
    for key in added:
        say(f"  added {key} ({new.cells[patch.new_registers[key]].name})")
    for key in gone:
        say(f"  gone {key}")
    for key in retyped:
        say(f"  retyped {key} to {new.cells[patch.new_registers[key]].name}")

    # The clock tree is frozen, so a register of the start keeps its clock.
    for key, name in patch.new_registers.items():
        if key in added or key in retyped:
            continue
        for pin in clock_pins(new.cells[name]):
            before = clock_source(start, start.inputs[patch.start_registers[key]].get(pin))
            after = clock_source(new, new.inputs[name].get(pin))
            if before != after:
                raise EcoError(f"the clock of {key} changes from {before} to {after}")

    points = []
    for key, name in sorted(patch.new_registers.items()):
        clocks = clock_pins(new.cells[name])
        points.extend(("pin", key, bit) for bit in sorted(new.inputs[name]) if bit not in clocks)
    points.extend(("port", bit) for bit, (direction, net) in sorted(new.ports.items())
                  if direction == "output" and not bit.startswith("scan_out"))

    changed, unsure, candidates, same = [], [], [], 0
    for point in points:
        new_net = point_net(patch, new, point)
        start_net = point_net(patch, start, point) if point[0] == "port" or point[1] not in added + retyped \
            else None
        if start_net is None:
            changed.append(point)
            continue
        old_net = point_net(patch, patch.old, point)
        if patch.start_values[start_net] != patch.new_values[new_net]:
            changed.append(point)
        elif old_net is not None and patch.new_shape.get(new_net) == patch.old_shape.get(old_net):
            same += 1
        else:
            candidates.append((point, new_net, start_net))

    # Points alike in simulation whose logic synthesis rebuilt are proved equal in one batch.
    verdicts = patch.prover.prove({f"p{index}": ((new, new_net), (start, start_net))
                                   for index, (point, new_net, start_net) in enumerate(candidates)})
    proved = 0
    for index, (point, new_net, start_net) in enumerate(candidates):
        verdict = verdicts.get(f"p{index}")
        if verdict is True:
            proved += 1
        elif verdict is False:
            changed.append(point)
        else:
            unsure.append(point)
    patch.points, patch.changed, patch.unsure = points, changed, unsure
    say(f"points: {len(points)}, {same} unchanged in structure, {proved} unchanged by proof, {len(changed)} changed, "
        f"{len(unsure)} undecided, which are rebuilt too")
    for point in changed[:60]:
        say(f"  changed {describe(point)}")
    for point in unsure[:60]:
        say(f"  undecided {describe(point)}")


# substitution of a net of the start by a net of the new netlist

def fanout(design, net):
    """Nets computed from a net through combinational logic, the net included."""
    nets = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in nets:
            continue
        nets.add(current)
        for name, bit in design.loads.get(current, []):
            if name is not None and design.combinational(name):
                pending.extend(design.outputs[name].values())
    return nets


def try_substitution(patch, suspect, value, point_of_net):
    """Points put right and points broken when a start net takes a value, with the values that follow."""
    start = patch.start
    reached = fanout(start, suspect)
    values = {suspect: value}
    gates = {start.driver[net][0] for net in reached if net != suspect}
    for name in sorted(gates, key=start.rank.get):
        arguments = {bit: values.get(net, patch.start_values.get(net)) for bit, net in start.inputs[name].items()}
        for bit, net in start.outputs[name].items():
            values[net] = start.function(name, bit)(arguments, MASK)
    fixed, broken, reached_points = [], [], []
    for net in reached:
        for point in point_of_net.get(net, []):
            reached_points.append(point)
            wanted = patch.new_values[patch.new_point_net[point]]
            now, before = values[net] == wanted, patch.start_values[net] == wanted
            if now and not before:
                fixed.append(point)
            elif before and not now:
                broken.append(point)
    return fixed, broken, values, reached, reached_points


def reach_masks(design, point_nets):
    """For each net, a bit for each of the given points that it reaches through combinational logic."""
    masks = {}
    for index, net in enumerate(point_nets):
        masks[net] = masks.get(net, 0) | (1 << index)
    for name in reversed(design.order):
        mask = 0
        for net in design.outputs[name].values():
            mask |= masks.get(net, 0)
        if mask:
            for net in design.inputs[name].values():
                masks[net] = masks.get(net, 0) | mask
    return masks


def substitute(patch):
    """Find start nets that, given a new net's function, put many changed points right at once.

    Candidates pair a new net with the start nets that reach the most similar set of changed points. Each
    pair is simulated, and the best is proved on every point that it reaches before it is taken.
    """
    start, new = patch.start, patch.new
    patch.new_point_net = {point: point_net(patch, new, point) for point in patch.points}
    patch.start_point_net = {point: point_net(patch, start, point) for point in patch.points
                             if point[0] == "port" or point[1] not in patch.added + patch.retyped}
    point_of_net = {}
    for point, net in patch.start_point_net.items():
        if net is not None:
            point_of_net.setdefault(net, []).append(point)
    refused = set()

    for round_number in range(1, 33):
        wrong = [point for point in patch.changed if patch.start_point_net.get(point) is not None]
        if not wrong:
            break
        new_masks = reach_masks(new, [patch.new_point_net[point] for point in wrong])
        start_masks = reach_masks(start, [patch.start_point_net[point] for point in wrong])
        by_mask = {}
        for net, mask in start_masks.items():
            driver = start.driver.get(net)
            if net in patch.forbidden or driver is None or driver[0] is None or not start.combinational(driver[0]):
                continue
            by_mask.setdefault(mask, []).append(net)
        fresh = [net for net, mask in new_masks.items() if new.source_key(net) is None
                 and patch.new_values[net] not in patch.by_value]

        trials = set()
        for net in fresh:
            mask = new_masks[net]
            ranked = sorted(by_mask, key=lambda other: -(mask & other).bit_count() / (mask | other).bit_count())
            for other in ranked[:2]:
                trials.update((suspect, net) for suspect in by_mask[other][:SUBSTITUTION_TRIALS])

        found = []
        for suspect, source in sorted(trials):
            for inverted in (False, True):
                value = patch.new_values[source] ^ (MASK if inverted else 0)
                fixed, broken, values, reached, points = try_substitution(patch, suspect, value, point_of_net)
                if fixed and not broken and (suspect, source, inverted) not in refused:
                    found.append((len(fixed), -len(new.cone(source)), suspect, source, inverted, fixed, values,
                                  reached, points))
        found.sort(key=lambda item: item[:2], reverse=True)

        taken = None
        for count, size, suspect, source, inverted, fixed, values, reached, points in found[:6]:
            overrides = {net: (new, other, flip) for net, other, flip, _ in patch.substitutions}
            overrides[suspect] = (new, source, inverted)
            verdicts = patch.prover.prove(
                {f"p{index}": ((start, patch.start_point_net[point]), (new, patch.new_point_net[point]))
                 for index, point in enumerate(points)}, overrides=(start, overrides))
            right = [point for index, point in enumerate(points) if verdicts.get(f"p{index}") is True]
            unproved = [point for point in points if point not in right]
            fixed = [point for point in fixed if point in right]
            if len(fixed) >= 4 * len(unproved) and fixed:
                taken = (suspect, source, inverted, fixed, values, reached, -size, unproved)
                break
            refused.add((suspect, source, inverted))
            say(f"substitution of {suspect} by {'~' if inverted else ''}{source} refused: "
                f"{len(unproved)} of {len(points)} points it reaches are not proved")
        if taken is None:
            break
        suspect, source, inverted, fixed, values, reached, size, unproved = taken
        patch.forbidden |= reached
        patch.substitutions.append((suspect, source, inverted, len(fixed)))
        patch.start_values.update(values)
        patch.index_start()
        patch.changed = [point for point in patch.changed if point not in fixed]
        patch.changed += [point for point in unproved if point not in patch.changed]
        say(f"substitution {round_number}: start net {suspect} takes {'the complement of ' if inverted else ''}"
            f"new net {source} ({size} gates in its cone), which puts {len(fixed)} points right by proof, "
            f"and {len(unproved)} points it reaches are rebuilt by cone")
        for point in unproved:
            say(f"  rebuilt {describe(point)}")
    say(f"substitutions: {len(patch.substitutions)}, {len(patch.changed)} changed points left for cone copies")


def build_substitutions(patch):
    """Drive each substituted start net from a copy of its new logic."""
    start, new = patch.start, patch.new
    roots = []
    for suspect, source, inverted, count in patch.substitutions:
        near = patch.positions.get(start.driver[suspect][0])
        if inverted:
            roots.append((source, near))
        else:
            roots.extend((net, near) for net in new.inputs[new.driver[source][0]].values())
    patch.settle(roots)
    for suspect, source, inverted, count in patch.substitutions:
        copied = patch.figures["copied"]
        driver, bit = start.driver[suspect]
        near = patch.positions.get(driver)
        patch.disconnect(driver, bit)
        if inverted:
            inverter = patch.add_cell(patch.fresh("cell"), INVERTER)
            patch.connect(inverter, "A", patch.realize(source, near))
            patch.connect(inverter, "Y", suspect)
            patch.figures["copied"] += 1
        else:
            patch.copy_gate(source, near, output=suspect)
        say(f"  substitution of {suspect}: {patch.figures['copied'] - copied} gates copied")
    for suspect, source, inverted, count in patch.substitutions:
        if not inverted:
            patch.memo[source] = suspect


# copies of the changed cones

def add_flops(patch):
    start, new, library = patch.start, patch.new, patch.start.library
    patch.flop_names = {}
    for key in patch.added + patch.retyped:
        name = patch.new_registers[key]
        master = scan_twin(library, new.cells[name].name)
        if key in patch.retyped:
            old_name = patch.start_registers[key]
            keep = {bit: patch.pin_net[(old_name, bit)] for bit in
                    ["Q", "Q_N", "SCD", "SCE"] + clock_pins(start.cells[old_name]) if (old_name, bit) in patch.pin_net}
            patch.remove(old_name)
            if name == old_name:
                name = f"{name}_eco"
            patch.add_cell(name, master, patch.new_registers[key])
            patch.positions[name] = patch.positions.get(old_name)
            for bit, net in keep.items():
                patch.connect(name, bit, net)
        else:
            patch.add_cell(name, master, name)
            for bit in new.outputs[name]:
                patch.connect(name, bit, patch.add_net(key if bit == "Q" else None))
        patch.flop_names[key] = name


def copy_cones(patch):
    rebuild = []
    for point in patch.changed + patch.unsure:
        target = point_target(patch, point)
        rebuild.append((point, target, patch.positions.get(target[0])))
    patch.settle([(patch.new_point_net[point], near) for point, target, near in rebuild])
    for point, target, near in rebuild:
        copied = patch.figures["copied"]
        patch.connect(*target, patch.realize(patch.new_point_net[point], near))
        say(f"  {describe(point)}: {patch.figures['copied'] - copied} gates copied")
    patch.figures["points_rebuilt"] = len(rebuild)
    say(f"cones: {len(rebuild)} points take the new logic, {patch.figures['copied']} gates copied in all, "
        f"{patch.figures['reused_by_structure']} nets reused by structure and {patch.figures['reused_by_proof']} "
        f"by proof, {patch.figures['constants']} constants tied")


def point_target(patch, point):
    start = patch.start
    if point[0] == "port":
        net = start.ports[point[1]][1]
        driver = start.driver.get(net)
        if driver is None or driver[0] is None or base_function(start.cells[driver[0]].name) not in BUFFERS:
            raise EcoError(f"output port {point[1]} has no buffer in the start")
        return (driver[0], "A")
    return (patch.register_name(point[1]), point[2])


# scan chains

def scan_path(patch, loads, net):
    """The pin that continues a scan chain from a flop's output, through buffers and inverters, or None."""
    found = []
    pending = [(net, None)]
    seen = set()
    while pending:
        current, through = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, bit in loads.get(current, []):
            if name is None:
                if bit.startswith("scan_out["):
                    found.append(through)
                continue
            cell = patch.cell_of(name)
            pins = netlist.buffer_pins(cell.name)
            if bit == "SCD" and netlist.SCAN_FLOP.search(cell.name):
                found.append((name, bit))
            elif pins and bit == pins[0]:
                output = patch.pin_net.get((name, pins[1]))
                if output is not None:
                    pending.append((output, (name, bit)))
    if len(found) != 1 or found[0] is None:
        return None
    return found[0]


def unstitch(patch):
    """Close each chain over the flops that the new netlist no longer has."""
    _, loads = patch.connectivity()
    for key in patch.gone:
        name = patch.start_registers[key]
        scan_in = patch.pin_net.get((name, "SCD"))
        output = patch.pin_net.get((name, "Q"))
        if scan_in is None or output is None:
            continue
        successor = scan_path(patch, loads, output)
        if successor is None:
            raise EcoError(f"the scan chain through {name} cannot be followed")
        patch.connect(*successor, scan_in)
        say(f"scan: {name} leaves its chain")


def stitch(patch):
    """Put each new flop into the chain of the nearest scan flop of its clock, right after it."""
    start, new = patch.start, patch.new
    _, loads = patch.connectivity()
    roots = {}
    for name, cell in start.cells.items():
        if netlist.SCAN_FLOP.search(cell.name) and name not in patch.removed and (name, "SCD") in patch.pin_net \
                and not name.startswith(SPARE_PREFIX):
            roots[name] = clock_root(start, clock_source(start, start.inputs[name].get("CLK")))
    taken = set()
    for key in patch.added:
        name = patch.flop_names[key]
        root = clock_root(new, clock_source(new, new.inputs[patch.new_registers[key]].get("CLK")))
        here = patch.places[name]
        candidates = sorted((patch.distance(other, here), other) for other, other_root in roots.items()
                            if other_root == root and other not in taken and other in patch.positions)
        for distance, other in candidates[:20]:
            successor = scan_path(patch, loads, patch.pin_net.get((other, "Q")))
            if successor is None:
                continue
            if "first_stage" in name and successor[1] != "SCD":
                continue
            # a spare flop keeps its scan input, so the new flop goes in ahead of a design flop or a port
            if successor[1] == "SCD" and successor[0].startswith(SPARE_PREFIX):
                continue
            patch.connect(name, "SCD", patch.pin_net[successor])
            patch.connect(name, "SCE", patch.pin_net[(other, "SCE")])
            patch.connect(*successor, patch.pin_net[(name, "Q")])
            taken.add(other)
            _, loads = patch.connectivity()
            say(f"scan: {name} follows {other} ({distance:.0f} um) in its chain")
            break
        else:
            raise EcoError(f"no scan chain of {root} can take {name}")


def clock_root(design, source):
    registers = registers_of(design)
    for _ in range(8):
        if source is None or source[0] == "port":
            return source
        gate = registers[source[1]]
        source = clock_source(design, design.inputs[gate][clock_pins(design.cells[gate])[0]])
    return None


def clock_leaves(patch):
    """Each new flop on the nearest clock leaf of its clock that has room for one more register."""
    start, new = patch.start, patch.new
    # Leaves that also clock a macro or a clock gate are tapped early in the tree, so only leaves that clock
    # flops alone are taken.
    leaves = {}
    for name, cell in start.cells.items():
        if not cell.sequential or name in patch.removed:
            continue
        for pin in clock_pins(cell):
            net = start.inputs[name].get(pin)
            driver = start.driver.get(net)
            if driver is None or driver[0] is None or start.cells[driver[0]].sequential:
                continue
            sinks = start.loads.get(net, [])
            if all(other is not None and netlist.FLOP.search(start.cells[other].name) for other, bit in sinks):
                leaves.setdefault(net, (driver[0], clock_source(start, net), len(sinks)))
    added_to = {}
    for key in patch.added:
        name = patch.flop_names[key]
        source = clock_source(new, new.inputs[patch.new_registers[key]].get("CLK"))
        here = patch.places[name]
        best = None
        for net, (driver, leaf_source, sinks) in leaves.items():
            if leaf_source != source or sinks + added_to.get(net, 0) >= patch.settings.leaf_sinks:
                continue
            distance = patch.distance(driver, here)
            if best is None or distance < best[0]:
                best = (distance, net, driver)
        if best is None:
            raise EcoError(f"no clock leaf of {source} has room for {name}")
        distance, net, driver = best

        # Where the nearest leaf lies beyond reach, the flop moves towards it, so that the tree stays as built.
        if distance > patch.settings.leaf_reach:
            (x, y), (leaf_x, leaf_y) = here, patch.positions[driver]
            scale = 0.8 * patch.settings.leaf_reach / distance
            patch.places[name] = (leaf_x + (x - leaf_x) * scale, leaf_y + (y - leaf_y) * scale)
            patch.positions[name] = patch.places[name]
            say(f"clock: {name} moves {distance - 0.8 * patch.settings.leaf_reach:.0f} um towards leaf {driver}")
            distance = 0.8 * patch.settings.leaf_reach
        added_to[net] = added_to.get(net, 0) + 1
        patch.connect(name, "CLK", net)
        say(f"clock: {name} joins leaf {driver} ({distance:.0f} um)")


# dead logic

def sweep(patch):
    """Remove the cells of the start that the edits left without a load, and their diodes."""
    start = patch.start
    ports = {net for direction, net in start.ports.values()}
    gone = {patch.start_registers[key] for key in patch.gone}
    drivers, loads = patch.connectivity()

    # Diodes, and buffers that the antenna repair left as loads with no output, don't keep a net alive.
    def diode(name):
        if name is None:
            return False
        cell = patch.cell_of(name)
        return base_function(cell.name) == "diode" or (
            not cell.sequential and cell.outputs() and
            all((name, pin.name) not in patch.pin_net for pin in cell.outputs()))

    def used(net):
        return net in ports or any(not diode(name) for name, bit in loads.get(net, []))

    pending = [drivers[net][0] for net in patch.released if net in drivers and drivers[net][0] is not None]
    pending += list(gone)
    removed = 0
    while pending:
        name = pending.pop()
        # Spare cells stay in the base layers for a metal-only change, so the sweep leaves them.
        if name in patch.removed or name in patch.new_cells or name.startswith(SPARE_PREFIX):
            continue
        cell = start.cells[name]
        if (cell.sequential and name not in gone) or not cell.outputs():
            continue
        outputs = [net for (owner, bit), net in patch.pin_net.items() if owner == name
                   and cell.pins[re.sub(r"\[\d+\]$", "", bit)].direction == "output"]
        if any(used(net) for net in outputs) or any(net in ports for net in start.inputs[name].values()):
            continue
        inputs = [net for (owner, bit), net in patch.pin_net.items() if owner == name
                  and cell.pins[re.sub(r"\[\d+\]$", "", bit)].direction == "input"]
        for net in outputs:
            for other, bit in loads.get(net, []):
                if diode(other) and other not in patch.removed:
                    patch.remove(other)
                    removed += 1
        patch.remove(name)
        removed += 1
        for net in inputs:
            loads[net] = [load for load in loads.get(net, []) if load[0] != name]
            driver = drivers.get(net)
            if driver and driver[0] is not None and not used(net):
                pending.append(driver[0])
    still = sorted(name for name in gone if name not in patch.removed)
    if still:
        raise EcoError(f"registers gone from the new netlist still drive logic, such as {still[0]}")
    patch.figures["swept"] = removed
    say(f"sweep: {removed} cells of the start left without a load are removed")


# places

def place(patch):
    """Put each new cell at the mean of what it connects to on one side, and in a room where one is near."""
    drivers, loads = patch.connectivity()
    neighbours = {name: [] for name in patch.new_cells}
    # A new gate goes next to its fan-in, so that only its output wire is long, and so does a new flop: at
    # 90 MHz the change's late path runs from the AHB side's address decode into the new flops, while what
    # they drive, the stall into the read selects, has 3.5 ns to spare (runs, Speed grade). Up to release 1.1
    # a new flop went next to the logic that it drives.
    for (name, bit), net in patch.pin_net.items():
        if name not in patch.new_cells or bit in ("CLK", "SCD", "SCE", "RESET_B", "SET_B"):
            continue
        cell = patch.cell_of(name)
        output = cell.pins[re.sub(r"\[\d+\]$", "", bit)].direction == "output"
        if output:
            continue
        others = [drivers.get(net)] + loads.get(net, [])
        for other in others:
            if other is None or other[0] == name:
                continue
            if other[0] is None:
                if other[1] in patch.ports_at:
                    neighbours[name].append(("port", other[1]))
            else:
                neighbours[name].append(("cell", other[0]))
    estimate = {}
    for _ in range(20):
        for name, around in neighbours.items():
            spots = []
            for kind, other in around:
                if kind == "port":
                    spots.append(patch.ports_at[other])
                elif other in estimate:
                    spots.append(estimate[other])
                elif other in patch.positions and other not in patch.new_cells:
                    spots.append(patch.positions[other])
            if spots:
                estimate[name] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    for name in patch.new_cells:
        if patch.positions.get(name):
            estimate[name] = patch.positions[name]
        if name not in estimate:
            raise EcoError(f"new cell {name} connects to nothing placed")
        x, y = estimate[name]
        room, gap = None, None
        for label, (left, bottom, right, top) in patch.rooms.items():
            distance = math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top))
            if gap is None or distance < gap:
                room, gap = label, distance
        if room is not None and 0 < gap <= patch.settings.room_reach:
            left, bottom, right, top = patch.rooms[room]
            x, y = min(max(x, left + 2), right - 2), min(max(y, bottom + 1), top - 1)
        if patch.cell_of(name).sequential:
            say(f"  flop {name} at ({x:.0f}, {y:.0f}), {gap:.0f} um from room {room}")
        patch.places[name] = (x, y)
        patch.positions[name] = (x, y)
    rooms = patch.rooms.values()
    in_rooms = sum(1 for x, y in patch.places.values()
                   if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in rooms))
    say(f"places: {len(patch.places)} new cells, {in_rooms} of them in the rooms kept for the change")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the first revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--places", required=True, help="instance, port and room places of the start")
    parser.add_argument("--patch", required=True, help="patch to write, an edit a line")
    parser.add_argument("--work", required=True, help="folder for the proofs' files")
    parser.add_argument("--proof-seconds", type=int, default=600)
    parser.add_argument("--room-reach", type=float, default=100.0)
    parser.add_argument("--leaf-reach", type=float, default=100.0)
    parser.add_argument("--leaf-sinks", type=int, default=20)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        library = Library(arguments.liberty)
        say(f"reading {arguments.start}, {arguments.new} and {arguments.old}")
        patch = Patch(Design(arguments.start, library, "start"), Design(arguments.new, library, "new"),
                      Design(arguments.old, library, "old"), read_places(arguments.places), arguments)
        patch.prepare()
        find_points(patch)
        substitute(patch)
        add_flops(patch)
        build_substitutions(patch)
        copy_cones(patch)
        unstitch(patch)
        sweep(patch)
        place(patch)
        clock_leaves(patch)
        stitch(patch)
    except (EcoError, netlist.NetlistError) as error:
        say(f"FAIL, {error}")
        return 1
    write(patch, arguments.patch)
    return 0


def write(patch, path):
    with open(path, "w") as handle:
        for net in patch.new_nets:
            handle.write(f"net {net}\n")
        for name, (master, origin) in patch.new_cells.items():
            handle.write(f"cell {name} {master}\n")
        for name, bit in patch.disconnections:
            handle.write(f"disconnect {name} {bit}\n")
        for name in sorted(patch.removed):
            handle.write(f"remove {name}\n")
        for name, bit, net in patch.connections:
            if name not in patch.removed:
                handle.write(f"connect {name} {bit} {net}\n")
        for name, (x, y) in patch.places.items():
            handle.write(f"place {name} {x:.3f} {y:.3f}\n")
    cells = len(patch.new_cells)
    say(f"patch: {cells} cells added, {len(patch.removed)} removed, {len(patch.new_nets)} nets added, "
        f"{len(patch.connections)} connections; wrote {path}")
    with open(os.path.splitext(path)[0] + "_summary.txt", "w") as handle:
        handle.write("".join(f"{line}\n" for line in SUMMARY))


if __name__ == "__main__":
    sys.exit(main())
