#!/usr/bin/env python3
"""Spare cells of the routed layout"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from band_census import read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_m(\d{2})_(.+)$")
MEMBER = re.compile(r"^([a-z0-9]+)_(\d+)$")
CLOCKS = ("clk_core", "clk_fabric")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"PLACED", "FIXED", "FIRM", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                     "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FLOP_PINS = {"CLK", "D", "RESET_B", "SCD", "SCE"}
FUNCTIONS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "a21oi", "o21ai", "mux2", "sdfrtp", "sdfxtp")
CLOCK_GATES = {"dlclkp", "sdlclkp"}


class SpareError(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# DEF reading

def def_statements(text, section, path):
    """Statements of a DEF section, which must hold exactly the count that its header gives."""
    match = re.search(rf"^{section} (\d+) ;[ \t]*\n(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path} has no {section} section")
    statements = [part.strip() for part in re.split(r"\s;[ \t]*(?:\n|$)", match.group(2)) if part.strip()]
    for statement in statements:
        if not statement.startswith("- "):
            raise SpareError(f"{path}: unreadable {section} line '{statement.splitlines()[0][:80]}'")
    if len(statements) != int(match.group(1)):
        raise SpareError(f"{path}: {section} declares {match.group(1)} entries, {len(statements)} read")
    return statements


class Cell:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.centre = None
        self.box = None


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SpareError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise SpareError(f"{path} has no UNITS")
        self.scale = float(units.group(1))
        self.cells = {}
        for statement in def_statements(text, "COMPONENTS", path):
            self._component(statement)
        self.nets = {}
        self.net_of = {}
        for statement in def_statements(text, "NETS", path):
            self._net(statement)

    def _component(self, statement):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise SpareError(f"{self.path}: unreadable component '{statement[:80]}'")
        name, master = unescape(match.group(1)), match.group(2)
        status = x = y = orient = None
        for option in re.split(r"\s*\+\s+", match.group(3).strip())[1:]:
            keyword = option.split()[0]
            if keyword not in COMPONENT_OPTIONS:
                raise SpareError(f"{self.path}: unreadable option '+ {option}' of {name}")
            if keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = re.fullmatch(r"\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", option.strip())
                if not place or place.group(3) not in ORIENTATIONS:
                    raise SpareError(f"{self.path}: unreadable place '+ {option}' of {name}")
                status, orient = keyword, place.group(3)
                x, y = int(place.group(1)) / self.scale, int(place.group(2)) / self.scale
        if master not in self.masters or self.masters[master]["size"] is None:
            raise SpareError(f"{self.path}: no LEF size for {master} of {name}")
        if name in self.cells:
            raise SpareError(f"{self.path}: component {name} appears twice")
        cell = Cell(name, master, status, x, y, orient)
        if status:
            width, height = self.masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell.centre = (x + width / 2, y + height / 2)
            cell.box = (x, y, x + width, y + height)
        self.cells[name] = cell

    def _net(self, statement):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.match(r"-\s+(\S+)(.*)$", head, re.S)
        name = unescape(match.group(1))
        pins = [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(match.group(2))]
        if CONNECTION.sub("", match.group(2)).strip():
            raise SpareError(f"{self.path}: unreadable connections of net {name}")
        for inst, pin in pins:
            if inst == "*" or (inst != "PIN" and inst not in self.cells):
                raise SpareError(f"{self.path}: net {name} connects to unknown instance {inst}")
            if (inst, pin) in self.net_of:
                raise SpareError(f"{self.path}: {inst} {pin} is on nets {self.net_of[(inst, pin)]} and {name}")
            self.net_of[(inst, pin)] = name
        self.nets[name] = pins

    # connectivity
    def direction(self, inst, pin):
        return self.masters[self.cells[inst].master]["pins"].get(pin)

    def pins_of(self, inst, direction):
        pins = self.masters[self.cells[inst].master]["pins"]
        return sorted(pin for pin, kind in pins.items() if kind == direction)

    def is_diode(self, inst):
        return netlist.function_of(self.cells[inst].master) == "diode"

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        """Cell inputs on a net, and its output ports, with antenna diodes left out."""
        driven = bool(self.drivers(net))
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if (inst == "PIN" and driven)
                or (inst != "PIN" and self.direction(inst, pin) == "INPUT" and not self.is_diode(inst))]

    def source(self, net, through):
        """Where a net comes from, back through the cells that through() passes: a port or a cell output,
        with the inversion on the way."""
        inverted = False
        for _ in range(64):
            drivers = self.drivers(net)
            ports = [pin for inst, pin in self.nets.get(net, []) if inst == "PIN"]
            if len(drivers) > 1:
                return None, inverted
            if not drivers:
                return (("PIN", ports[0]) if len(ports) == 1 else None), inverted
            inst, pin = drivers[0]
            step = through(self.cells[inst].master, pin)
            if step is None:
                return (inst, pin), inverted
            inverted ^= step[1]
            net = self.net_of.get((inst, step[0]))
            if net is None:
                return None, inverted
        return None, inverted

    def sinks(self, net):
        """Loads reached from a net through buffers and inverters, each with its inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                step = None if inst == "PIN" else netlist.buffer_pins(self.cells[inst].master)
                if step and pin == step[0]:
                    output = self.net_of.get((inst, step[1]))
                    if output is None:
                        found.append((inst, step[1], inverted ^ step[2]))
                    else:
                        pending.append((output, inverted ^ step[2]))
                else:
                    found.append((inst, pin, inverted))
        return found


