"""Metal stepping plan on spare cells"""

import argparse
import array
import collections
import os
import re
import sys

import numpy

from netlist import Netlist, FLOP

WORDS = 256
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}
ALL_ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def fail(text):
    print(f"stepping_plan: FAIL {text}")
    sys.exit(1)


class Unreached(Exception):
    pass


class Retry(Exception):
    pass


# read the combinational functions of the cell library
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and "VPWR" not in match.group(1) and "IQ" not in match.group(1):
                expression = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                functions.setdefault(cell, {})[pin] = expression
    return functions


# simulate every combinational cell on random patterns, with registers, macros and ports as free inputs
class Simulation:
    def __init__(self, netlist, functions, forced, seed):
        self.netlist = netlist
        self.values = {}
        generator = numpy.random.default_rng(seed)
        gates = []
        for instance in netlist.instances.values():
            table = functions.get(instance.cell)
            outputs = [pin for pin in (table or {}) if pin in instance.pins]
            names = {name for expression in (table or {}).values() for name in re.findall(r"[A-Za-z_]\w*", expression)}
            if FLOP.search(instance.cell) or not table or not outputs or not names <= set(instance.pins):
                for pin, bits in instance.pins.items():
                    if pin in ("HI", "LO"):
                        self.values[netlist.canonical(bits[0])] = numpy.full(WORDS, ALL_ONES if pin == "HI" else 0,
                                                                            dtype=numpy.uint64)
                continue
            gates.append(instance)
        driven = {}
        for instance in gates:
            for pin in functions[instance.cell]:
                if pin in instance.pins:
                    driven[netlist.canonical(instance.pins[pin][0])] = instance

        # free inputs: every net that no simulated gate drives
        for net in sorted(set(netlist.drivers) | set(netlist.loads)):
            if net not in driven and net not in self.values:
                self.values[net] = generator.integers(0, 2 ** 64, WORDS, dtype=numpy.uint64)
        for net, value in forced.items():
            self.values[netlist.canonical(net)] = value

        # evaluate in dependency order
        pending = {id(instance): instance for instance in gates}
        while pending:
            progress = False
            for key, instance in list(pending.items()):
                inputs = {pin: netlist.canonical(bits[0]) for pin, bits in instance.pins.items()
                          if pin not in POWER_PINS and pin not in functions[instance.cell]}
                if any(net not in self.values for net in inputs.values()):
                    continue
                scope = {pin: self.values[net] for pin, net in inputs.items()}
                for pin, expression in functions[instance.cell].items():
                    if pin in instance.pins:
                        output = netlist.canonical(instance.pins[pin][0])
                        if output not in self.values:
                            result = eval(expression, {}, dict(scope))
                            if not isinstance(result, numpy.ndarray):
                                result = numpy.full(WORDS, ALL_ONES if result else 0, dtype=numpy.uint64)
                            self.values[output] = result
                del pending[key]
                progress = True
            if not progress:
                fail(f"{len(pending)} gates lie on a combinational loop")
        self.signatures = {}
        for net, value in self.values.items():
            self.signatures.setdefault(value.tobytes(), []).append(net)

    def matches(self, value):
        """Nets equal to a function, and nets equal to its complement."""
        return (self.signatures.get(value.tobytes(), []),
                self.signatures.get((~value).tobytes(), []))


# read cell places and the layers of each net's wiring from the DEF
def read_def(path, wanted):
    places = {}
    layers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                                int(match.group(4)) / 1000.0)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    current = name if name in wanted else None
                    if current:
                        layers[current] = set()
                if current:
                    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                        layers[current].add(layer)
                    for via in re.findall(r"\)\s+(M\dM\d\S*|L1M1\S*|via\S*)", line):
                        layers[current].add(via)
    return places, layers


def held(layer_names):
    """A net with wiring on met4 or above, or a via up to met4, can't be rerouted on met1 to met3."""
    return any(re.match(r"met[45]$|M3M4|M4M5|via[34]", name) for name in layer_names)


