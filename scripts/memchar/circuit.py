#!/usr/bin/env python3
# SRAM macro circuit for characterization

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"
MODELS = PDK_ROOT / "sky130A/libs.tech/combined/sky130.lib.spice"
MAGICRC = PDK_ROOT / "sky130A/libs.tech/magic/sky130A.magicrc"
TECH = PDK_ROOT / "sky130A/libs.tech/magic/sky130A.tech"
HERE = Path(__file__).resolve().parent
BUILD = Path("build/memchar/circuit")

MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {
        "words": 512, "word_size": 32, "rows": 128, "columns": 128,
        "words_per_row": 4, "address_bits": 9, "column_address_bits": 2,
        "row_address_bits": 7, "write_size": 8,
    },
    "sky130_sram_1kbyte_1rw1r_32x256_8": {
        "words": 256, "word_size": 32, "rows": 128, "columns": 64,
        "words_per_row": 2, "address_bits": 8, "column_address_bits": 1,
        "row_address_bits": 7, "write_size": 8,
    },
}

CORNERS = {
    "ss_100C_1v60": {"models": "ss", "voltage": 1.60, "temperature": 100.0},
    "tt_025C_1v80": {"models": "tt", "voltage": 1.80, "temperature": 25.0},
    "ff_n40C_1v95": {"models": "ff", "voltage": 1.95, "temperature": -40.0},
}

BIT_LINES = ("bl0", "br0", "bl1", "br1")


def log(message):
    print(f"circuit: {message}", file=sys.stderr, flush=True)


# kit netlist

class Subckt:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.lines = []
        self.instances = []

    def devices(self):
        return [i for i in self.instances if i[2].startswith("sky130_fd_pr__")]


def read_netlist(path):
    text = Path(path).read_text()
    lines = []
    for raw in text.splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw.rstrip())

    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or line.startswith("*"):
            continue
        key = words[0].lower()
        if key == ".subckt":
            name = words[1].lower()
            ports = [w.lower() for w in words[2:] if "=" not in w]
            current = Subckt(name, ports)
            subckts[name] = current
        elif key == ".ends":
            current = None
        elif current is not None:
            current.lines.append(line)
            if key.startswith("x"):
                nodes = [w for w in words[1:] if "=" not in w]
                params = " ".join(w for w in words[1:] if "=" in w)
                current.instances.append((words[0].lower(), [n.lower() for n in nodes[:-1]],
                                          nodes[-1].lower(), params))
            elif key[0] in "cr":
                current.instances.append((words[0].lower(), [words[1].lower(), words[2].lower()],
                                          key[0], words[3]))
    return subckts


_kit_cache = {}


def kit(macro):
    if macro not in _kit_cache:
        _kit_cache[macro] = read_netlist(KIT / "spice" / f"{macro}.spice")
    return _kit_cache[macro]


def ports(macro):
    text = (KIT / "spice" / f"{macro}.spice").read_text()
    match = re.search(rf"^\.SUBCKT\s+{re.escape(macro)}\s+([^\n]*)", text, re.M | re.I)
    return match.group(1).split()


def find_instance(subckt, cell):
    found = [i for i in subckt.instances if i[2] == cell]
    return found


def child_ports(netlist, instance, net):
    # formal ports of an instance's cell that a parent net reaches
    cell = netlist[instance[2]]
    return [cell.ports[k] for k, n in enumerate(instance[1]) if n == net]


def parent_net(netlist, instance, port):
    cell = netlist[instance[2]]
    return instance[1][cell.ports.index(port)]


# switch-level logic

def flatten(netlist, cell, prefix, mapping, out):
    subckt = netlist[cell]
    for name, nodes, child, _ in subckt.instances:
        if child in ("c", "r"):
            continue
        local = [mapping.get(n, prefix + n) for n in nodes]
        if child.startswith("sky130_fd_pr__"):
            kind = "p" if "pfet" in child else "n"
            out.append((kind, local[0], local[1], local[2]))
        elif child in netlist:
            inner = dict(zip(netlist[child].ports, local))
            for net in ("vdd", "gnd", "vccd1", "vssd1"):
                if net in mapping:
                    inner.setdefault(net, mapping[net])
            flatten(netlist, child, f"{prefix}{name}.", inner, out)
    return out


def evaluate(devices, inputs, vdd="vdd", gnd="gnd"):
    values = dict(inputs)
    values[vdd] = 1
    values[gnd] = 0
    for _ in range(100):
        parent = {}

        def root(x):
            while parent.get(x, x) != x:
                parent[x] = parent.get(parent[x], parent[x])
                x = parent[x]
            return x

        for kind, drain, gate, source in devices:
            if values.get(gate) == (1 if kind == "n" else 0):
                a, b = root(drain), root(source)
                if a != b:
                    parent[a] = b
        high, low = root(vdd), root(gnd)
        changed = False
        nets = {d for _, d, _, s in devices} | {s for _, _, _, s in devices}
        for net in nets:
            if net in inputs or net in (vdd, gnd):
                continue
            r = root(net)
            value = 1 if r == high and r != low else 0 if r == low and r != high else values.get(net)
            if values.get(net) != value:
                values[net] = value
                changed = True
        if not changed:
            return values
    raise RuntimeError("logic did not settle")