def through_repeaters(master, pin):
    step = netlist.buffer_pins(master)
    if step and pin == step[1]:
        return step[0], step[2]
    return None


def through_clock_cells(master, pin):
    if netlist.function_of(master) in CLOCK_GATES and pin == "GCLK":
        return "CLK", False
    return through_repeaters(master, pin)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# other inputs

def read_chains(path):
    """Scan chains in order, and each instance's chain, position and clock port."""
    chains = defaultdict(list)
    places = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise SpareError(f"{path}:{number}: unreadable chain line '{line}'")
        index, name, clock = int(words[0]), unescape(words[1]), words[2]
        if name in places:
            raise SpareError(f"{path}:{number}: {name} is in the chains twice")
        places[name] = (index, len(chains[index]), clock)
        chains[index].append(name)
    if not places:
        raise SpareError(f"{path} holds no chain")
    return chains, places


def read_record(path):
    """Modules of the spare stage's record with their clock, and each listed cell's master and module."""
    modules = {}
    cells = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    module = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "module" and len(words) == 5 and words[2] in CLOCKS:
            module = words[1]
            if module in modules:
                raise SpareError(f"{path}:{number}: module {module} is listed twice")
            modules[module] = words[2]
        elif words[0] in ("cell", "tie") and len(words) == 4 and words[3] == module:
            if words[1] in cells:
                raise SpareError(f"{path}:{number}: cell {words[1]} is listed twice")
            cells[words[1]] = (words[2], words[3])
        else:
            raise SpareError(f"{path}:{number}: unreadable line '{line}'")
    if not modules:
        raise SpareError(f"{path} lists no module")
    return modules, cells


def headings(lines):
    """Section titles with their level, levels numbered in the order their underlines first appear."""
    styles = []
    found = []
    for index in range(len(lines) - 1):
        title, under = lines[index].rstrip(), lines[index + 1].rstrip()
        if not title.strip() or re.fullmatch(r"([=\-~^*+#\"'`])\1*", title):
            continue
        if not re.fullmatch(r"([=\-~^*+#\"'`])\1*", under) or len(under) < len(title):
            continue
        over = index > 0 and lines[index - 1].rstrip() == under
        style = (under[0], over)
        if style not in styles:
            styles.append(style)
        found.append((index, title.strip(), styles.index(style)))
    return found


def list_tables(lines):
    """Rows of each list-table, header row first, markup of literals taken out."""
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip().startswith(".. list-table::"):
            index += 1
            continue
        indent = len(line) - len(line.lstrip())
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip()
                                      or len(lines[index]) - len(lines[index].lstrip()) > indent):
            text = lines[index].strip()
            if text.startswith("* -"):
                rows.append([text[3:].strip()])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:].strip())
            elif text and rows:
                rows[-1][-1] += " " + text
            elif text and not text.startswith(":"):
                raise SpareError(f"unreadable list-table line '{text}'")
            index += 1
        tables.append([[cell.replace("``", "").strip() for cell in row] for row in rows])
    return tables


