#!/usr/bin/env python3
"""SRAM macro Liberty views from measured tables."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = "scripts/memchar/liberty.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"

# Port 1 of the 256-word macro is tied inactive and is never measured.
MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": ("0", "1"),
    "sky130_sram_1kbyte_1rw1r_32x256_8": ("0",),
}
CORNERS = {
    "ss_100C_1v60": ("ss", 1.60, 100.0),
    "tt_025C_1v80": ("tt", 1.80, 25.0),
    "ff_n40C_1v95": ("ff", 1.95, -40.0),
}
TYPICAL = "tt_025C_1v80"
GROUPS = {"0": ("addr", "din", "wmask", "csb", "web"), "1": ("addr", "csb")}
READ_TABLES = ("delay_rise", "delay_fall", "transition_rise", "transition_fall")
HOLD_TABLES = ("hold_rise", "hold_fall", "hold_transition_rise", "hold_transition_fall")
CONSTRAINT_TABLES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
TOP_KEYS = ("macro", "corner", "models", "voltage", "temperature", "circuit", "command", "run_seconds",
            "ports", "capacitance", "energy", "leakage_mw", "checks")
PIN_CLASS = re.compile(r"^(clk|csb|web|wmask|addr|din|dout)(\d)$")


class TableError(Exception):
    pass


def table_name(macro, corner):
    return f"{macro}.{corner}.json"


def view_name(macro, corner):
    return f"{macro}__{corner}.lib"


# Macro interface

def read_interface(macro):
    text = (KIT / "verilog" / f"{macro}.v").read_text()
    header = re.search(r"module\s+" + re.escape(macro) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise TableError(f"{macro}: no module header in the kit's Verilog")
    order = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if line and not line.startswith("`"):
            order += [name.strip() for name in line.split(",") if name.strip()]

    parameters = {name: int(value) for name, value in re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)\s*;", text)}

    def evaluate(expression):
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(parameters[match.group(0)]), expression)
        if not re.fullmatch(r"[\d\s+\-*()]+", expression):
            raise TableError(f"{macro}: cannot evaluate bus range {expression}")
        return eval(expression)

    pins = {}
    for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M):
        width = 1
        if bus:
            high, low = bus.strip("[]").split(":")
            width = abs(evaluate(high) - evaluate(low)) + 1
        pins[name] = (direction, width if bus else None)

    lef = (KIT / "lef" / f"{macro}.lef").read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        raise TableError(f"{macro}: no SIZE in the kit's LEF")
    area = float(size.group(1)) * float(size.group(2))

    for supply in ("vccd1", "vssd1"):
        if pins.get(supply, ("",))[0] != "inout":
            raise TableError(f"{macro}: no supply pin {supply} in the kit's Verilog")
    signals = [name for name in order if name not in ("vccd1", "vssd1")]
    for name in signals:
        if name not in pins or not PIN_CLASS.match(name):
            raise TableError(f"{macro}: pin {name} of the kit's Verilog is not known to the generator")
    return signals, pins, area


# Table validation

class Validator:
    def __init__(self, label):
        self.label = label
        self.faults = []

    def fault(self, path, text):
        self.faults.append(f"{self.label}: {path}: {text}")

    def get(self, node, path, key):
        if not isinstance(node, dict):
            self.fault(path, "not an object")
            return None
        if key not in node:
            self.fault(f"{path}.{key}" if path else key, "missing")
            return None
        return node[key]

    def number(self, value, path, positive=False):
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            self.fault(path, f"not a number ({value!r})")
            return False
        if not math.isfinite(value):
            self.fault(path, f"not finite ({value!r})")
            return False
        if positive and value <= 0:
            self.fault(path, f"not positive ({value!r})")
            return False
        return True

    def grid(self, value, path):
        if not isinstance(value, list) or not value:
            self.fault(path, "not a non-empty list")
            return None
        if not all(self.number(item, f"{path}[{index}]", positive=True) for index, item in enumerate(value)):
            return None
        if any(later <= earlier for earlier, later in zip(value, value[1:])):
            self.fault(path, f"not strictly increasing {value}")
            return None
        return value

    def table(self, value, path, rows, columns, positive):
        if rows is None or columns is None:
            return None
        if not isinstance(value, list) or len(value) != len(rows):
            count = len(value) if isinstance(value, list) else "no"
            self.fault(path, f"{count} rows for a grid of {len(rows)}")
            return None
        good = True
        for index, row in enumerate(value):
            if not isinstance(row, list) or len(row) != len(columns):
                count = len(row) if isinstance(row, list) else "no"
                self.fault(f"{path}[{index}]", f"{count} columns for a grid of {len(columns)}")
                good = False
                continue
            for column, item in enumerate(row):
                good &= self.number(item, f"{path}[{index}][{column}]", positive)
        return value if good else None


def validate(data, macro, corner, interface):
    check = Validator(table_name(macro, corner))
    if not isinstance(data, dict):
        check.fault("top", "not an object")
        raise TableError("\n".join(check.faults))
    for key in TOP_KEYS:
        check.get(data, "", key)

    # identity and corner
    if data.get("macro") != macro:
        check.fault("macro", f"{data.get('macro')!r} in a table named for {macro}")
    if data.get("corner") != corner:
        check.fault("corner", f"{data.get('corner')!r} in a table named for {corner}")
    models, voltage, temperature = CORNERS[corner]
    if "models" in data and data["models"] != models:
        check.fault("models", f"{data['models']!r} at corner {corner}")
    if "voltage" in data and check.number(data["voltage"], "voltage") and abs(data["voltage"] - voltage) > 1e-6:
        check.fault("voltage", f"{data['voltage']} V at corner {corner}")
    if "temperature" in data and check.number(data["temperature"], "temperature") \
            and abs(data["temperature"] - temperature) > 1e-6:
        check.fault("temperature", f"{data['temperature']} C at corner {corner}")

    if "circuit" in data and (not isinstance(data["circuit"], str) or "\n" in data["circuit"]):
        check.fault("circuit", "not a one-line text")
    if "run_seconds" in data:
        check.number(data["run_seconds"], "run_seconds")

    # ports
    ports = check.get(data, "", "ports")
    expected = MACROS[macro]
    if isinstance(ports, dict):
        for port in sorted(set(ports) - set(expected)):
            check.fault(f"ports.{port}", "not a measured port of this macro")
        for port in expected:
            node = check.get(ports, "ports", port)
            if node is not None:
                validate_port(check, node, f"ports.{port}", port)

    # pin capacitance, energy and leakage
    signals, pins, _ = interface
    capacitance = check.get(data, "", "capacitance")
    if isinstance(capacitance, dict):
        for name in signals:
            if pins[name][0] == "input" and name[-1] in expected:
                value = check.get(capacitance, "capacitance", name)
                if value is not None:
                    check.number(value, f"capacitance.{name}", positive=True)
    energy = data.get("energy")
    if energy is None and corner == TYPICAL and "energy" in data:
        check.fault("energy", "null at tt, where the other corners take it from")
    if energy is not None:
        if not isinstance(energy, dict):
            check.fault("energy", "not an object")
        else:
            for key in [f"read{port}" for port in expected] + ["write0"]:
                value = check.get(energy, "energy", key)
                if value is not None:
                    check.number(value, f"energy.{key}", positive=True)
            # a deselected cycle's energy is optional, per port
            for key in sorted(set(energy) - {f"read{port}" for port in expected} - {"write0"}):
                if key not in {f"idle{port}" for port in expected}:
                    check.fault(f"energy.{key}", "unknown key")
                else:
                    check.number(energy[key], f"energy.{key}", positive=True)
    if "leakage_mw" in data and check.number(data["leakage_mw"], "leakage_mw") and data["leakage_mw"] < 0:
        check.fault("leakage_mw", "negative")
    checks = check.get(data, "", "checks")
    if checks is not None:
        check.get(checks, "checks", "reduction_error_pct")
        check.get(checks, "checks", "notes")

    if check.faults:
        raise TableError("\n".join(check.faults))


def validate_port(check, node, path, port):
    if check.get(node, path, "clock") not in (None, f"clk{port}"):
        check.fault(f"{path}.clock", f"{node['clock']!r} for port {port}")

    # read arcs
    read = check.get(node, path, "read")
    if isinstance(read, dict):
        rows = check.grid(check.get(read, f"{path}.read", "clock_slew"), f"{path}.read.clock_slew")
        columns = check.grid(check.get(read, f"{path}.read", "load"), f"{path}.read.load")
        for key in READ_TABLES:
            value = check.get(read, f"{path}.read", key)
            if value is not None:
                check.table(value, f"{path}.read.{key}", rows, columns, positive=True)
        for key in HOLD_TABLES:
            if key not in read:
                check.fault(f"{path}.read.{key}", "missing")
            elif read[key] is not None:
                check.table(read[key], f"{path}.read.{key}", rows, columns, positive=True)
        for direction in ("rise", "fall"):
            delay, transition = read.get(f"hold_{direction}"), read.get(f"hold_transition_{direction}")
            if (delay is None) != (transition is None):
                check.fault(f"{path}.read.hold_{direction}", "null in only one of delay and transition")
        # Without a hold arc, hold would fall to the falling-edge arc, whose delays are the slowest bit's.
        if read.get("hold_rise") is None and read.get("hold_fall") is None:
            check.fault(f"{path}.read.hold", "no hold arc in either direction")

    # setup and hold
    constraints = check.get(node, path, "constraints")
    if isinstance(constraints, dict):
        for group in sorted(set(constraints) - set(GROUPS[port])):
            check.fault(f"{path}.constraints.{group}", "not a pin group of this port")
        for group in GROUPS[port]:
            where = f"{path}.constraints.{group}"
            entry = check.get(constraints, f"{path}.constraints", group)
            if entry is None:
                continue
            pins = check.get(entry, where, "pins")
            if pins is not None and pins != f"{group}{port}":
                check.fault(f"{where}.pins", f"{pins!r} for group {group} of port {port}")
            rows = check.grid(check.get(entry, where, "data_slew"), f"{where}.data_slew")
            columns = check.grid(check.get(entry, where, "clock_slew"), f"{where}.clock_slew")
            for key in CONSTRAINT_TABLES:
                value = check.get(entry, where, key)
                if value is not None:
                    check.table(value, f"{where}.{key}", rows, columns, positive=False)

    # clock pulse limits
    width = check.get(node, path, "min_pulse_width")
    if width is not None:
        for level in ("high", "low"):
            value = check.get(width, f"{path}.min_pulse_width", level)
            if value is not None:
                check.number(value, f"{path}.min_pulse_width.{level}", positive=True)
    period = check.get(node, path, "min_period")
    if period is not None:
        check.number(period, f"{path}.min_period", positive=True)


# Liberty text

def number(value):
    value = round(float(value), 6)
    return repr(value if value else 0.0)


def index(values):
    return '"' + ", ".join(number(value) for value in values) + '"'


class Writer:
    def __init__(self):
        self.lines = []
        self.depth = 0

    def line(self, text=""):
        self.lines.append("  " * self.depth + text if text else "")

    def attribute(self, name, value):
        self.line(f"{name} : {value} ;")

    def comment(self, text):
        self.line(f"/* {text} */")

    def open(self, text):
        self.line(f"{text} {{")
        self.depth += 1

    def close(self):
        self.depth -= 1
        self.line("}")

    def values(self, rows):
        if len(rows) == 1:
            self.line(f"values ({index(rows[0])}) ;")
            return
        self.line("values ( \\")
        for position, row in enumerate(rows):
            end = ", \\" if position < len(rows) - 1 else " ) ;"
            self.line(f"  {index(row)}{end}")

    def text(self):
        return "\n".join(self.lines) + "\n"


class Templates:
    def __init__(self, kind, variables):
        self.kind = kind
        self.variables = variables
        self.grids = {}

    def name(self, first, second):
        key = (tuple(first), tuple(second))
        if key not in self.grids:
            self.grids[key] = f"{self.kind}_{len(self.grids) + 1}"
        return self.grids[key]

    def write(self, out):
        for (first, second), name in self.grids.items():
            out.open(f"lu_table_template ({name})")
            out.attribute("variable_1", self.variables[0])
            out.attribute("variable_2", self.variables[1])
            out.line(f"index_1 ({index(first)}) ;")
            out.line(f"index_2 ({index(second)}) ;")
            out.close()


def transpose(rows):
    return [list(column) for column in zip(*rows)]


def source_label(path):
    path = path.resolve()
    try:
        return str(path.relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def clock_energy(data, typical):
    if data["energy"] is not None:
        return data["energy"], None
    scale = (data["voltage"] / typical["voltage"]) ** 2
    energy = {key: value * scale for key, value in typical["energy"].items()}
    note = (f"Clock energy is the tt table's, scaled by ({number(data['voltage'])} V / "
            f"{number(typical['voltage'])} V)^2, because this corner's table has none.")
    return energy, note


def liberty(data, typical, table_path, interface):
    macro, corner = data["macro"], data["corner"]
    signals, pins, area = interface
    ports = data["ports"]
    capacitance = data["capacitance"]
    digest = hashlib.sha256(table_path.read_bytes()).hexdigest()

    read_templates = Templates("read", ("input_net_transition", "total_output_net_capacitance"))
    constraint_templates = Templates("constraint", ("related_pin_transition", "constrained_pin_transition"))
    for node in ports.values():
        read_templates.name(node["read"]["clock_slew"], node["read"]["load"])
        for entry in node["constraints"].values():
            constraint_templates.name(entry["clock_slew"], entry["data_slew"])
    slews = [slew for node in ports.values() for slew in node["read"]["clock_slew"]]
    slews += [slew for node in ports.values() for entry in node["constraints"].values()
              for slew in entry["data_slew"] + entry["clock_slew"]]

    out = Writer()
    out.comment(f"Generated by {SCRIPT} from {source_label(table_path)} (sha256 {digest}).")
    out.comment("Do not edit this file by hand. Change the table or the generator and regenerate it.")
    out.comment(f"Circuit: {data['circuit']}".replace("*/", "* /"))
    out.line()
    out.open(f"library ({macro}__{corner})")
    out.attribute("delay_model", "table_lookup")
    out.attribute("time_unit", '"1ns"')
    out.attribute("voltage_unit", '"1V"')
    out.attribute("current_unit", '"1mA"')
    out.attribute("pulling_resistance_unit", '"1kohm"')
    out.attribute("leakage_power_unit", '"1mW"')
    out.line("capacitive_load_unit (1, pf) ;")
    out.attribute("bus_naming_style", '"%s[%d]"')
    out.line()

    # thresholds
    for edge in ("rise", "fall"):
        out.attribute(f"input_threshold_pct_{edge}", "50.0")
        out.attribute(f"output_threshold_pct_{edge}", "50.0")
    for edge in ("rise", "fall"):
        out.attribute(f"slew_lower_threshold_pct_{edge}", "20.0")
        out.attribute(f"slew_upper_threshold_pct_{edge}", "80.0")
    out.attribute("slew_derate_from_library", "1.0")
    out.line()

    # corner and supplies
    out.attribute("nom_process", "1.0")
    out.attribute("nom_voltage", number(data["voltage"]))
    out.attribute("nom_temperature", number(data["temperature"]))
    out.open(f"operating_conditions ({corner})")
    out.attribute("process", "1.0")
    out.attribute("voltage", number(data["voltage"]))
    out.attribute("temperature", number(data["temperature"]))
    out.close()
    out.attribute("default_operating_conditions", corner)
    out.line(f"voltage_map (vccd1, {number(data['voltage'])}) ;")
    out.line("voltage_map (vssd1, 0.0) ;")
    out.line()

    # defaults
    out.attribute("default_max_transition", number(max(slews)))
    out.attribute("default_cell_leakage_power", "0.0")
    out.attribute("default_input_pin_cap", "0.0")
    out.attribute("default_output_pin_cap", "0.0")
    out.attribute("default_inout_pin_cap", "0.0")
    out.attribute("default_fanout_load", "1.0")
    out.line()

    read_templates.write(out)
    constraint_templates.write(out)
    for width in sorted({width for _, width in pins.values() if width}, reverse=True):
        out.open(f"type (bus_{width})")
        out.attribute("base_type", "array")
        out.attribute("data_type", "bit")
        out.attribute("bit_width", width)
        out.attribute("bit_from", width - 1)
        out.attribute("bit_to", 0)
        out.attribute("downto", "true")
        out.close()
    out.line()

    # cell
    out.open(f"cell ({macro})")
    out.attribute("area", number(area))
    out.attribute("interface_timing", "true")
    out.attribute("dont_use", "true")
    out.attribute("dont_touch", "true")
    out.attribute("cell_leakage_power", number(data["leakage_mw"]))
    for supply, kind in (("vccd1", "primary_power"), ("vssd1", "primary_ground")):
        out.open(f"pg_pin ({supply})")
        out.attribute("voltage_name", supply)
        out.attribute("pg_type", kind)
        out.close()

    noted = set()
    for name in signals:
        kind, port = PIN_CLASS.match(name).groups()
        direction, width = pins[name]
        measured = port in ports
        out.line()
        if not measured and port not in noted:
            out.comment(f"Port {port} is not measured, so its pins carry no timing "
                        f"and each input takes the capacitance of the same pin of port 0.")
            noted.add(port)
        out.open(f"bus ({name})" if width else f"pin ({name})")
        if width:
            out.attribute("bus_type", f"bus_{width}")
        out.attribute("direction", direction)
        out.attribute("related_power_pin", "vccd1")
        out.attribute("related_ground_pin", "vssd1")
        if direction == "input":
            out.attribute("capacitance", number(capacitance[name if measured else f"{kind}0"]))
        if kind == "clk":
            out.attribute("clock", "true")
        if measured:
            node = ports[port]
            if kind == "clk":
                write_clock(out, data, typical, node, port)
            elif kind == "dout":
                write_output(out, node, read_templates)
            else:
                write_constraints(out, node, kind, port, constraint_templates)
        out.close()

    out.close()
    out.close()
    return out.text()


def write_clock(out, data, typical, node, port):
    # Hold the clock to the slew at which every arc of the port was measured.
    limits = [max(node["read"]["clock_slew"])] + [max(entry["clock_slew"]) for entry in node["constraints"].values()]
    out.attribute("max_transition", number(min(limits)))
    out.attribute("min_pulse_width_high", number(node["min_pulse_width"]["high"]))
    out.attribute("min_pulse_width_low", number(node["min_pulse_width"]["low"]))
    out.attribute("min_period", number(node["min_period"]))

    # Put an access's whole energy on the rising edge, so that a clock cycle counts it once.
    energy, note = clock_energy(data, typical)
    if note:
        out.comment(note)
    if port == "0":
        accesses = [("!csb0 & web0", energy["read0"]), ("!csb0 & !web0", energy["write0"])]
    else:
        accesses = [(f"!csb{port}", energy[f"read{port}"])]
    if f"idle{port}" in energy:
        accesses.append((f"csb{port}", energy[f"idle{port}"]))
    for condition, value in accesses:
        out.open("internal_power ()")
        out.attribute("when", f'"{condition}"')
        out.open("rise_power (scalar)")
        out.line(f'values ("{number(value)}") ;')
        out.close()
        out.open("fall_power (scalar)")
        out.line('values ("0.0") ;')
        out.close()
        out.close()


def write_output(out, node, read_templates):
    read = node["read"]
    template = read_templates.name(read["clock_slew"], read["load"])
    out.attribute("max_capacitance", number(max(read["load"])))

    # read data after the falling edge
    out.open("timing ()")
    out.attribute("related_pin", f'"{node["clock"]}"')
    out.attribute("timing_type", "falling_edge")
    out.attribute("timing_sense", "non_unate")
    for group, key in (("cell_rise", "delay_rise"), ("cell_fall", "delay_fall"),
                       ("rise_transition", "transition_rise"), ("fall_transition", "transition_fall")):
        out.open(f"{group} ({template})")
        out.values(read[key])
        out.close()
    out.close()

    # read data released after the next rising edge
    out.open("timing ()")
    out.attribute("related_pin", f'"{node["clock"]}"')
    out.attribute("timing_type", "rising_edge")
    out.attribute("timing_sense", "non_unate")
    for direction, other in (("rise", "fall"), ("fall", "rise")):
        if read[f"hold_{direction}"] is None:
            out.comment(f"No bit leaves its read word by a {direction}, "
                        f"so the {direction} tables repeat the {other} tables.")
    for group, key, other in (("cell_rise", "hold_rise", "hold_fall"),
                              ("cell_fall", "hold_fall", "hold_rise"),
                              ("rise_transition", "hold_transition_rise", "hold_transition_fall"),
                              ("fall_transition", "hold_transition_fall", "hold_transition_rise")):
        out.open(f"{group} ({template})")
        out.values(read[key] if read[key] is not None else read[other])
        out.close()
    out.close()


def write_constraints(out, node, kind, port, constraint_templates):
    entry = node["constraints"][kind]
    template = constraint_templates.name(entry["clock_slew"], entry["data_slew"])
    out.attribute("max_transition", number(max(entry["data_slew"])))
    for check in ("setup", "hold"):
        out.open("timing ()")
        out.attribute("related_pin", f'"{node["clock"]}"')
        out.attribute("timing_type", f"{check}_rising")
        # The tables have a row per data slew; Liberty's first index here is the clock's slew.
        for edge in ("rise", "fall"):
            out.open(f"{edge}_constraint ({template})")
            out.values(transpose(entry[f"{check}_{edge}"]))
            out.close()
        out.close()


# Command line

def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise TableError(f"{path.name}: cannot read ({error.strerror})")
    except ValueError as error:
        raise TableError(f"{path.name}: not JSON ({error})")


def generate(tables):
    views, faults = {}, []
    loaded = {}
    for macro in MACROS:
        try:
            interface = read_interface(macro)
        except (OSError, TableError) as error:
            faults.append(str(error))
            continue
        for corner in CORNERS:
            path = tables / table_name(macro, corner)
            if not path.exists():
                faults.append(f"{path.name}: missing from {tables}")
                continue
            try:
                data = load(path)
                validate(data, macro, corner, interface)
            except TableError as error:
                faults.append(str(error))
                continue
            loaded[macro, corner] = (data, path, interface)
    known = {table_name(macro, corner) for macro in MACROS for corner in CORNERS}
    for name in sorted(path.name for path in tables.glob("*.json")):
        if name not in known:
            faults.append(f"{name}: not a table of a known macro and corner")
    if faults:
        return None, faults

    for (macro, corner), (data, path, interface) in loaded.items():
        typical = loaded[macro, TYPICAL][0]
        views[view_name(macro, corner)] = liberty(data, typical, path, interface)
    return views, []


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM macros' Liberty views from their measured tables.")
    parser.add_argument("--tables", type=Path, default=Path("views/tables"))
    parser.add_argument("--out", type=Path, default=Path("views/liberty"))
    arguments = parser.parse_args()

    print(f"liberty: reading tables from {arguments.tables}")
    views, faults = generate(arguments.tables)
    if faults:
        for fault in faults:
            for line in fault.splitlines():
                print(f"liberty: FAIL {line}")
        print(f"liberty: {len(faults)} table(s) rejected")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(views.items()):
        target = arguments.out / name
        temporary = target.with_suffix(".lib.new")
        temporary.write_text(text)
        temporary.replace(target)
        print(f"liberty: wrote {target}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