# address map

def hierarchy(macro):
    netlist = kit(macro)
    top = netlist[macro]
    bank = find_instance(top, "bank")[0]
    array = find_instance(netlist["bank"], "replica_bitcell_array")[0]
    core = find_instance(netlist["replica_bitcell_array"], "bitcell_array")[0]
    return bank, array, core


def cell_position(instance):
    match = re.match(r"xbit_r(\d+)_c(\d+)$", instance[0])
    return int(match.group(1)), int(match.group(2))


def register_map(netlist, top):
    # data input to output of every flop on the top level
    through = {}
    for name, nodes, cell, _ in top.instances:
        subckt = netlist.get(cell)
        if subckt is None:
            continue
        for _, inner_nodes, inner_cell, _ in subckt.instances:
            if inner_cell != "sky130_fd_bd_sram__openram_dff":
                continue
            d, q = inner_nodes[0], inner_nodes[1]
            if d in subckt.ports and q in subckt.ports:
                outer = dict(zip(subckt.ports, nodes))
                through[outer[d]] = outer[q]
    return through


_map_cache = {}


def address_map(macro, port=0):
    """(row, column) of every (address, bit), for one port."""
    key = (macro, port)
    if key in _map_cache:
        return _map_cache[key]
    spec = MACROS[macro]
    netlist = kit(macro)
    top = netlist[macro]
    bank_inst, array_inst, core_inst = hierarchy(macro)
    bank = netlist["bank"]
    through = register_map(netlist, top)
    core = netlist["bitcell_array"]

    # bank nets of the array's word lines and bit lines
    array_to_bank = dict(zip(netlist["replica_bitcell_array"].ports, array_inst[1]))
    core_to_array = dict(zip(core.ports, core_inst[1]))
    core_to_bank = {p: array_to_bank.get(n) for p, n in core_to_array.items()}
    wl_cells = defaultdict(list)
    bl_cells = defaultdict(list)
    for inst in core.instances:
        if inst[2] != "sky130_fd_bd_sram__openram_dp_cell":
            continue
        pins = dict(zip(netlist[inst[2]].ports, inst[1]))
        wl_cells[core_to_bank[pins[f"wl{port}"]]].append(inst)
        bl_cells[core_to_bank[pins[f"bl{port}"]]].append(inst)

    # address decode, bank level
    bank_of_top = {net: formal for formal, net in zip(bank.ports, bank_inst[1])}
    decoders = [i for i in bank.instances if i[2].startswith(("port_address", "pinvbuf", "hierarchical_predecode"))
                and any(n.startswith(f"addr{port}_") for n in i[1])]
    devices = []
    for inst in decoders:
        mapping = dict(zip(netlist[inst[2]].ports, inst[1]))
        flatten(netlist, inst[2], inst[0] + ".", mapping, devices)
    port_data = [i for i in bank.instances if i[2].startswith("port_data")
                 and f"dout{port}_0" in i[1]][0]
    pd = netlist[port_data[2]]
    pd_outer = dict(zip(pd.ports, port_data[1]))
    mux = [i for i in pd.instances if i[2].startswith("column_mux_array")]
    sense = [i for i in pd.instances if i[2].startswith("sense_amp_array")][0]
    sense_cell = netlist[sense[2]]

    table = {}
    for address in range(spec["words"]):
        inputs = {}
        for b in range(spec["address_bits"]):
            pin = f"addr{port}[{b}]"
            value = (address >> b) & 1
            inputs[bank_of_top[through[pin]]] = value
        inputs[f"wl_en{port}"] = 1
        values = evaluate(devices, inputs)
        rows = [net for net in wl_cells if values.get(net) == 1]
        if len(rows) != 1:
            raise RuntimeError(f"address {address}: {len(rows)} word lines")
        row_cells = {inst[0]: inst for inst in wl_cells[rows[0]]}
        for bit in range(spec["word_size"]):
            # follow dout back through the sense amplifier and the column mux
            net = bank_of_top[f"dout{port}[{bit}]"]
            pd_net = [p for p, n in pd_outer.items() if n == net][0]
            data_port = child_ports(netlist, sense, pd_net)[0]
            amp = [i for i in sense_cell.instances if i[1][2] == data_port][0]
            bl_out = parent_net(netlist, sense, amp[1][0])
            columns = []
            if mux:
                mux_inst = mux[0]
                mux_cell = netlist[mux_inst[2]]
                outer = dict(zip(mux_cell.ports, mux_inst[1]))
                for inner in mux_cell.instances:
                    pins = dict(zip(netlist[inner[2]].ports, inner[1]))
                    if outer[pins["bl_out"]] != bl_out:
                        continue
                    if values.get(pd_outer[outer[pins["sel"]]]) == 1:
                        columns.append(pd_outer[outer[pins["bl"]]])
            else:
                columns.append(pd_outer[bl_out])
            if len(columns) != 1:
                raise RuntimeError(f"address {address} bit {bit}: {len(columns)} columns")
            cells = [i for i in bl_cells[columns[0]] if i[0] in row_cells]
            table[(address, bit)] = cell_position(cells[0])
    _map_cache[key] = table
    return table


