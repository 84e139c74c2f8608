#!/usr/bin/env python3
"""SRAM clock-to-data plot from the measured tables."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lib"
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CORNERS = (("ss_100C_1v60", "tab:red"), ("tt_025C_1v80", "tab:green"), ("ff_n40C_1v95", "tab:blue"))
SLEW = 0.1


def nearest(values, target):
    return min(range(len(values)), key=lambda position: abs(values[position] - target))


def group(text, header):
    """Body of the first group that opens with header, braces balanced."""
    match = re.search(header, text)
    if not match:
        return None
    start = text.index("{", match.end() - 1)
    depth = 0
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def kit_curve(macro):
    path = KIT / f"{macro}_TT_1p8V_25C.lib"
    text = path.read_text()
    bus = group(text, r"bus\s*\(\s*dout0\s*\)\s*\{") or ""
    arcs = [group(bus[found.start():], r"timing\s*\(\s*\)\s*\{")
            for found in re.finditer(r"timing\s*\(\s*\)\s*\{", bus)]
    arc = next((body for body in arcs if re.search(r"timing_type\s*:\s*falling_edge", body)), None)
    if arc is None:
        sys.exit(f"plot: no falling-edge arc on dout0 in {path}")

    # take the template's indices unless the table gives its own
    tables = []
    for name in ("cell_rise", "cell_fall"):
        table = group(arc, name + r"\s*\(\s*(\w+)\s*\)\s*\{")
        template = re.search(name + r"\s*\(\s*(\w+)\s*\)", arc).group(1)
        template_body = group(text, r"lu_table_template\s*\(\s*" + template + r"\s*\)\s*\{")
        indices = {}
        for key in ("index_1", "index_2"):
            source = table if re.search(key, table) else template_body
            indices[key] = numbers(re.search(key + r"\s*\(\s*\"([^\"]*)\"", source).group(1))
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
        variable = re.search(r"variable_1\s*:\s*(\w+)", template_body).group(1)
        tables.append((indices, rows, variable))

    indices, _, variable = tables[0]
    if variable != "input_net_transition":
        sys.exit(f"plot: {path} indexes dout0 by {variable} first")
    row = nearest(indices["index_1"], SLEW)
    delay = [max(rise, fall) for rise, fall in zip(tables[0][1][row], tables[1][1][row])]
    return indices["index_2"], delay, indices["index_1"][row]


def main():
    parser = argparse.ArgumentParser(description="Plot clock-to-dout against load at every corner.")
    parser.add_argument("--tables", type=Path, default=Path("views/tables"))
    parser.add_argument("--out", type=Path, default=Path("runs/memory_timing_clock_to_data.png"))
    arguments = parser.parse_args()

    figure, axes = plt.subplots(1, len(MACROS), figsize=(11, 4.5), sharey=True)
    for axis, macro in zip(axes, MACROS):
        for corner, colour in CORNERS:
            path = arguments.tables / f"{macro}.{corner}.json"
            try:
                read = json.loads(path.read_text())["ports"]["0"]["read"]
            except (OSError, KeyError, ValueError) as error:
                sys.exit(f"plot: cannot read {path} ({error})")
            row = nearest(read["clock_slew"], SLEW)
            delay = [max(rise, fall) for rise, fall in zip(read["delay_rise"][row], read["delay_fall"][row])]
            axis.plot(read["load"], delay, "o-", color=colour,
                      label=f"{corner}, clock slew {read['clock_slew'][row]:g} ns")
            print(f"plot: {macro} {corner} {min(delay):.3f} to {max(delay):.3f} ns")

        load, delay, slew = kit_curve(macro)
        axis.plot(load, delay, "s--", color="black", label=f"kit typical view, clock slew {slew:g} ns")
        print(f"plot: {macro} kit typical view {min(delay):.3f} to {max(delay):.3f} ns")

        axis.set_title(macro, fontsize=10)
        axis.set_xlabel("dout0 load (pF)")
        axis.grid(True, alpha=0.3)
        axis.legend(fontsize=8)
    axes[0].set_ylabel("clk0 falling edge to dout0, slower edge (ns)")
    axes[0].set_ylim(bottom=0)
    figure.tight_layout()

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(arguments.out, dpi=120)
    print(f"plot: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