def read_specification(path):
    """The spare mix (master to count a module) and, by clock, the module count and the least spare flops."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    sections = headings(lines)
    start = [entry for entry in sections if entry[1] == "Spare cells"]
    if len(start) != 1:
        raise SpareError(f"{path} has {len(start)} sections 'Spare cells'")
    first, _, level = start[0]
    end = next((index for index, _, other in sections if index > first and other <= level), len(lines))
    mix = {}
    modules = {}
    for rows in list_tables(lines[first:end]):
        header = rows[0] if rows else []
        if header[:2] == ["Cell", "Per module"]:
            for row in rows[1:]:
                if len(row) < 2 or not row[1].isdigit():
                    raise SpareError(f"{path}: unreadable mix row {row}")
                mix[row[0]] = int(row[1])
        elif header[:3] == ["Modules", "Count", "Spare flops"]:
            for row in rows[1:]:
                least = re.fullmatch(r"at least (\d+)", row[2]) if len(row) > 2 else None
                if row[0] not in CLOCKS or not row[1].replace(",", "").isdigit() or not least:
                    raise SpareError(f"{path}: unreadable module row {row}")
                modules[row[0]] = (int(row[1].replace(",", "")), int(least.group(1)))
    if not mix:
        raise SpareError(f"{path}: no table of cells per module in section 'Spare cells'")
    if sorted(modules) != sorted(CLOCKS):
        raise SpareError(f"{path}: no table of modules for both clocks in section 'Spare cells'")
    return mix, modules


# spare cells of the layout

def spare_modules(layout, findings):
    """Spare cells by module, with each cell's function and index checked against its master."""
    modules = defaultdict(dict)
    indices = defaultdict(list)
    for name, cell in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        member = MEMBER.match(match.group(2)) if match else None
        module = f"spare_m{match.group(1)}" if match else None
        function = netlist.function_of(cell.master)
        if match and match.group(2) == "tie":
            if function != "conb":
                findings.append(f"{name} is a {cell.master}, not a tie cell")
        elif not member:
            findings.append(f"{name} does not follow the spare cells' naming")
            continue
        elif member.group(1) != function:
            findings.append(f"{name} is a {cell.master}, not a {member.group(1)}")
        else:
            indices[(module, function)].append(int(member.group(2)))
        if cell.centre is None:
            findings.append(f"{name} is not placed")
            continue
        modules[module][name] = cell
    for (module, function), numbers in sorted(indices.items()):
        if sorted(numbers) != list(range(len(numbers))):
            findings.append(f"{module}'s {function} cells are numbered {sorted(numbers)}, not from 0 in turn")
    numbers = sorted(int(module[-2:]) for module in modules)
    if numbers != list(range(len(numbers))):
        findings.append(f"the modules are numbered {', '.join(f'{n:02d}' for n in numbers)}, not from 00 in turn")
    return modules


def is_flop(master):
    return bool(netlist.FLOP.search(master))


def clock_leaf(layout, name):
    """The leaf net and buffer of a flop, the port they come from and a finding, if any."""
    leaf = layout.net_of.get((name, "CLK"))
    if leaf is None:
        return None, None, None, "CLK is open"
    drivers = layout.drivers(leaf)
    if len(drivers) != 1 or not drivers[0][0].startswith("clkbuf_") \
            or through_repeaters(layout.cells[drivers[0][0]].master, drivers[0][1]) is None:
        return leaf, None, None, f"CLK is on {leaf}, which no clock buffer clkbuf_* drives"
    buffer = drivers[0][0]
    source, inverted = layout.source(leaf, through_clock_cells)
    if source is None or source[0] != "PIN":
        stop = f"stops at {' '.join(source)}" if source else "has no single driver on the way"
        return leaf, buffer, None, f"the leaf {leaf} {stop}, not at a clock port through buffers and clock gates"
    if inverted:
        return leaf, buffer, source[1], f"the leaf {leaf} is inverted from {source[1]}"
    return leaf, buffer, source[1], None