def location(macro, address, bit):
    return address_map(macro, 0)[(address, bit)]


def storage_nodes(macro, address, bit):
    row, column = location(macro, address, bit)
    bank, array, core = hierarchy(macro)
    path = f"xmacro.{bank[0]}.{array[0]}.{core[0]}.xbit_r{row}_c{column}"
    return f"{path}.q", f"{path}.q_bar"


def corner_lines(corner):
    spec = CORNERS[corner]
    return [f".lib {MODELS} {spec['models']}", f".temp {spec['temperature']}"]


def initial_words(macro, words, corner="tt_025C_1v80"):
    supply = CORNERS[corner]["voltage"]
    lines = []
    for address, value in sorted(words.items()):
        for bit in range(MACROS[macro]["word_size"]):
            q, q_bar = storage_nodes(macro, address, bit)
            one = (value >> bit) & 1
            lines.append(f".ic v({q})={supply if one else 0} v({q_bar})={0 if one else supply}")
    return lines


# bit-line load of one cell

def cell_load(corner, out):
    path = Path(out) / f"cell_load.{corner}.json"
    if path.exists():
        return json.loads(path.read_text())
    spec = CORNERS[corner]
    supply = spec["voltage"]
    cell = kit(next(iter(MACROS)))["sky130_fd_bd_sram__openram_dp_cell"]
    log(f"measuring bit-line load of one cell at {corner}")
    deck = [f"* bit-line charge of an unselected cell, {corner}"] + corner_lines(corner)
    deck.append(f".subckt cell {' '.join(cell.ports)}")
    deck += cell.lines
    deck.append(".ends")
    deck.append(f"vdd vdd 0 {supply}")
    for state in (0, 1):
        lines = " ".join(f"{line}_{state}" for line in BIT_LINES)
        deck.append(f"xcell{state} {lines} 0 0 vdd 0 cell")
        for line in BIT_LINES:
            deck.append(f"v{line}_{state} {line}_{state} 0 pwl(0 0 1n 0 3n {supply} 6n {supply})")
            deck.append(f".measure tran q{line}_{state} integ i(v{line}_{state}) from=1n to=5n")
        deck.append(f".ic v(xcell{state}.q)={supply * state} v(xcell{state}.q_bar)={supply * (1 - state)}")
    deck += [".tran 5p 5n uic", ".end"]
    result = run_measures(deck)
    load = {}
    for line in BIT_LINES:
        charge = [-result[f"q{line}_{state}"] for state in (0, 1)]
        load[line] = sum(charge) / 2 / supply
    Path(out).mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(load, indent=1))
    return load


def run_measures(deck):
    with tempfile.TemporaryDirectory() as folder:
        deck_path = Path(folder) / "deck.sp"
        deck_path.write_text("\n".join(deck) + "\n")
        run = subprocess.run(["ngspice", "-b", str(deck_path)], capture_output=True, text=True, cwd=folder)
    result = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^\s*(\w+)\s*=\s*([-+0-9.eE]+)", line)
        if match:
            result[match.group(1).lower()] = float(match.group(2))
    return result


# extracted wiring

SUPPLIES = {"vdd", "gnd", "vccd1", "vssd1", "vsubs", "0"}


def run_magic(macro, folder):
    folder.mkdir(parents=True, exist_ok=True)
    log(f"extracting {macro} with Magic (a few minutes)")
    environment = dict(os.environ, MACRO=macro, OUT=str(folder), PDK_ROOT=str(PDK_ROOT))
    with open(folder / "magic.log", "w") as handle:
        subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(MAGICRC), str(HERE / "extract.tcl")],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=folder, check=True)


def kit_name(macro, name, netlist):
    name = name.lower()
    prefix = macro + "_"
    if name.startswith(prefix):
        name = name[len(prefix):]
    if name in netlist:
        return name
    if name.startswith("sky130_fd_bd_sram__"):
        base = re.sub(r"_\d+$", "", name)
        if base in netlist:
            return base
    return None


def femtofarads(value):
    scale = {"a": 1e-3, "f": 1.0, "p": 1e3, "n": 1e6, "u": 1e9}
    value = value.lower()
    if value[-1] in scale:
        return float(value[:-1]) * scale[value[-1]]
    return float(value) * 1e15


# zero-bias junction capacitance per area (F/m2) and per perimeter (F/m)
JUNCTION = {"n": (1.35e-3, 3.67e-11), "p": (0.74e-3, 9.9e-11)}
JUNCTION_BIAS = 0.6


