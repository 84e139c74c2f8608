"""Metal stepping plan on spare cells"""

import argparse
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


def targets_of(value, net_of, flop_named, reset_net):
    """The functions that the change reads, from the RTL of the register file and the result queue."""
    def signal(name):
        return value[net_of(name)]

    def address_is(word):
        result = numpy.full(WORDS, ALL_ONES, dtype=numpy.uint64)
        for bit in range(2, 16):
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
    parser.add_argument("--clock", default="clk_core", help="port of the spare flops' ungated clock")
    parser.add_argument("--reach", type=float, default=100.0, help="um of new wire per unit of drive strength")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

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

    wanted = {net for candidates in found.values() for net, _ in candidates}
    places, layers = read_def(arguments.def_file, wanted)

    def place_of(instance_name):
        if instance_name not in places:
            fail(f"{instance_name} has no place in {arguments.def_file}")
        return places[instance_name]

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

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

    def take(kind, anchor, ungated=False, module_name=None):
        best = None
        for name, (cell, module) in spares.items():
            if name in used or not cell.endswith("__" + kind) or module_name not in (None, module):
                continue
            if ungated and (modules[module] != arguments.clock
                            or clock_root(netlist.instances[name]) != arguments.clock):
                continue
            gap = distance(place_of(name), anchor)
            if best is None or gap < best[0]:
                best = (gap, name)
        if best is None:
            fail(f"no free spare {kind}{' on an ungated ' + arguments.clock + ' leaf' if ungated else ''}"
                 f"{' in ' + module_name if module_name else ''}")
        used.add(best[1])
        return best[1]

    def source(name, anchor, inverted=False):
        """The net of a function, or of its complement, whose driver is nearest to a place, with no wiring on
        met4 or above."""
        best = None
        for net, polarity in found[name]:
            place = driver_place(net)
            if polarity != inverted or place is None or held(layers.get(net, ())):
                continue
            gap = distance(place, anchor)
            if best is None or gap < best[0]:
                best = (gap, net)
        return None if best is None else best[1]

    operations = []
    record = []

    def connect(instance, pin, net):
        operations.append(f"connect {instance} {pin} {net}")

    new_drivers = {}
    buffers = {}

    def gate(kind, module_name, pins, output, why):
        name = take(kind, module_places[module_name], module_name=module_name)
        for pin, net in pins.items():
            connect(name, pin, within_reach(net, place_of(name)))
        connect(name, "Y" if kind.startswith(("nand", "nor", "inv", "a21oi", "o21ai")) else "X", output)
        new_drivers[output] = name
        record.append(f"gate {name} {why}")
        return name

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
        half that for a NOR, whose pull-up has its transistors in series."""
        strength = re.search(r"_(\d+)$", cell)
        reach = arguments.reach * max(1, int(strength.group(1)) if strength else 1)
        return reach / 2 if re.search(r"__nor\d", cell) else reach

    # A net that must reach a new gate beyond its driver's reach gets a spare buffer near the driver. A second
    # gate far from the same driver shares that buffer where the buffer reaches it.
    def original_loads(net):
        return [(instance, pin) for instance, pin in netlist.loads.get(net, []) if instance is not None]

    # An X1 driver with this many loads has no load to spare: a new gate takes the net from a buffer that
    # takes every old load too, so that the driver sees one wire.
    crowded = 6

    def within_reach(net, here):
        driver, cell = driver_of(net)
        start = place_of(driver)
        full = net not in new_drivers and reach_of(cell) <= arguments.reach and len(original_loads(net)) >= crowded
        if distance(start, here) <= reach_of(cell) and not full:
            return net
        for buffer, output in buffers.get(net, []):
            if distance(place_of(buffer), here) <= reach_of(spares[buffer][0]):
                return output
        output = new_net(f"stepping_buffer_{len(new_drivers)}")
        # A spare OR with its other input left on the tie low serves as a buffer too.
        candidates = sorted((distance(start, place_of(name)), name) for name, (kind, _) in spares.items()
                            if name not in used and re.search(r"__(buf_[28]|or2_2)$", kind)
                            and distance(place_of(name), here) <= reach_of(kind))
        if not candidates or candidates[0][0] > reach_of(cell):
            fail(f"no free spare buffer within {reach_of(cell):.0f} um of the driver of {net} that reaches "
                 f"{here}")
        buffer = candidates[0][1]
        used.add(buffer)
        connect(buffer, "A", net)
        connect(buffer, "X", output)
        new_drivers[output] = buffer
        buffers.setdefault(net, []).append((buffer, output))
        record.append(f"gate {buffer} buffer of {net} ({cell.split('__')[-1]}), "
                      f"{distance(start, place_of(buffer)):.0f} um from its driver and "
                      f"{distance(place_of(buffer), here):.0f} um from the gate")
        if full:
            for instance, pin in original_loads(net):
                operations.append(f"move {instance.name} {pin} {output}")
            record.append(f"moved {len(original_loads(net))} loads of {net} behind {buffer}")
        return output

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
            fail(f"no net of {'~' if inverted else ''}{name} off met4 and met5")
        return net

    # The register file's change takes its gates from the status flop's module, which lies among the
    # drivers that the change reads, and from the enable flop's, with a buffer wherever a net would reach
    # beyond its driver.
    first = spares[status_flop][1]
    second = spares[enable_flop][1]
    module_places = {module: place_of(f"{module}_sdfrtp_0") for module in (first, second)}
    here = module_places[first]
    there = module_places[second]

    # core reset, from the nearest net of the reset tree that stays off met4 and met5
    for flop in (status_flop, enable_flop):
        connect(flop, "RESET_B", within_reach(require("core_reset", place_of(flop)), place_of(flop)))

    # A select may come from either polarity of its function, with the data inputs swapped.
    def select(name, gate_kind, module_name):
        place = place_of(next(spare for spare, (cell, module) in spares.items()
                              if module == module_name and cell.endswith("__" + gate_kind) and spare not in used))
        for inverted in (False, True):
            net = need(name, place, inverted)
            if net is not None and distance(driver_place(net), place) <= reach_of(driver_of(net)[1]):
                return net, inverted
        return require(name, place), False

    def merge_term(flop, term, module_name, label):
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
            gate("a21oi_2", module_name, {"A1": netlist.net(nand, "A"), "A2": netlist.net(nand, "B"), "B1": term},
                 merged, f"{label} side input {final.name}/{pin} with the new term, in place of {nand.name}")
            operations.append(f"move {final.name} {pin} {within_reach(merged, place_of(final.name))}")
            return
        old = netlist.net(flop, "D")
        after = new_net(f"stepping_{label.replace('[', '_').replace(']', '')}_d")
        gate("xor2_1", module_name, {"A": old, "B": term}, after, f"{label} with the new term, as an OR")
        connect(flop.name, "D", within_reach(after, place_of(flop.name)))

    # write data bit 3, from the strong inverted net
    data_low = require("write_data_3", here, inverted=True)
    data = new_net("stepping_write_data_3")
    gate("inv_2", first, {"A": data_low}, data, "write data 3")

    # IRQ_ENABLE[3]: load write data 3 on a write of IRQ_ENABLE
    strobe, inverted = select("write_irq_enable", "mux2_2", first)
    enable_next = new_net("stepping_irq_enable_3_d")
    gate("mux2_2", first, {"A0": data if inverted else enable, "A1": enable if inverted else data, "S": strobe},
         enable_next, "irq_enable[3] load" + (", on the inverted write strobe" if inverted else ""))
    connect(enable_flop, "D", within_reach(enable_next, place_of(enable_flop)))

    # IRQ_STATUS[3]: keep unless cleared by a write of one, set by a detected result entering the queue
    kept_low = new_net("stepping_irq_status_3_kept_n")
    gate("o21ai_2", first, {"A1": data_low, "A2": require("write_irq_status", here, inverted=True), "B1": status},
         kept_low, "irq_status[3] kept, inverted")
    event_low = new_net("stepping_detected_event_n")
    gate("nand2_2", first, {"A": require("result_event", here), "B": require("detected", here)}, event_low,
         "detected result enters the queue, inverted")
    status_next = new_net("stepping_irq_status_3_d")
    gate("nand2_2", first, {"A": kept_low, "B": event_low}, status_next, "irq_status[3] next")
    connect(status_flop, "D", status_next)

    # Read data bits 3 and 4. Each new term can be 1 only on a register read whose old bit is 0, so the
    # old next state and the term never meet and an XOR serves as an OR. Bit 3's term enters the NAND3 that
    # forms the old next state through the NAND2 on its side input, which an AOI21 of the NAND2's inputs and
    # the term replaces, so that the memory read path into the NAND3, the slowest at 90 MHz, gains no gate.
    read_low = new_net("stepping_request_read_n")
    gate("inv_2", first, {"A": require("request_read", here)}, read_low, "register read strobe inverted")
    enable_read = new_net("stepping_enable_3_selected")
    gate("and2_2", first, {"A": require("hit_irq_enable", here), "B": enable}, enable_read, "IRQ_ENABLE[3] selected")
    register_low = new_net("stepping_register_3_n")
    gate("a21oi_2", first, {"A1": require("hit_irq_status", here), "A2": status, "B1": enable_read}, register_low,
         "IRQ_STATUS[3] or IRQ_ENABLE[3] selected, inverted")
    register_read = new_net("stepping_register_3_read")
    gate("nor2_2", second, {"A": read_low, "B": register_low}, register_read, "bit 3 on a register read")
    merge_term(read_3, register_read, second, "done_rdata[3]")

    read_id = new_net("stepping_read_id")
    gate("nor2_2", first, {"A": read_low, "B": require("hit_id", here, inverted=True)}, read_id, "ID read strobe")
    read_old = netlist.net(read_4, "D")
    read_next = new_net("stepping_done_rdata_4_d")
    gate("xor2_1", first, {"A": read_old, "B": read_id}, read_next, "done_rdata[4] with ID[4], as an OR")
    connect(read_4.name, "D", within_reach(read_next, place_of(read_4.name)))

    # irq_level: add bit 3 to the enabled status bits, with the AND beside the enable flop
    level_old = netlist.net(level_flop, "D")
    both = new_net("stepping_irq_3_enabled")
    gate("and2_2", second, {"A": status, "B": enable}, both, "bit 3 set and enabled")
    level_next = new_net("stepping_irq_level_d")
    gate("or2_2", first, {"A": level_old, "B": both}, level_next, "irq_level with bit 3")
    connect(level_flop.name, "D", within_reach(level_next, place_of(level_flop.name)))

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(record + operations) + "\n")
    for line in record:
        print(f"stepping_plan: {line}")
    print(f"stepping_plan: {len(used)} spare cells, {len(operations)} operations in {arguments.plan}")


if __name__ == "__main__":
    main()