def read_used(path):
    """The spare cells that a metal change puts to use, from its plan."""
    used = set()
    if path:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["gate"] and len(fields) > 1:
                    used.add(fields[1])
                elif fields[:1] == ["register"] and len(fields) > 2:
                    used.add(fields[2])
        if not used:
            raise SpareError(f"{path} names no spare cell in use")
    return used


def write_list(layout, chains_path, output, used=frozenset()):
    """The hand-off list: one row a spare cell, the tie cells included."""
    _, places = read_chains(chains_path)
    findings = []
    modules = spare_modules(layout, findings)
    rows = []
    for module in sorted(modules):
        for name, cell in sorted(modules[module].items(), key=lambda item: spare_order(item[0])):
            leaf = buffer = chain = position = "-"
            if is_flop(cell.master):
                leaf, buffer, _, finding = clock_leaf(layout, name)
                if finding:
                    findings.append(f"{name}: {finding}")
                if name not in places:
                    findings.append(f"{name} is in no scan chain")
                else:
                    chain, position = places[name][0], places[name][1]
            rows.append((name, cell.master, module, f"{cell.centre[0]:.3f}", f"{cell.centre[1]:.3f}",
                         leaf or "-", buffer or "-", str(chain), str(position), "used" if name in used else "free"))
    missing = sorted(used - {row[0] for row in rows})
    if missing:
        findings.append(f"the change names cells that are no spares: {', '.join(missing)}")
    for finding in findings:
        say(f"FAIL {finding}")
    if not rows or findings:
        say(f"FAIL, no list written: {len(findings)} finding{'s' if len(findings) != 1 else ''} on {len(rows)} cells")
        return 1
    header = ("# instance", "cell", "module", "x_um", "y_um", "clock_leaf", "leaf_buffer", "chain", "position", "use")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        for row in [header] + rows:
            handle.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    flops = sum(1 for row in rows if row[7] != "-")
    say(f"{len(rows)} cells of {len(modules)} modules, {flops} of them flops, {len(used)} in use, written to {output}")
    return 0


def spare_order(name):
    """Cells of a module in the order of the mix, the tie cell last."""
    match = SPARE.match(name)
    member = MEMBER.match(match.group(2)) if match else None
    if not member:
        return (len(FUNCTIONS) + 1, name, 0)
    function = member.group(1)
    rank = FUNCTIONS.index(function) if function in FUNCTIONS else len(FUNCTIONS)
    return (rank, function, int(member.group(2)))


# checks