def net_caps(subckt):
    caps = defaultdict(float)
    for _, nodes, kind, value in subckt.instances:
        if kind == "c":
            for net in nodes:
                if net not in ("vsubs", "0"):
                    caps[net] += femtofarads(value)

    # Add the drain and source area and side junctions of the layout, because
    # the kit netlist gives no diffusion sizes and the models then see only
    # the gate edge. The bias factor stands for about 1 V of reverse bias.
    for _, nodes, kind, params in subckt.devices():
        values = dict((k.lower(), float(v)) for k, v in re.findall(r"(\w+)=([-+0-9.eE]+)", params))
        area, side = JUNCTION["p" if "pfet" in kind else "n"]
        width = values.get("w", 0)
        for net, a, p in ((nodes[0], "ad", "pd"), (nodes[2], "as", "ps")):
            farads = area * values.get(a, 0) * 1e-12 + side * max(values.get(p, 0) - width, 0) * 1e-6
            caps[net] += farads * JUNCTION_BIAS * 1e15
    return caps


def match_internal(extracted, reference, known):
    # Name an unlabeled net after the kit net that reaches the same labeled
    # nets through a device with the same gate.
    def signature(subckt, net, names):
        result = set()
        for _, nodes, cell, _ in subckt.devices():
            for a, b in ((nodes[0], nodes[2]), (nodes[2], nodes[0])):
                if a == net and names(b) and names(nodes[1]):
                    result.add((names(b), names(nodes[1])))
        return frozenset(result)

    kit_nets = {n for inst in reference.devices() for n in inst[1][:3]}
    kit_signatures = defaultdict(list)
    for net in kit_nets:
        kit_signatures[signature(reference, net, lambda n: n if n in known else None)].append(net)
    found = {}
    for net in {n for inst in extracted.devices() for n in inst[1][:3]}:
        if net in known or net.lower() in kit_nets:
            continue
        key = signature(extracted, net, lambda n: n if n in known else None)
        if key and len(kit_signatures.get(key, [])) == 1:
            found[net] = kit_signatures[key][0]
    return found


def match_instances(macro, extracted, reference, cells, netlist):
    # Pair instances of the same kit cell whose known nets agree, then name
    # the remaining nets after the ports they reach, until nothing changes.
    kit_nets = set(reference.ports)
    for inst in reference.instances:
        kit_nets.update(inst[1])
    known = {}
    for inst in extracted.instances:
        for net in inst[1]:
            if net.lower() in kit_nets:
                known[net] = net.lower()
    for net in extracted.ports:
        if net.lower() in kit_nets:
            known[net] = net.lower()

    def pins(ports, nodes):
        return dict(zip((p.lower() for p in ports), nodes))

    layout = []
    for name, nodes, cell, _ in extracted.instances:
        target = kit_name(macro, cell, netlist) if cell in cells else None
        if target:
            layout.append((name, target, pins(cells[cell].ports, nodes)))
    schematic = [(name, cell, pins(netlist[cell].ports, nodes))
                 for name, nodes, cell, _ in reference.instances if cell in netlist]
    paired = set()
    used = set()
    taken = set(known.values())
    # The array is drawn as its own ladders, so its thousands of cells need no pairing.
    changed = len(layout) < 2000
    while changed:
        changed = False
        for name, cell, layout_pins in layout:
            if name in paired:
                continue
            candidates = []
            for kit_inst, kit_cell, kit_pins in schematic:
                if kit_cell != cell or kit_inst in used:
                    continue
                agree = [p for p, n in layout_pins.items() if n in known and p in kit_pins]
                if agree and all(known[layout_pins[p]] == kit_pins[p] for p in agree
                                 if layout_pins[p].lower() not in SUPPLIES):
                    candidates.append((kit_inst, kit_pins))
            if len(candidates) != 1:
                continue
            kit_inst, kit_pins = candidates[0]
            paired.add(name)
            used.add(kit_inst)
            changed = True
            for port, net in layout_pins.items():
                target = kit_pins.get(port)
                if target and net not in known and target not in taken:
                    known[net] = target
                    taken.add(target)
    return known


