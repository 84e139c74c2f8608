#!/usr/bin/env python3
"""Bit-line and word-line capacitance of the circuit against Magic's own flat extraction."""

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import circuit  # noqa: E402

HERE = Path(__file__).resolve().parent
UNITS = {"a": 1e-18, "f": 1e-15, "p": 1e-12, "": 1.0}
LINES = {"bl0": "bl_0_{}", "br0": "br_0_{}", "bl1": "bl_1_{}", "br1": "br_1_{}", "wl0": "wl_0_{}", "wl1": "wl_1_{}"}


def net_capacitance(path):
    total = collections.defaultdict(float)
    for line in open(path):
        if not line.startswith("C"):
            continue
        words = line.split()
        match = re.match(r"([0-9.eE+-]+)([afpAFP]?)$", words[3])
        if not match:
            sys.exit(f"flat_check: unread capacitor {line.strip()}")
        value = float(match.group(1)) * UNITS[match.group(2).lower()]
        total[words[1]] += value
        total[words[2]] += value
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    parser.add_argument("--out", default="build/memchar/flat_check")
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies the circuit's figures (a bad input)")
    arguments = parser.parse_args()

    macro = arguments.macro
    spec = circuit.MACROS[macro]
    wires = circuit.wiring_data(macro)
    extracted = (circuit.BUILD / "extract" / macro).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # flatten the extracted array and bank with Magic
    def flatten(cell):
        flat = out / f"{cell}.flat.spice"
        environment = dict(os.environ, CELL=cell, EXTRACTED=str(extracted), OUT=str(flat),
                           PDK_ROOT=str(circuit.PDK_ROOT))
        with open(out / f"{cell}.magic.log", "w") as log:
            subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(circuit.MAGICRC),
                            str(HERE / "flatten.tcl")],
                           stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=out, check=True)
        if not flat.exists():
            sys.exit(f"flat_check: Magic wrote no {flat}")
        return net_capacitance(flat)

    total = flatten(f"{macro}_bitcell_array")
    bank = flatten(f"{macro}_bank")
    for net in sorted(name for name in bank if re.search(r"rbl_bl_\d_\d$", name)):
        print(f"flat_check: replica bit line {net} {bank[net] * 1e15:.1f} fF of wiring in the flat bank")

    # compare whole lines: the circuit's per-cell figures times the cells on each line
    faults = 0
    for name, pattern in LINES.items():
        count = spec["columns"] if name.startswith("wl") else spec["rows"]
        index = (spec["rows"] if name.startswith("wl") else spec["columns"]) // 2
        net = pattern.format(index)
        if net not in total:
            print(f"flat_check: {net} is not in the flat extraction")
            faults += 1
            continue
        ours = wires["cell"][name]["c"] * count * arguments.scale
        flat_value = total[net] * 1e15
        error = 100.0 * (ours - flat_value) / flat_value
        verdict = "pass" if abs(error) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            faults += 1
        print(f"flat_check: {name} ({net}) circuit {ours:.1f} fF, flat extraction {flat_value:.1f} fF, "
              f"{error:+.1f}% {verdict}")
    if faults:
        sys.exit(f"flat_check: {faults} lines off the flat extraction")
    print("flat_check: every line within the tolerance of the flat extraction")


if __name__ == "__main__":
    main()