class Check:
    def __init__(self, layout, modules, clocks, findings):
        self.layout = layout
        self.modules = modules
        self.clocks = clocks
        self.findings = findings

    def fail(self, text):
        self.findings.append(text)
        say(f"FAIL {text}")

    def counts(self, mix, specified):
        """Every module holds the mix, and each clock has its modules and spare flops."""
        for module, cells in sorted(self.modules.items()):
            held = Counter(cell.master for cell in cells.values())
            for master in sorted(set(held) | set(mix)):
                if held[master] != mix.get(master, 0):
                    self.fail(f"{module} holds {held[master]} {master}, the mix {mix.get(master, 0)}")
        for clock in CLOCKS:
            names = [module for module in self.modules if self.clocks.get(module) == clock]
            flops = sum(1 for module in names for cell in self.modules[module].values() if is_flop(cell.master))
            count, least = specified[clock]
            say(f"{clock}: {len(names)} modules ({count} specified), {flops} spare flops (at least {least})")
            if len(names) != count:
                self.fail(f"{clock} has {len(names)} modules, the specification {count}")
            if flops < least:
                self.fail(f"{clock} has {flops} spare flops, under the specification's {least}")

    def record(self, record_modules, record_cells):
        """The layout holds the spare stage's record, cell for cell."""
        for module in sorted(set(record_modules) - set(self.modules)):
            self.fail(f"{module} of the record has no cell in the layout")
        for module in sorted(set(self.modules) - set(record_modules)):
            self.fail(f"{module} is not in the record, so its clock is unknown")
        placed = {name: (cell.master, module) for module, cells in self.modules.items() for name, cell in cells.items()}
        for name, entry in sorted(record_cells.items()):
            if name not in placed:
                self.fail(f"{name} of the record is not in the layout")
            elif placed[name] != entry:
                self.fail(f"{name} is a {placed[name][0]} of {placed[name][1]}, the record a {entry[0]} of {entry[1]}")
        for name in sorted(set(placed) - set(record_cells)):
            self.fail(f"{name} is not in the record")

    def distances(self, design_cells, cell_reach, register_reach, fabric_reach):
        layout = self.layout
        centres = {module: (sum(cell.centre[0] for cell in cells.values()) / len(cells),
                            sum(cell.centre[1] for cell in cells.values()) / len(cells))
                   for module, cells in self.modules.items() if cells}
        if not centres:
            self.fail("no spare module to measure from")
            return

        # measure every synthesized cell to its nearest module
        worst = (-1.0, None, None)
        far = 0
        for name in design_cells:
            centre = layout.cells[name].centre
            module = min(centres, key=lambda key: distance(centre, centres[key]))
            reach = distance(centre, centres[module])
            worst = max(worst, (reach, name, module))
            if reach > cell_reach:
                far += 1
                self.fail(f"{name} lies {reach:.1f} um from the nearest module centre ({module}), over {cell_reach} um")
        say(f"synthesized cells: the farthest, {worst[1]}, lies {worst[0]:.1f} um from {worst[2]}'s centre "
            f"(limit {cell_reach} um, {len(design_cells)} cells, {far} over)")

        # trace every register's clock
        spares = {name for cells in self.modules.values() for name in cells}
        registers = defaultdict(list)
        for name, cell in sorted(layout.cells.items()):
            if name in spares or not is_flop(cell.master) or cell.centre is None:
                continue
            net = layout.net_of.get((name, "CLK")) or layout.net_of.get((name, "GATE"))
            source = layout.source(net, through_clock_cells)[0] if net else None
            if source is None or source[0] != "PIN" or source[1] not in CLOCKS:
                self.fail(f"register {name}'s clock goes back to no clock port")
                continue
            registers[source[1]].append(name)
        say(f"registers: {len(registers['clk_core'])} on clk_core, {len(registers['clk_fabric'])} on clk_fabric")

        # measure clk_core registers to the nearest clk_core spare flop
        flops = [(name, cell.centre) for module, cells in self.modules.items() if self.clocks.get(module) == "clk_core"
                 for name, cell in cells.items() if is_flop(cell.master)]
        if not flops:
            self.fail("no clk_core spare flop to measure the clk_core registers from")
        else:
            worst = (-1.0, None, None)
            for name in registers["clk_core"]:
                centre = layout.cells[name].centre
                flop, place = min(flops, key=lambda item: distance(centre, item[1]))
                reach = distance(centre, place)
                worst = max(worst, (reach, name, flop))
                if reach > register_reach:
                    self.fail(f"clk_core register {name} lies {reach:.1f} um from the nearest clk_core spare flop "
                              f"({flop}), over {register_reach} um")
            say(f"clk_core registers: the farthest, {worst[1]}, lies {worst[0]:.1f} um from {worst[2]} "
                f"(limit {register_reach} um)")

        # measure clk_fabric modules to the nearest clk_fabric register
        fabric = [module for module in sorted(centres) if self.clocks.get(module) == "clk_fabric"]
        if fabric and not registers["clk_fabric"]:
            self.fail("no clk_fabric register to measure the clk_fabric modules from")
        elif fabric:
            worst = (-1.0, None, None)
            for module in fabric:
                register = min(registers["clk_fabric"],
                               key=lambda name: distance(centres[module], layout.cells[name].centre))
                reach = distance(centres[module], layout.cells[register].centre)
                worst = max(worst, (reach, module, register))
                if reach > fabric_reach:
                    self.fail(f"{module} lies {reach:.1f} um from the nearest clk_fabric register ({register}), "
                              f"over {fabric_reach} um")
            say(f"clk_fabric modules: the farthest, {worst[1]}, lies {worst[0]:.1f} um from {worst[2]} "
                f"(limit {fabric_reach} um)")

    def ties(self, used=frozenset()):
        """Inputs on the module's tie nets, outputs open, and the tie nets holding nothing else. A cell in use
        may hold any of its pins on a tie net."""
        layout = self.layout
        inputs_seen = outputs_seen = 0
        for module, cells in sorted(self.modules.items()):
            low, high, tie = f"{module}_lo", f"{module}_hi", f"{module}_tie"
            if tie not in cells:
                self.fail(f"{module} has no tie cell {tie}")
            else:
                for pin, net in (("LO", low), ("HI", high)):
                    if layout.net_of.get((tie, pin)) != net:
                        self.fail(f"{tie} {pin} is on {layout.net_of.get((tie, pin))}, not {net}")
            expected = {low: set(), high: set()}
            for name, cell in sorted(cells.items()):
                if name == tie or name in used:
                    continue
                inputs = layout.pins_of(name, "INPUT")
                if is_flop(cell.master):
                    for pin in inputs:
                        if pin not in FLOP_PINS:
                            self.fail(f"{name} has an input {pin} that no rule covers")
                    tied = [("D", low)] + ([("RESET_B", high)] if "RESET_B" in inputs else [])
                else:
                    tied = [(pin, low) for pin in inputs]
                for pin, net in tied:
                    inputs_seen += 1
                    expected[net].add((name, pin))
                    if layout.net_of.get((name, pin)) != net:
                        self.fail(f"{name} {pin} is on {layout.net_of.get((name, pin))}, not {net}")
                if not is_flop(cell.master):
                    for pin in layout.pins_of(name, "OUTPUT"):
                        outputs_seen += 1
                        net = layout.net_of.get((name, pin))
                        others = [entry for entry in layout.nets.get(net, []) if entry != (name, pin)
                                  and not (entry[0] != "PIN" and layout.is_diode(entry[0]))]
                        if others:
                            self.fail(f"{name} {pin} is not open: {net} reaches "
                                      + ", ".join(" ".join(entry) for entry in others[:4]))
            for net, pins in expected.items():
                extra = [entry for entry in layout.nets.get(net, []) if entry not in pins and entry != (tie, "LO")
                         and entry != (tie, "HI") and entry[0] not in used
                         and not (entry[0] != "PIN" and layout.is_diode(entry[0]))]
                if extra:
                    self.fail(f"{net} also reaches " + ", ".join(" ".join(entry) for entry in extra[:4]))
        say(f"ties: {inputs_seen} tied inputs and {outputs_seen} open outputs checked in {len(self.modules)} modules")

    def flops(self, chains, places, used=frozenset()):
        """Each spare flop on a leaf of its module's clock, in its chain, and on the scan enable. A flop in use
        keeps its chain and may drive more."""
        layout = self.layout
        count = 0
        for module, cells in sorted(self.modules.items()):
            clock = self.clocks.get(module)
            for name, cell in sorted(cells.items()):
                if not is_flop(cell.master):
                    continue
                count += 1
                leaf, _, port, finding = clock_leaf(layout, name)
                if finding:
                    self.fail(f"{name}: {finding}")
                elif port != clock:
                    self.fail(f"{name} is on the leaf {leaf} of {port}, its module's clock is {clock}")

                enable = layout.net_of.get((name, "SCE"))
                source, inverted = layout.source(enable, through_repeaters) if enable else (None, False)
                if source != ("PIN", "scan_en") or inverted:
                    self.fail(f"{name} SCE is on {enable}, which does not come from scan_en through buffers")

                if name not in places:
                    self.fail(f"{name} is in no scan chain of the record")
                    continue
                index, position, recorded = places[name]
                chain = chains[index]
                if recorded != clock:
                    self.fail(f"{name} is recorded in chain {index} with {recorded}, its module's clock is {clock}")
                data = layout.net_of.get((name, "SCD"))
                source = layout.source(data, through_repeaters)[0] if data else None
                previous = ("PIN", f"scan_in[{index}]") if position == 0 else (chain[position - 1], "Q")
                if source != previous:
                    self.fail(f"{name} SCD comes from {' '.join(source) if source else 'nothing'}, "
                              f"not {' '.join(previous)}")
                output = layout.net_of.get((name, "Q"))
                sinks = sorted((inst, pin) for inst, pin, _ in layout.sinks(output)) if output else []
                last = position == len(chain) - 1
                following = ("PIN", f"scan_out[{index}]") if last else (chain[position + 1], "SCD")
                if (sinks != [following] and name not in used) or following not in sinks:
                    reached = ", ".join(" ".join(entry) for entry in sinks[:4]) or "nothing"
                    self.fail(f"{name} Q reaches {reached}, not {' '.join(following)} alone")
                if last and "RESET_B" not in layout.pins_of(name, "INPUT"):
                    self.fail(f"chain {index} ends on {name}, a spare flop without reset")
        say(f"flops: {count} spare flops checked for their clock leaf, scan enable and chain")

    def start(self, start_layout, used=frozenset()):
        """Every spare of the start layout, in its place, and with its connections unless it is in use. A cell
        in use must have changed."""
        layout = self.layout
        count = 0
        for name, cell in sorted(start_layout.cells.items()):
            if not SPARE.match(name):
                continue
            count += 1
            now = layout.cells.get(name)
            if now is None:
                self.fail(f"{name} of the start layout is gone")
                continue
            before = (cell.master, cell.x, cell.y, cell.orient)
            after = (now.master, now.x, now.y, now.orient)
            if before != after:
                self.fail(f"{name} was {' '.join(map(str, before))}, now {' '.join(map(str, after))}")
                continue
            outputs = layout.pins_of(name, "OUTPUT")
            if name in used:
                if all(start_layout.net_of.get((name, pin)) == layout.net_of.get((name, pin))
                       for pin in layout.pins_of(name, "INPUT") + outputs):
                    self.fail(f"{name} is named in use but keeps every connection of the start layout")
                continue
            for pin in layout.pins_of(name, "INPUT") + outputs:
                net_before, net_after = start_layout.net_of.get((name, pin)), layout.net_of.get((name, pin))
                if net_before != net_after:
                    self.fail(f"{name} {pin} was on {net_before}, now on {net_after}")
                elif pin in outputs and not is_flop(cell.master) and net_before is not None:
                    loads_before = sorted(entry for entry in start_layout.loads(net_before) if entry[0] not in used)
                    loads_after = sorted(entry for entry in layout.loads(net_after) if entry[0] not in used)
                    if loads_before != loads_after:
                        self.fail(f"{name} {pin}'s net {net_after} reached {len(loads_before)} inputs, "
                                  f"now {len(loads_after)}")
        if count == 0:
            self.fail(f"the start layout {start_layout.path} holds no spare cell")
        say(f"start layout: {count} spare cells compared")