def bit_cell_wires(macro, extracted):
    # resistance from the drawn line widths and the sheet resistance of the layer
    sheet = {}
    for line in TECH.read_text().splitlines():
        match = re.match(r"\s*resist\s+\(allm(\d)\)/metal\d\s+(\d+)", line)
        if match and "metal" + match.group(1) not in sheet:
            sheet["metal" + match.group(1)] = float(match.group(2)) / 1000
    spec = MACROS[macro]
    layout = (KIT / "mag" / f"{macro}_bitcell_array.mag").read_text()
    wires = {}
    for line in BIT_LINES + ("wl0", "wl1"):
        label = f"{line[:2]}_{line[-1]}_0"
        match = re.search(rf"^rlabel (metal\d) s (-?\d+) (-?\d+) (-?\d+) (-?\d+) \d+ {label}$", layout, re.M)
        layer, x0, y0, x1, y1 = match.group(1), *map(int, match.groups()[1:])
        width, length = sorted((x1 - x0, y1 - y0))
        cells = spec["columns"] if line.startswith("wl") else spec["rows"]
        wires[line] = {"layer": layer, "width_um": width * 0.005, "length_um": length * 0.005,
                       "r": sheet[layer] * length / width / cells}

    # capacitance from the extracted array and cell
    core = extracted[f"{macro}_bitcell_array"]
    cell = next(extracted[name] for name in {i[2] for i in core.instances}
                if re.fullmatch(r"sky130_fd_bd_sram__openram_dp_cell(_\d+)?", name))
    core_caps = net_caps(core)
    cell_caps = net_caps(cell)
    for line in wires:
        kind, port = line[:2], line[-1]
        count = spec["columns"] if kind == "wl" else spec["rows"]
        lines = [n for n in core_caps if re.match(rf"{kind}_{port}_\d+$", n)]
        array_level = sum(core_caps[n] for n in lines) / len(lines)
        wires[line]["c"] = (array_level + count * cell_caps[line]) / count
        wires[line]["c_cell_fF"] = cell_caps[line]
        wires[line]["c_array_fF"] = array_level / count
    return wires


def extraction(macro, folder):
    """Net capacitance of every kit subcircuit from the extracted layout."""
    spice = folder / f"{macro}.ext.spice"
    if not spice.exists():
        run_magic(macro, folder)
    extracted = {k: v for k, v in read_netlist(spice).items()}
    netlist = kit(macro)

    # push the nets of cells unknown to the kit netlist into their parents
    effective = {}
    unmatched = []

    def resolve(name):
        if name in effective:
            return effective[name]
        subckt = extracted[name]
        caps = net_caps(subckt)
        for _, nodes, cell, _ in subckt.instances:
            if cell not in extracted or kit_name(macro, cell, netlist):
                continue
            child = resolve(cell)
            ports = extracted[cell].ports
            for net, value in child.items():
                if net in ports:
                    caps[nodes[ports.index(net)]] += value
        effective[name] = caps
        return caps

    matches = {}
    for name, subckt in extracted.items():
        kit_cell = kit_name(macro, name, netlist)
        if kit_cell:
            reference = netlist[kit_cell]
            known = match_instances(macro, subckt, reference, extracted, netlist)
            known.update(match_internal(subckt, reference, set(known)))
            matches[name] = known

    # count how often each kit cell is placed, for nets named through the hierarchy
    placed = defaultdict(int)

    def place(name, times):
        placed[name] += times
        for inst in netlist[name].instances:
            if inst[2] in netlist:
                place(inst[2], times)

    place(macro, 1)

    def descend(name, path):
        # Follow a net named through the hierarchy (bank_0/port_data_0/bl_5)
        # down to the cell that owns it.
        *instances, net = path.split("/")
        for instance in instances:
            found = [i for i in extracted[name].instances if i[0] == "x" + instance.lower()]
            if not found:
                return None, None
            name = found[0][2]
        target = kit_name(macro, name, netlist)
        return (target, matches.get(name, {}).get(net)) if target else (None, None)

    result = defaultdict(lambda: defaultdict(float))
    missing = {}
    count = {"matched": 0, "unmatched": 0}
    for name, subckt in extracted.items():
        kit_cell = kit_name(macro, name, netlist)
        if not kit_cell:
            for net, value in net_caps(subckt).items():
                if net not in subckt.ports and net.lower() not in SUPPLIES:
                    unmatched.append((name, net, value))
            continue
        known = matches[name]
        for net, value in resolve(name).items():
            if net.lower() in SUPPLIES:
                continue
            owner, target = (kit_cell, known.get(net)) if "/" not in net else descend(name, net)
            if target and target not in SUPPLIES:
                result[owner][target] += value / placed[owner] * placed[kit_cell]
                count["matched"] += 1
            elif not (target in SUPPLIES):
                unmatched.append((name, net, value))
                count["unmatched"] += 1
    for kit_cell in {kit_name(macro, n, netlist) for n in matches}:
        reference = netlist[kit_cell]
        kit_nets = set(reference.ports)
        for inst in reference.instances:
            kit_nets.update(inst[1])
        missing[kit_cell] = sorted(n for n in kit_nets - set(result[kit_cell]) - SUPPLIES
                                   if not n.startswith(("sky130_fd_pr", "x")))
    result = {k: dict(v) for k, v in result.items()}

    wires = bit_cell_wires(macro, extracted)
    data = {"nets": result, "cell": wires, "counts": count,
            "unmatched": sorted(unmatched, key=lambda item: -item[2]),
            "missing": {k: v for k, v in missing.items() if v},
            "kit_only_cells": sorted(set(netlist) - {kit_name(macro, n, netlist) for n in extracted})}
    (folder / "wiring.json").write_text(json.dumps(data, indent=1))
    log(f"{count['matched']} nets matched, {count['unmatched']} unmatched")
    return data