class Maze:
    """Path lengths of new wires on met1 to met3, on a grid of square cells: round the macros, whose layouts take
    those layers, and through no wall that the settings name. A cell is blocked where its centre lies inside a
    macro or a wall."""

    def __init__(self, die, blocks, step):
        self.step = step
        self.columns = int(die[2] // step) + 1
        self.rows = int(die[3] // step) + 1
        self.free = bytearray(b"\x01") * (self.columns * self.rows)
        for x1, y1, x2, y2 in blocks:
            for column in range(max(0, int(x1 // step) - 1), min(self.columns, int(x2 // step) + 2)):
                centre_x = (column + 0.5) * step
                if not x1 <= centre_x <= x2:
                    continue
                for row in range(max(0, int(y1 // step) - 1), min(self.rows, int(y2 // step) + 2)):
                    if y1 <= (row + 0.5) * step <= y2:
                        self.free[row * self.columns + column] = 0
        self.cache = {}

    def cell(self, place):
        """The free cell nearest to a place"""
        column = min(self.columns - 1, max(0, int(place[0] // self.step)))
        row = min(self.rows - 1, max(0, int(place[1] // self.step)))
        for radius in range(0, 8):
            found = [(abs(c - column) + abs(r - row), r * self.columns + c)
                     for c in range(column - radius, column + radius + 1)
                     for r in range(row - radius, row + radius + 1)
                     if 0 <= c < self.columns and 0 <= r < self.rows and self.free[r * self.columns + c]]
            if found:
                return min(found)[1]
        fail(f"no free grid cell within {8 * self.step:.0f} um of {place}")

    def lengths(self, start):
        if start not in self.cache:
            lengths = array.array("i", [-1]) * (self.columns * self.rows)
            lengths[start] = 0
            queue = collections.deque([start])
            columns = self.columns
            free = self.free
            while queue:
                here = queue.popleft()
                step = lengths[here] + 1
                column = here % columns
                for there in (here - 1 if column > 0 else -1, here + 1 if column < columns - 1 else -1,
                              here - columns, here + columns):
                    if 0 <= there < len(free) and free[there] and lengths[there] < 0:
                        lengths[there] = step
                        queue.append(there)
            self.cache[start] = lengths
        return self.cache[start]

    def distance(self, first, second):
        """um of path between two places, no less than their Manhattan distance; inf where none exists"""
        manhattan = abs(first[0] - second[0]) + abs(first[1] - second[1])
        a, b = self.cell(first), self.cell(second)
        if a == b:
            return manhattan
        steps = self.lengths(b)[a] if b in self.cache else self.lengths(a)[b]
        return float("inf") if steps < 0 else max(manhattan, steps * self.step)


def read_outline(path, macro_sizes):
    """The die and the footprints of the macros from the DEF"""
    die = None
    blocks = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(int(value) / units for value in match.groups())
            match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1) in macro_sizes:
                width, height = macro_sizes[match.group(1)]
                if match.group(4) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                blocks.append((x, y, x + width, y + height))
            if line.startswith("NETS"):
                break
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, blocks


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no macro size in {paths}")
    return sizes


class Antenna:
    """The antenna rule of the top wire layer against each input's gate area: a new net on met1 to met3 is
    joined to its driver's diffusion only through that layer, so the whole of its wire there counts against the
    gate area of its loads, and the side area ratio allowed grows with the driver's diffusion area."""

    def __init__(self, cell_lef, tech_lef, layer):
        self.gate_areas = {}
        self.diff_areas = {}
        with open(cell_lef) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", macro.group(2), re.S | re.M):
                gate = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))
                diff = re.search(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2))
                if gate:
                    self.gate_areas[macro.group(1), pin.group(1)] = float(gate.group(1))
                if diff:
                    self.diff_areas[macro.group(1), pin.group(1)] = float(diff.group(1))
        if not self.gate_areas or not self.diff_areas:
            fail(f"no antenna areas in {cell_lef}")
        with open(tech_lef) as handle:
            text = handle.read()
        section = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}\b", text, re.S | re.M)
        if section is None:
            fail(f"no layer {layer} in {tech_lef}")
        thickness = re.search(r"THICKNESS\s+([\d.]+)", section.group(1))
        ratio = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", section.group(1), re.S)
        if thickness is None or ratio is None:
            fail(f"layer {layer} in {tech_lef} has no thickness or no side area ratio of diffusion")
        self.thickness = float(thickness.group(1))
        self.points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", ratio.group(1))]
        if len(self.points) < 2:
            fail(f"layer {layer} in {tech_lef}: unparsed side area ratio {ratio.group(1)}")
        self.layer = layer

    def gate_area(self, cell, pin):
        if (cell, pin) not in self.gate_areas:
            fail(f"no antenna gate area for {cell}/{pin}")
        return self.gate_areas[cell, pin]

    def ratio(self, cell):
        """The side area ratio allowed on a net driven by a cell, from its output's diffusion area."""
        outputs = [area for (name, _), area in self.diff_areas.items() if name == cell]
        if not outputs:
            fail(f"no antenna diffusion area for an output of {cell}")
        diff = max(outputs)
        points = self.points
        if diff <= points[0][0]:
            return points[0][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if diff <= x1:
                return y1 if x1 == x0 else y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
        return points[-1][1]

    def length(self, cell, area):
        """um of wire on the layer that a net driven by a cell may carry into a gate area"""
        return self.ratio(cell) * area / (2 * self.thickness)


# Spares of other kinds that can stand in for a gate, with the pins that take its inputs. Their other inputs
# stay on the spare's tie low.
STAND_INS = {
    "and2_2": {"mux2_2": {"A": "S", "B": "A1"}},
    "nand2_2": {"a21oi_2": {"A": "A1", "B": "A2"}},
    "inv_2": {"nor2_2": {"A": "A"}, "a21oi_2": {"A": "B1"}},
}


# functions that the plan can build on spares, each as the AND of others (a leading ~ for a complement)
COMPOSITIONS = {
    "write_register": ("request", "write", "aligned"),
    "write_irq_enable": ("write_register", "hit_irq_enable"),
    "write_irq_status": ("write_register", "hit_irq_status"),
    "request_read": ("request", "~write"),
    "hit_irq_status": ("address_3_2_status", "address_4", "~address_5", "address_upper"),
    "hit_irq_enable": ("address_3_2_enable", "address_4", "~address_5", "address_upper"),
}


def targets_of(value, net_of, flop_named, reset_net):
    """The functions that the change reads, from the RTL of the register file and the result queue."""
    def signal(name):
        return value[net_of(name)]

    def address_is(word, low=2, high=15):
        result = numpy.full(WORDS, ALL_ONES, dtype=numpy.uint64)
        for bit in range(low, high + 1):
            level = signal(f"u_bridge.req_addr[{bit}]")
            result &= level if (word >> bit) & 1 else ~level
        return result

    request = signal("u_bridge.req")
    write = signal("u_bridge.req_write")
    queue_words = [signal(f"u_result.queue_words[{bit}]") for bit in range(4)]
    room = ~(queue_words[3] | (queue_words[2] & queue_words[1] & queue_words[0]))
    aligned = ~signal("u_bridge.req_addr[0]") & ~signal("u_bridge.req_addr[1]")
    return {
        "write_irq_enable": request & write & aligned & address_is(0x10),
        "write_irq_status": request & write & aligned & address_is(0x14),
        "hit_irq_enable": address_is(0x10),
        "hit_irq_status": address_is(0x14),
        "hit_id": address_is(0x00),
        "request_read": request & ~write,
        "read_id": request & ~write & address_is(0x00),
        "core_reset": value[reset_net],
        "request": request,
        "write": write,
        "aligned": aligned,
        "write_register": request & write & aligned,
        "address_upper": address_is(0, 6),
        "address_4": signal("u_bridge.req_addr[4]"),
        "address_5": signal("u_bridge.req_addr[5]"),
        "address_3_2_status": address_is(0x14, 2, 3),
        "address_3_2_enable": address_is(0x10, 2, 3),
        "write_data_3": signal("u_bridge.req_wdata[3]"),
        "result_event": signal("u_sequencer.push") & room,
        "detected": signal("u_sequencer.result_detected"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", required=True, help="spare record of the base layers")
    parser.add_argument("--avoid", help="spares or modules, one a line with its reason, that the router could not wire")
    parser.add_argument("--clock", default="clk_core", help="port of the spare flops' ungated clock")
    parser.add_argument("--reach", type=float, default=100.0, help="um of new wire per unit of drive strength")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lef", required=True, help="cell LEF with the pins' antenna areas")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers' antenna rules")
    parser.add_argument("--antenna-layer", default="met3", help="top layer of the new wires")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro, whose footprint new wires go round")
    parser.add_argument("--wall", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="a box (um) that new wires can't pass")
    parser.add_argument("--grid", type=float, default=10.0, help="um of the path grid's cells")
    parser.add_argument("--buffer-reach", type=float, help="um that an X8 buffer may drive, in place of the reach rule")
    parser.add_argument("--antenna-share", type=float, default=0.8,
                        help="share of the antenna rule's length that the plan's distance between two cells may take")
    arguments = parser.parse_args()
    antenna = Antenna(arguments.lef, arguments.tech_lef, arguments.antenna_layer)
    die, blocks = read_outline(arguments.def_file, read_macro_sizes(arguments.macro_lef))
    walls = []
    for wall in arguments.wall:
        try:
            walls.append(tuple(float(value) for value in wall.split(",")))
        except ValueError:
            fail(f"unparsed wall {wall}")
        if len(walls[-1]) != 4:
            fail(f"unparsed wall {wall}")
    maze = Maze(die, blocks + walls, arguments.grid)
    print(f"stepping_plan: paths round {len(blocks)} macros and {len(walls)} walls on a {arguments.grid:.0f} um grid")

    netlist = Netlist(arguments.netlist)
    functions = read_functions(arguments.liberty)
    print(f"stepping_plan: {len(netlist.instances)} cells in {arguments.netlist}")

    def net_of(name):
        net = netlist.canonical(name)
        if net not in netlist.drivers:
            fail(f"no net {name} in the netlist")
        return net

    def flop_named(prefix):
        found = [instance for name, instance in netlist.instances.items()
                 if name.startswith(prefix + "$") and FLOP.search(instance.cell)]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}")
        return found[0]

    # Steer the address of the core-side request into the register map for half of the patterns, so that
    # the decodes of single registers are seen both high and low.
    generator = numpy.random.default_rng(arguments.seed + 1)
    count = WORDS * 64
    registers = generator.choice(numpy.array([0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]), count)
    registers = registers | numpy.where(generator.random(count) < 0.25, generator.integers(0, 4, count), 0)
    registers = numpy.where(generator.random(count) < 0.15, generator.integers(0, 64, count), registers)
    address = numpy.where(generator.random(count) < 0.6, registers, generator.integers(0, 1 << 16, count))

    def pack(bits):
        return numpy.packbits(bits.astype(numpy.uint8).reshape(WORDS, 64), axis=1,
                              bitorder="little").view(numpy.uint64).reshape(WORDS)

    forced = {}
    for bit in range(16):
        forced[net_of(f"u_bridge.req_addr[{bit}]")] = pack((address >> bit) & 1)
    # A net stands for a function only where it matches on the patterns of two seeds.
    reset_net = netlist.net(flop_named("u_registers.irq_status[0]"), "RESET_B")
    found = {}
    for seed in (arguments.seed, arguments.seed + 100):
        simulation = Simulation(netlist, functions, forced, seed)
        for name, function in targets_of(simulation.values, net_of, flop_named, reset_net).items():
            if not function.any() or (function == ALL_ONES).all():
                fail(f"{name} is constant on every pattern, so the patterns can't tell its nets")
            true, inverted = simulation.matches(function)
            candidates = {(net, False) for net in true} | {(net, True) for net in inverted}
            found[name] = candidates if name not in found else found[name] & candidates
    for name in found:
        found[name] = sorted(found[name])
        print(f"stepping_plan: {name}: {sum(1 for _, inverted in found[name] if not inverted)} nets, "
              f"{sum(1 for _, inverted in found[name] if inverted)} of its complement")

    # registers whose inputs change
    level_flop = flop_named("u_registers.irq_level")
    read_3 = flop_named("u_registers.done_rdata[3]")
    read_4 = flop_named("u_registers.done_rdata[4]")
    status_0 = flop_named("u_registers.irq_status[0]")
    enable_0 = flop_named("u_registers.irq_enable[0]")

    # the nets that the plan reads, and the next states that it changes with the inputs of their drivers
    wanted = {net for candidates in found.values() for net, _ in candidates}
    for flop in (level_flop, read_3, read_4):
        driver = netlist.drivers[netlist.net(flop, "D")][0][0]
        wanted |= {netlist.canonical(bits[0]) for pin, bits in driver.pins.items() if pin not in POWER_PINS}
    places, layers = read_def(arguments.def_file, wanted)

    def place_of(instance_name):
        if instance_name not in places:
            fail(f"{instance_name} has no place in {arguments.def_file}")
        return places[instance_name]

    def distance(first, second):
        return maze.distance(first, second)

    def driver_place(net):
        drivers = netlist.drivers.get(net, [])
        if not drivers or drivers[0][0] is None:
            return None
        return place_of(drivers[0][0].name)

    # spare cells and the clock root of each spare flop
    spares = {}
    modules = {}
    with open(arguments.spares) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "module":
                modules[fields[1]] = fields[2]
            elif fields and fields[0] == "cell":
                spares[fields[1]] = (fields[2], fields[3])
    # Leave out the spares, or whole modules, that the router could not wire on an earlier attempt: each line
    # names a spare or a module, then the reason.
    # A line "net NAME reason" names a net of the base whose reroute broke the slew limit: the plan reads another
    # net of its function, or of the complement, where there is one, so that it is not rerouted again.
    avoided_nets = set()
    if arguments.avoid and os.path.exists(arguments.avoid):
        with open(arguments.avoid) as handle:
            for line in handle:
                if not line.strip():
                    continue
                name, _, reason = line.strip().partition(" ")
                if name == "net":
                    net, _, reason = reason.partition(" ")
                    avoided_nets.add(netlist.canonical(net))
                    print(f"stepping_plan: {net} left out: {reason}")
                    continue
                left = [spare for spare, (_, module) in spares.items() if name in (spare, module)]
                if not left and name not in modules:
                    fail(f"{arguments.avoid} names {name}, which is no spare or module of {arguments.spares}")
                for spare in left:
                    del spares[spare]
                print(f"stepping_plan: {name} left out ({len(left)} spares): "
                      f"{reason or 'the router found no access to its pins'}")

    def clock_root(instance):
        net = netlist.net(instance, "CLK")
        for _ in range(64):
            drivers = netlist.drivers.get(net, [])
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver is None:
                return pin
            if not re.search(r"__(clkbuf|clkinv|buf|inv)_", driver.cell):
                return driver.name
            net = netlist.net(driver, "A")
        return None

    used = set()
    # Spares that earlier attempts of the plan set aside for one gate, or as the buffer of one net, in the order
    # of the claims, and the claims that were given up.
    claims = {}
    history = []
    given_up = set()

    def free(name, owner=None):
        return name not in used and claims.get(name, owner) == owner

    def take(kind, anchor, ungated=False):
        choices = []
        for name, (cell, module) in spares.items():
            if not free(name) or not cell.endswith("__" + kind):
                continue
            if ungated and (modules[module] != arguments.clock
                            or clock_root(netlist.instances[name]) != arguments.clock):
                continue
            choices.append((distance(place_of(name), anchor), name))
        if not choices:
            fail(f"no free spare {kind}{' on an ungated ' + arguments.clock + ' leaf' if ungated else ''}")
        used.add(min(choices)[1])
        return min(choices)[1]

    def candidates(name, anchor, inverted=False):
        """The nets of a function, or of its complement, with no wiring on met4 or above: first those that broke
        no slew limit on an earlier attempt, then those whose driver has at least an X1's reach, then the nearest
        driver. An X1 NOR's net, rerouted to a spare buffer 20 um away, came to 84 um and 0.860 ns of slew at ss
        (runs, Signoff strength)."""
        nets = []
        for net, polarity in found[name]:
            place = driver_place(net)
            if polarity == inverted and place is not None and not held(layers.get(net, ())):
                weak = reach_of(netlist.drivers[net][0][0].cell) < arguments.reach
                nets.append((net in avoided_nets, weak, distance(place, anchor), net))
        return [net for *_, net in sorted(nets)]

    def source(name, anchor, inverted=False):
        """The nearest net of a function, or of its complement, that a gate at a place reaches as it stands or
        through a spare buffer."""
        return next((net for net in candidates(name, anchor, inverted) if reachable(net, anchor)), None)

    def nearest(name, anchor, inverted=False):
        return next(iter(candidates(name, anchor, inverted)), None)

    operations = []
    record = []

    def connect(instance, pin, net):
        operations.append(f"connect {instance} {pin} {net}")

    new_drivers = {}
    buffers = {}

    def snapshot():
        return (set(used), len(operations), len(record), dict(new_drivers),
                {net: list(taken) for net, taken in buffers.items()})

    def restore(state):
        kept, operation_count, record_count, drivers, taken = state
        used.clear()
        used.update(kept)
        del operations[operation_count:]
        del record[record_count:]
        new_drivers.clear()
        new_drivers.update(drivers)
        buffers.clear()
        buffers.update(taken)

    def gate(kinds, where, pins, output, why, load=None):
        """Wire a spare gate of a kind, or of any of a tuple of kinds, taken from a module by its name or
        nearest to a place. Where the module has none free, or its inputs can't all reach it even through
        buffers, the next nearest spare is tried, and where none is left the plan claims one for the next
        attempt. A gate whose output goes to one load, given as its place and gate area, is taken where it
        reaches that load without a buffer, if there is such a spare."""
        def fits(name):
            place = place_of(name)
            cell = spares[name][0]
            mapping = forms[cell.split("__")[-1]]
            for pin, net in pins.items():
                net = net(place) if callable(net) else net
                if net is None or not reachable(net, place, area_of(cell, mapping[pin])):
                    return False
            return True

        def fits_without_chains(name):
            chains["allowed"] = False
            try:
                return fits(name)
            finally:
                chains["allowed"] = True

        own = where if isinstance(where, str) else None
        anchor = place_of(f"{own}_sdfrtp_0") if own else where
        kinds = (kinds,) if isinstance(kinds, str) else kinds
        forms = {kind: {pin: pin for pin in pins} for kind in kinds}
        for kind in kinds:
            for other, mapping in STAND_INS.get(kind, {}).items():
                forms.setdefault(other, mapping)
        choices = sorted((claims.get(name) != why, spares[name][0].split("__")[-1] not in kinds,
                          spares[name][1] != own, distance(place_of(name), anchor), name)
                         for name, (cell, _) in spares.items()
                         if free(name, why) and cell.split("__")[-1] in forms)
        def reaches_load(name):
            return load is None or distance(place_of(name), load[0]) <= limit(spares[name][0], load[1])

        fitting = [name for *_, name in choices if reaches_load(name) and fits_without_chains(name)]
        fitting += [name for *_, name in choices if name not in fitting and reaches_load(name)]
        fitting += [name for *_, name in choices if name not in fitting]
        for name in fitting:
            if not fits(name):
                continue
            kind = spares[name][0].split("__")[-1]
            state = snapshot()
            try:
                used.add(name)
                for pin, net in pins.items():
                    if callable(net):
                        net = net(place_of(name), True)
                    connect(name, forms[kind][pin],
                            within_reach(net, place_of(name), area_of(spares[name][0], forms[kind][pin])))
            except Unreached:
                restore(state)
                continue
            connect(name, "Y" if kind.startswith(("nand", "nor", "inv", "a21oi", "o21ai")) else "X", output)
            new_drivers[output] = name
            nearest = f", nearest to {own} that every input reaches" if own and spares[name][1] != own else ""
            stand_in = f", with {kind} standing in for {' or '.join(kinds)}" if kind not in kinds else ""
            record.append(f"gate {name} {why}{nearest}{stand_in}")
            return name
        claim(forms, kinds, own, anchor, pins, why)

    def claim(forms, kinds, own, anchor, pins, why):
        """Set aside for a gate that found no spare the nearest one that its inputs would reach if the spares
        that other gates and nets took without a claim were free, with the buffers that they need, and start the
        plan again. Where there is none, the latest claim is given up for good, so that its gate takes its next
        choice. Either step ends a claim or a choice for good, so the search ends."""
        choices = sorted((spares[name][0].split("__")[-1] not in kinds, spares[name][1] != own,
                          distance(place_of(name), anchor), name)
                         for name, (cell, _) in spares.items()
                         if claims.get(name, why) == why and (why, name) not in given_up
                         and cell.split("__")[-1] in forms)
        for *_, name in choices:
            place = place_of(name)
            mapping = forms[spares[name][0].split("__")[-1]]
            wanted = {name: why}
            for pin, net in pins.items():
                net = net(place) if callable(net) else net
                if net is None:
                    break
                area = area_of(spares[name][0], mapping[pin])
                driver, cell = driver_of(net)
                start = place_of(driver)
                if distance(start, place) <= limit(cell, area) and not is_full(net, cell) or \
                        shared_buffer(net, place, area):
                    continue
                buffers_near = sorted((other in used, distance(start, place_of(other)), other)
                                      for other, (kind, _) in spares.items()
                                      if other not in wanted and claims.get(other, net) == net
                                      and buffer_kind(kind)
                                      and distance(start, place_of(other)) <= limit(cell, area_of(kind, "A"))
                                      and distance(place_of(other), place) <= limit(kind, area))
                if not buffers_near:
                    break
                wanted[buffers_near[0][-1]] = net
            else:
                if any(claims.get(spare) != owner for spare, owner in wanted.items()):
                    claims.update(wanted)
                    history.append((why, name, wanted))
                    taken = ", ".join(f"{spare} for {owner}" for spare, owner in wanted.items())
                    raise Retry(f"{why} claims {taken}")
        if not history:
            fail(f"no spare {' or '.join(kinds)} that every input of {why} reaches")
        owner, spare, wanted = history.pop()
        for name in wanted:
            del claims[name]
        given_up.add((owner, spare))
        raise Retry(f"{why} finds no spare, so {owner} gives up {spare}")

    def new_net(name):
        operations.append(f"net {name}")
        return name

    def driver_of(net):
        if net in new_drivers:
            return new_drivers[net], spares[new_drivers[net]][0]
        drivers = netlist.drivers.get(net, [])
        return drivers[0][0].name, drivers[0][0].cell

    def reach_of(cell):
        """How far (um) a cell may drive a new wire: the reach per unit of drive times its drive strength, and
        half that for a NOR, an AOI21 or an OAI21, whose pull-up has two transistors in series. An a21oi_2
        standing in for a NAND2 gave its new wire 1.17 ns of slew at ss at the full reach. An X8 buffer may take
        the buffer reach where one is set."""
        if arguments.buffer_reach and re.search(r"__buf_8$", cell):
            return arguments.buffer_reach
        strength = re.search(r"_(\d+)$", cell)
        reach = arguments.reach * max(1, int(strength.group(1)) if strength else 1)
        return reach / 2 if re.search(r"__(nor\d|a21oi|o21ai)", cell) else reach

    def limit(cell, area=None):
        """How far a cell may drive a new wire into an input of a gate area: its reach, and no farther than the
        antenna rule of the new wires' top layer allows for that area, with a share left for the route's
        detours. An X8 buffer's 751 um into an OR2 input broke the rule at 7,330 against 3,313 (runs, Signoff
        strength)."""
        if area is None:
            return reach_of(cell)
        return min(reach_of(cell), arguments.antenna_share * antenna.length(cell, area))

    def area_of(cell, pin):
        return antenna.gate_area(cell, pin)

    # A net that must reach a new gate beyond its driver's reach gets a spare buffer near the driver. A second
    # gate far from the same driver shares that buffer where the buffer reaches it.
    def original_loads(net):
        return [(instance, pin) for instance, pin in netlist.loads.get(net, []) if instance is not None]

    # An X1 driver with this many loads has no load to spare, and neither has a driver of less than an X1's
    # reach (an X1 NOR, AOI21 or OAI21) with any: a new gate takes the net from a buffer that takes every old
    # load too, so that the driver sees one wire. The rerouted net of an X1 NOR with two old loads and a spare
    # buffer 20 um away came to 92 um and 0.897 ns of slew at ss, and an X1 scan flop's with five old loads and
    # two new to 0.820 ns (runs, Signoff strength).
    crowded = 4

    def is_full(net, cell):
        if net in new_drivers:
            return False
        return reach_of(cell) < arguments.reach or \
            reach_of(cell) <= arguments.reach and len(original_loads(net)) >= crowded

    def shared_buffer(net, here, area=None):
        """The output of a buffer, or of a chain of buffers, that the plan already hangs on a net and that
        reaches an input of a gate area at a place"""
        pending = [net]
        while pending:
            current = pending.pop(0)
            for buffer, output in buffers.get(current, []):
                if distance(place_of(buffer), here) <= limit(spares[buffer][0], area):
                    return output
                pending.append(output)
        return None

    # A spare OR with its other input left on the tie low serves as a buffer too.
    def buffer_kind(kind):
        return re.search(r"__(buf_[28]|or2_2)$", kind) is not None

    def free_buffer(net, here, area=None):
        """The free spare buffer within reach of a net's driver that reaches an input of a gate area at a place:
        one claimed for the net, else the nearest to the driver."""
        driver, cell = driver_of(net)
        start = place_of(driver)
        choices = sorted((claims.get(name) != net, distance(start, place_of(name)), name)
                         for name, (kind, _) in spares.items()
                         if free(name, net) and buffer_kind(kind)
                         and distance(start, place_of(name)) <= limit(cell, area_of(kind, "A"))
                         and distance(place_of(name), here) <= limit(kind, area))
        return choices[0][-1] if choices else None

    # Where no one buffer spans the distance, a chain of up to this many free spare buffers does, each hop within
    # its driver's limit. The fewest buffers come first, then the shortest wire.
    longest_chain = 4
    # A gate takes a spare that its inputs reach without chains where there is one.
    chains = {"allowed": True}

    def chain(net, here, area=None):
        if not chains["allowed"]:
            return None
        driver, cell = driver_of(net)
        start = place_of(driver)
        pool = sorted(name for name, (kind, _) in spares.items() if free(name, net) and buffer_kind(kind))
        best = {}
        layer = []
        for name in pool:
            length = distance(start, place_of(name))
            if length <= limit(cell, area_of(spares[name][0], "A")):
                best[name] = (length, None)
                layer.append(name)
        for hops in range(1, longest_chain + 1):
            ends = sorted((best[name][0] + distance(place_of(name), here), name) for name in layer
                          if distance(place_of(name), here) <= limit(spares[name][0], area))
            if ends:
                path = [ends[0][1]]
                while best[path[-1]][1] is not None:
                    path.append(best[path[-1]][1])
                return path[::-1]
            following = {}
            for name in layer:
                for other in pool:
                    if other in best:
                        continue
                    length = best[name][0] + distance(place_of(name), place_of(other))
                    if distance(place_of(name), place_of(other)) <= limit(spares[name][0],
                                                                          area_of(spares[other][0], "A")) \
                            and (other not in following or length < following[other][0]):
                        following[other] = (length, name)
            best.update(following)
            layer = sorted(following)
        return None

    def reachable(net, here, area=None):
        driver, cell = driver_of(net)
        if distance(place_of(driver), here) <= limit(cell, area) and not is_full(net, cell):
            return True
        return shared_buffer(net, here, area) is not None or free_buffer(net, here, area) is not None or \
            chain(net, here, area) is not None

    def within_reach(net, here, area=None):
        """The net itself, or the output of a buffer or of a chain of buffers, that reaches an input of a gate
        area at a place"""
        driver, cell = driver_of(net)
        start = place_of(driver)
        full = is_full(net, cell)
        if distance(start, here) <= limit(cell, area) and not full:
            return net
        if shared_buffer(net, here, area) is not None:
            return shared_buffer(net, here, area)
        buffer = free_buffer(net, here, area)
        path = [buffer] if buffer is not None else chain(net, here, area)
        if path is None:
            raise Unreached(f"no chain of free spare buffers from the driver of {net} reaches {here}")
        carried = net
        for hop, buffer in enumerate(path, 1):
            output = new_net(f"stepping_buffer_{len(new_drivers)}")
            used.add(buffer)
            connect(buffer, "A", carried)
            connect(buffer, "X", output)
            from_place = place_of(driver_of(carried)[0])
            new_drivers[output] = buffer
            buffers.setdefault(carried, []).append((buffer, output))
            link = f", hop {hop} of {len(path)}" if len(path) > 1 else ""
            record.append(f"gate {buffer} buffer of {carried} ({driver_of(carried)[1].split('__')[-1]}){link}, "
                          f"{distance(from_place, place_of(buffer)):.0f} um from its driver and "
                          f"{distance(place_of(buffer), here):.0f} um from the gate")
            carried = output
        output = carried
        buffer = path[0]
        # Leave scan inputs on the driver, because the chain trace follows buffers and not a spare OR.
        if full:
            moved = [(instance, pin) for instance, pin in original_loads(net) if pin != "SCD"]
            first_output = buffers[net][-1][1]
            for instance, pin in moved:
                operations.append(f"move {instance.name} {pin} {first_output}")
            record.append(f"moved {len(moved)} loads of {net} behind {buffer}")
        return output

    def build():
        # the two new registers, on spare flops with a reset on ungated leaves beside the interrupt registers
        status_place = place_of(status_0.name)
        enable_place = place_of(enable_0.name)
        status_flop = take("sdfrtp_1", status_place, ungated=True)
        enable_flop = take("sdfrtp_1", place_of(status_flop), ungated=True)
        status = netlist.net(netlist.instances[status_flop], "Q")
        enable = netlist.net(netlist.instances[enable_flop], "Q")
        record.append(f"register u_registers.irq_status[3] {status_flop} {place_of(status_flop)} "
                      f"{distance(place_of(status_flop), status_place):.1f}")
        record.append(f"register u_registers.irq_enable[3] {enable_flop} {place_of(enable_flop)} "
                      f"{distance(place_of(enable_flop), enable_place):.1f}")

        def need(name, anchor, inverted=False):
            net = source(name, anchor, inverted)
            if net is None:
                return None
            record.append(f"source {name}{' inverted' if inverted else ''} {net} "
                          f"{distance(driver_place(net), anchor):.1f}")
            return net

        def require(name, anchor, inverted=False):
            net = need(name, anchor, inverted)
            if net is None:
                fail(f"no net of {'~' if inverted else ''}{name} off met4 and met5 that reaches {anchor}")
            return net

        def usable(name, anchor, inverted=False):
            """The nearest net of a function, or of its complement, that a gate at a place can read as it stands:
            off met4 and met5, with its driver within reach and not crowded."""
            for net in candidates(name, anchor, inverted):
                cell = driver_of(net)[1]
                if distance(driver_place(net), anchor) <= reach_of(cell) and not is_full(net, cell):
                    return net
            return None

        def note(name, inverted, net, anchor):
            record.append(f"source {name}{' inverted' if inverted else ''} {net} "
                          f"{distance(driver_place(net), anchor):.1f}")
            return net

        def centre(places):
            return tuple(round(sum(place[axis] for place in places) / len(places), 3) for axis in (0, 1))

        def net_name(name, inverted):
            return f"stepping_{name}{'_n' if inverted else ''}"

        # compositions on spares
        built = {}

        def place_of_net(net):
            return place_of(new_drivers[net]) if net in new_drivers else driver_place(net)

        def operand(literal, anchor, flipped=False):
            """A net for one input of a composition near a place, and whether it carries that input's complement.
            A usable net that carries it as asked comes first, then a usable one of the other polarity, then a
            composition, then one reached through a buffer, then the nearest, which the gate's own search must
            then bring within reach."""
            name = literal.lstrip("~")
            complement = literal.startswith("~")
            polarities = (flipped != complement, flipped == complement)
            for inverted in polarities:
                if (name, inverted) in built:
                    return built[name, inverted], inverted != complement
            for inverted in polarities:
                if usable(name, anchor, inverted) is not None:
                    return usable(name, anchor, inverted), inverted != complement
            if name in COMPOSITIONS:
                return compose(name, anchor, polarities[0]), flipped
            for pick in (source, nearest):
                for inverted in polarities:
                    if pick(name, anchor, inverted) is not None:
                        return pick(name, anchor, inverted), inverted != complement
            fail(f"no net of {name} or of its complement off met4 and met5")

        def chosen_at(literal, net, flipped):
            """The input's net as the gate that reads it will take it: a function from the netlist is taken again
            from the nets of its polarity, nearest to the gate that was picked."""
            name = literal.lstrip("~")
            if name not in found or net in new_drivers:
                return net
            inverted = flipped != literal.startswith("~")

            def at(place, final=False):
                net = usable(name, place, inverted) or source(name, place, inverted) or nearest(name, place, inverted)
                return note(name, inverted, net, place) if final and net else net
            return at

        def compose(name, anchor, inverted=False):
            """Build a function, or its complement, as the AND of the functions that it is composed of, on a chain
            of two-input spare gates. The first input is taken near the gate that reads the function and each
            further one near the previous one, in the polarity of the chain where it can be."""
            if (name, inverted) in built:
                return built[name, inverted]
            literals = COMPOSITIONS[name]
            terms = []
            place = anchor
            for literal in literals:
                net, flipped = operand(literal, place, terms[-1][2] if terms else False)
                terms.append([literal, net, flipped])
                place = place_of_net(net)

            # Turn the complemented input of a mixed pair with an inverter, and give each link of the chain the
            # polarity of the input that it meets next.
            literal, net, flipped = terms[0]
            for index, (other_literal, other, other_flipped) in enumerate(terms[1:], 1):
                last = index == len(terms) - 1
                place = centre([place_of_net(net), place_of_net(other)])
                if flipped != other_flipped:
                    plain = new_net(net_name(f"{name}_{index}", False))
                    if flipped:
                        gate("inv_2", place, {"A": chosen_at(literal, net, flipped)}, plain,
                             f"{literal} for {name}, from its complement")
                        net, flipped = plain, False
                    else:
                        gate("inv_2", place, {"A": chosen_at(other_literal, other, other_flipped)}, plain,
                             f"{other_literal} for {name}, from its complement")
                        other, other_flipped = plain, False
                output_inverted = inverted if last else terms[index + 1][2]
                kind = {(False, False): "and2_2", (False, True): "nand2_2",
                        (True, False): "nor2_2", (True, True): "or2_2"}[flipped, output_inverted]
                output = new_net(net_name(name if last else f"{name}_part_{index}", output_inverted))
                pins = {"A": chosen_at(literal, net, flipped), "B": chosen_at(other_literal, other, other_flipped)}
                label = f"{'~' if output_inverted else ''}{name if last else name + ' part'}"
                gate(kind, place, pins, output, f"{label} from {literal} and {other_literal}")
                literal = " & ".join(terms[position][0] for position in range(index + 1))
                net, flipped = output, output_inverted
            built[name, inverted] = net
            record.append(f"source {name}{' inverted' if inverted else ''} {net} composed of {' & '.join(literals)}")
            return net

        def function_net(name, anchor, inverted=False):
            """A net of a function, or of its complement, for a gate near a place: the netlist's own where one is
            usable, else an inverter of a usable one of the other polarity, else a composition on spares, else
            one that the gate reaches through a buffer, else the nearest, for which the gate claims spares."""
            def inverter(other):
                output = new_net(net_name(name, inverted))
                gate("inv_2", centre([driver_place(other), anchor]), {"A": note(name, not inverted, other, anchor)},
                     output, f"{'~' if inverted else ''}{name} from its complement")
                return output

            if usable(name, anchor, inverted) is not None:
                return note(name, inverted, usable(name, anchor, inverted), anchor)
            if usable(name, anchor, not inverted) is not None:
                return inverter(usable(name, anchor, not inverted))
            if name in COMPOSITIONS:
                return compose(name, anchor, inverted)
            for pick in (source, nearest):
                if pick(name, anchor, inverted) is not None:
                    return note(name, inverted, pick(name, anchor, inverted), anchor)
                if pick(name, anchor, not inverted) is not None:
                    return inverter(pick(name, anchor, not inverted))
            fail(f"no net of {name} or of its complement off met4 and met5")

        # The register file's change takes its gates from the status flop's module, which lies among the
        # drivers that the change reads, and from the enable flop's, with a buffer wherever a net would reach
        # beyond its driver.
        first = spares[status_flop][1]
        second = spares[enable_flop][1]
        here = place_of(f"{first}_sdfrtp_0")

        # core reset, from the nearest net of the reset tree that stays off met4 and met5
        for flop in (status_flop, enable_flop):
            connect(flop, "RESET_B", within_reach(require("core_reset", place_of(flop)), place_of(flop),
                                                  area_of(spares[flop][0], "RESET_B")))

        # A select may come from either polarity of its function, with the data inputs swapped.
        def select(name, gate_kind, module_name):
            place = place_of(next((spare for spare, (cell, module) in spares.items()
                                   if module == module_name and cell.endswith("__" + gate_kind) and free(spare)),
                                  f"{module_name}_sdfrtp_0"))
            for inverted in (False, True):
                net = usable(name, place, inverted)
                if net is not None:
                    return note(name, inverted, net, place), inverted
            if name in COMPOSITIONS:
                return compose(name, place, inverted=True), True
            for inverted in (False, True):
                net = need(name, place, inverted)
                if net is not None:
                    return net, inverted
            fail(f"no net of {name} or of its complement off met4 and met5")

        def merge_term(flop, term, where, label):
            """Take a term into a flop's next state, through the NAND2 on a side input of the NAND3 that drives
            D where there is one, else with an XOR after it."""
            final = netlist.drivers[netlist.net(flop, "D")][0][0]
            sides = []
            if re.search(r"__nand3_\d+$", final.cell):
                for pin in ("A", "B", "C"):
                    driver = netlist.drivers.get(netlist.net(final, pin), [(None, None)])[0][0]
                    if driver is not None and re.search(r"__nand2_\d+$", driver.cell):
                        sides.append((pin, driver))
            if len(sides) == 1:
                pin, nand = sides[0]
                merged = new_net(f"stepping_{label.replace('[', '_').replace(']', '')}_side")
                gate("a21oi_2", where, {"A1": netlist.net(nand, "A"), "A2": netlist.net(nand, "B"), "B1": term},
                     merged, f"{label} side input {final.name}/{pin} with the new term, in place of {nand.name}")
                operations.append(f"move {final.name} {pin} "
                                  f"{within_reach(merged, place_of(final.name), area_of(final.cell, pin))}")
                return
            old = netlist.net(flop, "D")
            if held(layers.get(old, ())):
                fail(f"{label}'s next state {old} is held on met4 or met5")
            after = new_net(f"stepping_{label.replace('[', '_').replace(']', '')}_d")
            gate(("xor2_1", "or2_2"), where, {"A": old, "B": term}, after, f"{label} with the new term, as an OR",
                 load=(place_of(flop.name), area_of(flop.cell, "D")))
            connect(flop.name, "D", within_reach(after, place_of(flop.name), area_of(flop.cell, "D")))

        # irq_level: add bit 3 to the enabled status bits, with the AND beside the enable flop and the OR beside
        # irq_level. It goes first, because its gates have the fewest spares to choose from.
        level_old = netlist.net(level_flop, "D")
        final = netlist.drivers[level_old][0][0]
        if not held(layers.get(level_old, ())):
            both = new_net("stepping_irq_3_enabled")
            gate("and2_2", second, {"A": status, "B": enable}, both, "bit 3 set and enabled")
            level_next = new_net("stepping_irq_level_d")
            gate("or2_2", place_of(level_flop.name), {"A": level_old, "B": both}, level_next, "irq_level with bit 3")
            connect(level_flop.name, "D", within_reach(level_next, place_of(level_flop.name),
                                                       area_of(level_flop.cell, "D")))

        # Where the old next state is wired on met4 or met5 it must keep its wire, so bit 3 enters the NAND that
        # drives it instead. One input of that NAND is ANDed beside it with a NAND2 of the status and enable
        # flops.
        elif re.search(r"__nand[234]_\d+$", final.cell):
            pin = next((pin for pin in ("A", "B", "C", "D") if pin in final.pins
                        and not held(layers.get(netlist.net(final, pin), ()))), None)
            if pin is None:
                fail(f"irq_level's next state {level_old} and every input of {final.name} are held on met4 or met5")
            both_low = new_net("stepping_irq_3_enabled_n")
            gate("nand2_2", first, {"A": status, "B": enable}, both_low, "bit 3 set and enabled, inverted")
            masked = new_net("stepping_irq_level_side")
            gate("and2_2", place_of(final.name), {"A": netlist.net(final, pin), "B": both_low}, masked,
                 f"irq_level side input {final.name}/{pin} without bit 3 set and enabled")
            operations.append(f"move {final.name} {pin} "
                              f"{within_reach(masked, place_of(final.name), area_of(final.cell, pin))}")
        else:
            fail(f"irq_level's next state {level_old} is held on met4 or met5 and {final.name} is no NAND")

        # write data bit 3 in both polarities
        data_low = function_net("write_data_3", here, inverted=True)
        data = function_net("write_data_3", here)

        # IRQ_ENABLE[3]: load write data 3 on a write of IRQ_ENABLE
        strobe, inverted = select("write_irq_enable", "mux2_2", first)
        enable_next = new_net("stepping_irq_enable_3_d")
        gate("mux2_2", first, {"A0": data if inverted else enable, "A1": enable if inverted else data, "S": strobe},
             enable_next, "irq_enable[3] load" + (", on the inverted write strobe" if inverted else ""))
        connect(enable_flop, "D", within_reach(enable_next, place_of(enable_flop),
                                               area_of(spares[enable_flop][0], "D")))

        # IRQ_STATUS[3]: keep unless cleared by a write of one, set by a detected result entering the queue
        kept_low = new_net("stepping_irq_status_3_kept_n")
        clear_low = function_net("write_irq_status", here, inverted=True)
        gate("o21ai_2", first, {"A1": data_low, "A2": clear_low, "B1": status}, kept_low,
             "irq_status[3] kept, inverted")
        event_low = new_net("stepping_detected_event_n")
        event = function_net("result_event", here)
        gate("nand2_2", first, {"A": event, "B": function_net("detected", here)}, event_low,
             "detected result enters the queue, inverted")
        status_next = new_net("stepping_irq_status_3_d")
        gate("nand2_2", first, {"A": kept_low, "B": event_low}, status_next, "irq_status[3] next")
        connect(status_flop, "D", status_next)

        # Read data bits 3 and 4. Each new term can be 1 only on a register read whose old bit is 0, so the
        # old next state and the term never meet and an XOR serves as an OR. Bit 3's term enters the NAND3 that
        # forms the old next state through the NAND2 on its side input, which an AOI21 of the NAND2's inputs and
        # the term replaces, so that the memory read path into the NAND3, the slowest at 90 MHz, gains no gate.
        read_low = function_net("request_read", here, inverted=True)
        enable_read = new_net("stepping_enable_3_selected")
        gate("and2_2", first, {"A": function_net("hit_irq_enable", here), "B": enable}, enable_read,
             "IRQ_ENABLE[3] selected")
        register_low = new_net("stepping_register_3_n")
        status_hit = function_net("hit_irq_status", here)
        gate("a21oi_2", first, {"A1": status_hit, "A2": status, "B1": enable_read}, register_low,
             "IRQ_STATUS[3] or IRQ_ENABLE[3] selected, inverted")
        # Each bit's NOR sits by its inputs in the status flop's module, and its one output reaches the OR
        # beside the flop through a chain of spare buffers, so that the crowded band between the macros takes
        # one new net a bit. With the NORs beside the flops, the band took three nets and their buffers to one
        # module, where the router left up to 167 violations (runs, Signoff strength).
        register_read = new_net("stepping_register_3_read")
        gate("nor2_2", first, {"A": read_low, "B": register_low}, register_read, "bit 3 on a register read")
        merge_term(read_3, register_read, place_of(read_3.name), "done_rdata[3]")

        # Bit 4's strobe, from the ID decode near the status flop's module, and its OR beside its flop, where
        # it reaches the flop's old next state.
        read_id = new_net("stepping_read_id")
        id_miss = function_net("hit_id", here, inverted=True)
        gate("nor2_2", first, {"A": read_low, "B": id_miss}, read_id, "ID read strobe")
        read_old = netlist.net(read_4, "D")
        read_next = new_net("stepping_done_rdata_4_d")
        gate(("xor2_1", "or2_2"), place_of(read_4.name), {"A": read_old, "B": read_id}, read_next,
             "done_rdata[4] with ID[4], as an OR", load=(place_of(read_4.name), area_of(read_4.cell, "D")))
        connect(read_4.name, "D", within_reach(read_next, place_of(read_4.name), area_of(read_4.cell, "D")))

    # Plan again from the start after every claim, and after every claim given up.
    for attempt in range(1, 201):
        used.clear()
        operations.clear()
        record.clear()
        new_drivers.clear()
        buffers.clear()
        try:
            build()
            break
        except Retry as retry:
            print(f"stepping_plan: attempt {attempt}: {retry}")
    else:
        fail("no plan within 200 attempts")

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(record + operations) + "\n")
    for line in record:
        print(f"stepping_plan: {line}")
    print(f"stepping_plan: {len(used)} spare cells, {len(operations)} operations in {arguments.plan}")


if __name__ == "__main__":
    try:
        main()
    except Unreached as error:
        fail(str(error))