def check(arguments, masters):
    findings = []
    mix, specified = read_specification(arguments.spec)
    say(f"{arguments.spec}: {sum(mix.values())} cells a module; "
        + ", ".join(f"{clock} {count} modules, at least {least} flops" for clock, (count, least) in specified.items()))
    record_modules, record_cells = read_record(arguments.record)
    chains, places = read_chains(arguments.chains)
    design = netlist.Netlist(arguments.netlist)
    layout = Layout(arguments.def_file, masters)
    say(f"{arguments.def_file}: {len(layout.cells)} components, {len(layout.nets)} nets")

    modules = spare_modules(layout, findings)
    for finding in findings:
        say(f"FAIL {finding}")
    total = sum(len(cells) for cells in modules.values())
    say(f"{total} spare cells in {len(modules)} modules")
    checker = Check(layout, modules, record_modules, findings)
    checker.record(record_modules, record_cells)
    checker.counts(mix, specified)

    # measure the synthesized cells, macros left out
    design_cells = []
    missing = 0
    macros = 0
    for name in design.instances:
        cell = layout.cells.get(name)
        if cell is None:
            missing += 1
        elif (masters[cell.master]["class"] or "").startswith("BLOCK"):
            macros += 1
        elif cell.centre is None:
            checker.fail(f"{name} of the synthesized netlist is not placed")
        else:
            design_cells.append(name)
    # Repair puts buffers at the macro pins into the rows of the channels between macros and between a macro
    # and the core edge, and moves some drivers of those pins there too. Cells there are left out.
    blocks = [cell for cell in layout.cells.values()
              if (masters[cell.master]["class"] or "").startswith("BLOCK") and cell.box is not None]
    middle = sum((cell.box[1] + cell.box[3]) / 2 for cell in blocks) / len(blocks) if blocks else 0.0

    def in_channel(x, y):
        beside = [box for box in (cell.box for cell in blocks) if box[1] < y < box[3]]
        between = any(box[2] <= x for box in beside) and any(box[0] >= x for box in beside)
        outside = any(box[0] < x < box[2] and ((y < box[1] < middle) or (middle < box[3] < y))
                      for box in (cell.box for cell in blocks))
        return between or outside
    channel_cells = [name for name in design_cells if in_channel(*layout.cells[name].centre)]
    design_cells = [name for name in design_cells if name not in set(channel_cells)]
    say(f"{arguments.netlist}: {len(design.instances)} cells, {len(design_cells)} placed standard cells measured, "
        f"{macros} macros left out, {missing} not in the layout, {len(channel_cells)} in the rows of channels left out"
        + (f" ({', '.join(channel_cells[:6])}{' ...' if len(channel_cells) > 6 else ''})" if channel_cells else ""))
    if not blocks:
        say("no macro in the layout, so no cell lies in a channel")
    if not design_cells:
        checker.fail("no cell of the synthesized netlist is in the layout")
    checker.distances(design_cells, arguments.cell_reach, arguments.register_reach, arguments.fabric_reach)

    used = read_used(arguments.used)
    unknown = sorted(name for name in used if not any(name in cells for cells in modules.values()))
    if unknown:
        checker.fail(f"the change names cells that are no spares: {', '.join(unknown)}")
    if used:
        say(f"{len(used)} spare cells in use: {', '.join(sorted(used))}")
        if not arguments.start:
            checker.fail("cells in use are checked against a start layout, and none is given")
    checker.ties(used)
    checker.flops(chains, places, used)
    if arguments.start:
        checker.start(Layout(arguments.start, masters), used)

    if findings:
        say(f"FAIL, {len(findings)} finding{'s' if len(findings) > 1 else ''} on {total} spare cells")
        return 1
    say(f"PASS, {total} spare cells in {len(modules)} modules")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout: the hand-off list and the check")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the hand-off list of the spare cells")
    checking = commands.add_parser("check", help="check the spare cells against the specification")
    for command in (listing, checking):
        command.add_argument("def_file")
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--chains", required=True, help="the scan stitch's chain record")
    listing.add_argument("--output", required=True)
    listing.add_argument("--used", help="the plan of a metal change, which names the spare cells that it uses")
    checking.add_argument("--record", required=True, help="the spare stage's record of modules and cells")
    checking.add_argument("--netlist", required=True, help="the synthesized netlist")
    checking.add_argument("--spec", required=True, help="the specification, with its section Spare cells")
    checking.add_argument("--start", help="the first revision's DEF, for a layout built on it")
    checking.add_argument("--used", help="the plan of a metal change, which names the spare cells that it uses")
    checking.add_argument("--cell-reach", type=float, required=True, help="um from a synthesized cell to a module")
    checking.add_argument("--register-reach", type=float, required=True,
                          help="um from a clk_core register to a clk_core spare flop")
    checking.add_argument("--fabric-reach", type=float, required=True,
                          help="um from a clk_fabric module to a clk_fabric register")
    arguments = parser.parse_args()

    for path in arguments.lef:
        if not os.path.isfile(path):
            raise SpareError(f"no LEF {path}")
    masters = read_lefs(arguments.lef)
    if arguments.command == "list":
        return write_list(Layout(arguments.def_file, masters), arguments.chains, arguments.output,
                          read_used(arguments.used))
    return check(arguments, masters)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpareError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)