def wiring_data(macro):
    path = BUILD / "extract" / macro / "wiring.json"
    if not path.exists():
        extraction(macro, path.parent)
    return json.loads(path.read_text())


# device models

DEVICE_FILES = {
    "sky130_fd_pr__nfet_01v8": "sky130A/libs.tech/combined/continuous/models_fet.spice",
    "sky130_fd_pr__pfet_01v8": "sky130A/libs.tech/combined/continuous/models_fet.spice",
    "sky130_fd_pr__special_nfet_latch": "sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_nfet_latch.pm3.spice",
    "sky130_fd_pr__special_pfet_latch": "sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_pfet_latch.pm3.spice",
}
ASSIGNMENT = re.compile(r"(\w+)\s*=\s*(\{[^}]*\}|\S+)")
_device_cache = {}


def device_definition(name):
    if name in _device_cache:
        return _device_cache[name]
    lines = []
    inside = False
    for raw in (PDK_ROOT / DEVICE_FILES[name]).read_text().splitlines():
        words = raw.split()
        if not inside:
            inside = len(words) > 1 and words[0].lower() == ".subckt" and words[1] == name
            if inside:
                lines.append(raw)
            continue
        if raw.startswith("*") or not raw.strip():
            continue
        if words[0].lower() == ".ends":
            break
        if raw.startswith("+"):
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    defaults = dict(ASSIGNMENT.findall(lines[0]))
    device = None
    cards = []
    for line in lines[1:]:
        key = line.split()[0].lower()
        if key == ".param":
            defaults.update(ASSIGNMENT.findall(line))
        elif key.startswith("m"):
            words = line.split()
            device = (words[5], ASSIGNMENT.findall(" ".join(words[6:])))
        elif key == ".model":
            words = line.split()
            values = dict((k.lower(), v) for k, v in ASSIGNMENT.findall(line))
            cards.append((words[2], " ".join(words[3:]), values))

    _device_cache[name] = (defaults, device, cards)
    return _device_cache[name]


def substitute(expression, local):
    if not expression.startswith("{"):
        return expression
    text = expression[1:-1]
    for _ in range(10):
        replaced = re.sub(r"\b([A-Za-z_]\w*)\b(?!\s*\()",
                          lambda m: f"({local[m.group(1)]})" if m.group(1) in local else m.group(1), text)
        if replaced == text:
            break
        text = replaced
    return "{" + text + "}"


def lift(name, width, length):
    # One model card per device size, at the top level. The kit's device
    # subcircuits hold their bins inside, so every instance gets its own copy
    # of every bin, which costs about a megabyte and 10 ms per transistor.
    defaults, (base, assignments), cards = device_definition(name)
    local = {}
    for key, value in defaults.items():
        local[key] = value[1:-1] if value.startswith("{") else value
    local.update(w=str(width), l=str(length), mult="1")
    label = f"{name.replace('sky130_fd_pr__', '')}_w{width}_l{length}".replace(".", "p")
    chosen = []
    for card_type, card_text, values in cards:
        bounds = [float(values.get(k, default)) for k, default in
                  (("lmin", 0), ("lmax", 1), ("wmin", 0), ("wmax", 1))]
        if bounds[0] - 1e-12 <= length * 1e-6 < bounds[1] - 1e-12 and \
                bounds[2] - 1e-12 <= width * 1e-6 < bounds[3] - 1e-12:
            chosen.append((card_type, card_text))
    if len(chosen) != 1:
        raise RuntimeError(f"{name} w={width} l={length}: {len(chosen)} bins")
    card_type, params = chosen[0]
    params = " ".join(f"{k}={substitute(v, local)}" for k, v in ASSIGNMENT.findall(params))
    card = f".model {label}.1 {card_type} {params}"
    instance = " ".join(f"{k}={substitute(v, local)}" for k, v in assignments
                        if k.lower() not in ("l", "w"))
    return label, card, f"l={length} w={width} {instance}"


def lift_devices(lines):
    models = {}
    out = []
    for line in lines:
        words = line.split()
        cell = next((w for w in words if w.lower() in DEVICE_FILES), None)
        if not words[0].lower().startswith("x") or cell is None:
            out.append(line)
            continue
        params = dict((k.lower(), v) for k, v in ASSIGNMENT.findall(line))
        key = (cell.lower(), float(params["w"]), float(params["l"]))
        if key not in models:
            models[key] = lift(*key)
        label, card, instance = models[key]
        multiplier = f" m={params['m']}" if params.get("m", "1") not in ("1", "1.0") else ""
        out.append(f"m{words[0][1:]} {' '.join(words[1:5])} {label} {instance}{multiplier}")
    return [card for _, card, _ in models.values()], out


def read_netlist_text(text):
    with tempfile.NamedTemporaryFile("w", suffix=".sp", delete=False) as handle:
        handle.write(text)
    try:
        return read_netlist(handle.name)
    finally:
        os.unlink(handle.name)


# flat netlist

def flat_lines(text, top):
    # Expand the hierarchy here, because the simulator's own subcircuit
    # expansion of the kit netlist takes minutes.
    netlist = read_netlist_text(text)
    out = []

    def expand(name, prefix, mapping):
        mapping = dict(mapping, **{"0": "0"})
        subckt = netlist[name]
        for line in subckt.lines:
            words = line.split()
            key = words[0].lower()
            if key.startswith("x"):
                nodes = [w for w in words[1:] if "=" not in w]
                params = [w for w in words[1:] if "=" in w]
                cell = nodes[-1].lower()
                local = [mapping.get(n.lower()) or prefix + n.lower() for n in nodes[:-1]]
                if cell in netlist:
                    expand(cell, f"{prefix}{key}.", dict(zip(netlist[cell].ports, local)))
                else:
                    out.append(" ".join([f"x{prefix}{key[1:]}" if not prefix else f"x{prefix}{key}"]
                                        + local + [cell] + params))
            elif key[0] in "cr":
                local = [mapping.get(n.lower()) or prefix + n.lower() for n in words[1:3]]
                out.append(" ".join([f"{key[0]}{prefix}{key}"] + local + words[3:]))

    mapping = {p: p for p in netlist[top].ports}
    mapping["0"] = "0"
    expand(top, "", mapping)
    return out


# netlist build

def selection(macro, addresses):
    rows = {0: set(), 1: set()}
    columns = set()
    for address in addresses:
        for port in (0, 1):
            table = address_map(macro, port)
            for bit in range(MACROS[macro]["word_size"]):
                row, column = table[(address, bit)]
                rows[port].add(row)
                columns.add(column)
    return rows[0] | rows[1], columns


def ground_of(subckt):
    for net in ("gnd", "vssd1", "vss"):
        if net in subckt.ports:
            return net
    return "0"


def access_cell(netlist):
    cell = netlist["sky130_fd_bd_sram__openram_dp_cell"]
    lines = [f".subckt dp_cell_access {' '.join(cell.ports)} q q_bar"]
    for line in cell.lines:
        nodes = [w.lower() for w in line.split()[1:5]]
        if nodes and nodes[1] in ("wl0", "wl1") and any(n in BIT_LINES for n in nodes):
            lines.append(line)
    lines.append(".ends dp_cell_access")
    return lines


def core_body(macro, netlist, rows_kept, columns_kept, reduced, load, wires, data):
    spec = MACROS[macro]
    core = netlist["bitcell_array"]
    ground = "gnd"
    body = []
    removed = defaultdict(int)
    taps = defaultdict(int)
    tie = {}
    if data:
        for address, word in data.items():
            for bit in range(spec["word_size"]):
                row, column = location(macro, address, bit)
                tie.setdefault(column, (word >> bit) & 1)

    # ladders on the accessed lines
    ladder = {}
    if wires:
        per_cell = wires["cell"]
        for column in columns_kept:
            for line in BIT_LINES:
                port = int(line[-1])
                name = f"{line[:2]}_{port}_{column}"
                order = range(spec["rows"]) if port == 0 else range(spec["rows"] - 1, -1, -1)
                previous = name
                for row in order:
                    node = f"{name}_r{row}"
                    body.append(f"rw_{node} {previous} {node} {per_cell[line]['r']:.4g}")
                    body.append(f"cw_{node} {node} {ground} {per_cell[line]['c'] * 1e-15:.4g}")
                    ladder[(name, row)] = node
                    previous = node
        for row in rows_kept:
            for port in (0, 1):
                name = f"wl_{port}_{row}"
                order = range(spec["columns"]) if port == 0 else range(spec["columns"] - 1, -1, -1)
                previous = name
                for column in order:
                    node = f"{name}_c{column}"
                    body.append(f"rw_{node} {previous} {node} {per_cell[f'wl{port}']['r']:.4g}")
                    body.append(f"cw_{node} {node} {ground} {per_cell[f'wl{port}']['c'] * 1e-15:.4g}")
                    ladder[(name, column)] = node
                    previous = node
        for net in core.ports:
            match = re.match(r"(bl|br|wl)_(\d)_(\d+)$", net)
            if not match:
                continue
            kind, port, index = match.group(1), int(match.group(2)), int(match.group(3))
            if kind == "wl" and index in rows_kept or kind != "wl" and index in columns_kept:
                continue
            line = f"wl{port}" if kind == "wl" else f"{kind}{port}"
            count = spec["columns"] if kind == "wl" else spec["rows"]
            body.append(f"cw_{net} {net} {ground} {per_cell[line]['c'] * count * 1e-15:.4g}")

    for inst in core.instances:
        if inst[2] != "sky130_fd_bd_sram__openram_dp_cell":
            continue
        row, column = cell_position(inst)
        nodes = list(inst[1])
        for k, net in enumerate(nodes):
            match = re.match(r"(bl|br)_(\d)_(\d+)$", net)
            if match and (net, row) in ladder:
                nodes[k] = ladder[(net, row)]
            match = re.match(r"wl_(\d)_(\d+)$", net)
            if match and (net, column) in ladder:
                nodes[k] = ladder[(net, column)]
        if not reduced or row in rows_kept:
            body.append(f"{inst[0]} {' '.join(nodes)} {inst[2]} {inst[3]}".rstrip())
        elif column in columns_kept:
            # Tie the storage nodes against the data read on this column, so that
            # their leakage works against the read.
            read = tie.get(column, 1)
            q, q_bar = ("gnd", "vdd") if read else ("vdd", "gnd")
            body.append(f"xacc_r{row}_c{column} {' '.join(nodes)} {q} {q_bar} dp_cell_access")
            taps[column] += 1
        else:
            removed[column] += 1

    for column, count in sorted(removed.items()):
        for line in BIT_LINES:
            net = f"{line[:2]}_{line[-1]}_{column}"
            body.append(f"cl_{net} {net} {ground} {load[line] * count:.4g}")

    # Lump the port-1 tap junctions of access-only cells, which are not kept as devices.
    for column, count in sorted(taps.items()):
        for line in ("bl1", "br1"):
            net = f"{line[:2]}_1_{column}"
            extra = (load[line] - load[line[:2] + "0"]) * count
            body.append(f"ct_{net} {net} {ground} {extra:.4g}")
    return body


def wiring_lines(name, subckt, wires):
    caps = wires["nets"].get(name)
    if not caps:
        return []
    ground = ground_of(subckt)
    lines = []
    for k, (net, value) in enumerate(sorted(caps.items())):
        if value > 0:
            lines.append(f"cw{k} {net} {ground} {value * 1e-15:.4g}")
    return lines


def build(macro, corner, addresses, reduced=True, out=None, wiring=True, data=None, flat=True):
    out = Path(out or BUILD / macro)
    out.mkdir(parents=True, exist_ok=True)
    netlist = kit(macro)
    rows_kept, columns_kept = selection(macro, addresses)
    load = cell_load(corner, out) if reduced else None
    wires = wiring_data(macro) if wiring else None

    kind = "reduced" if reduced else "full"
    tag = "wired" if wiring else "bare"
    words = "_".join(str(a) for a in sorted(addresses))
    if data:
        words += "_data_" + "_".join(f"{a}x{data[a]:08x}" for a in sorted(data))
    path = out / f"{macro}.{corner}.{kind}.{tag}.{words}.sp"
    log(f"writing {path}")
    lines = [f"* {macro} {kind} circuit at {corner}, rows {sorted(rows_kept)}, "
             f"{'extracted wiring' if wiring else 'no wiring'}"]
    if reduced:
        lines += access_cell(netlist)
    for name, subckt in netlist.items():
        lines.append(f".subckt {name} {' '.join(subckt.ports)}")
        if name == "bitcell_array":
            lines += core_body(macro, netlist, rows_kept, columns_kept, reduced, load, wires, data)
        else:
            lines += subckt.lines
            if wires and name != "sky130_fd_bd_sram__openram_dp_cell":
                lines += wiring_lines(name, subckt, wires)
            elif wires:
                lines += [l for l in wiring_lines(name, subckt, wires)
                          if l.split()[1] in ("q", "q_bar")]
        lines.append(f".ends {name}")
    if flat:
        cards, body = lift_devices(flat_lines("\n".join(lines) + "\n", macro))
        lines = lines[:1] + cards + [f".subckt {macro} {' '.join(ports(macro))}"] + body + [f".ends {macro}"]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def device_count(path):
    """Transistors and all elements (with wiring R and C) of a built netlist."""
    netlist = read_netlist(path)
    memo = {}

    def count(name):
        if name not in memo:
            subckt = netlist[name]
            transistors = sum(1 for line in subckt.lines if line[0].lower() == "m")
            elements = sum(1 for line in subckt.lines if line[0].lower() in "mcr")
            for inst in subckt.instances:
                if inst[2] in netlist:
                    inner = count(inst[2])
                    transistors += inner[0]
                    elements += inner[1]
                elif inst[2].startswith("sky130_fd_pr__"):
                    transistors += 1
                    elements += 1
            memo[name] = (transistors, elements)
        return memo[name]

    return count(next(n for n in netlist if n in MACROS))


def main():
    parser = argparse.ArgumentParser(description="Build an SRAM macro circuit")
    parser.add_argument("--macro", required=True, choices=sorted(MACROS))
    parser.add_argument("--corner", default="tt_025C_1v80", choices=sorted(CORNERS))
    parser.add_argument("--addresses", default="0")
    parser.add_argument("--out", default=None)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--no-wiring", action="store_true")
    args = parser.parse_args()
    addresses = [int(a, 0) for a in args.addresses.split(",")]
    path = build(args.macro, args.corner, addresses, reduced=not args.full,
                 out=args.out, wiring=not args.no_wiring)
    transistors, elements = device_count(path)
    print(f"{path}: {transistors} transistors, {elements} elements")


if __name__ == "__main__":
    main()
