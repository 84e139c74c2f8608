#!/usr/bin/env python3
"""SRAM power in the bench's workload, from the measured energies and sign-off's activity."""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCES = {
    "u_sample_buffer0": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_sample_buffer1": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_work_bank0": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_work_bank1": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_work_bank2": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_work_bank3": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_code_spectrum0": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_code_spectrum1": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_twiddle": "sky130_sram_1kbyte_1rw1r_32x256_8",
}
ENTRY = re.compile(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="sign-off's activity.tcl of the workload run")
    parser.add_argument("--tables", default="views/tables")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--limit-mw", type=float, default=5.0)
    arguments = parser.parse_args()

    # read toggle rates (per second) and static probabilities of the macro pins
    activity = {}
    for line in open(arguments.activity):
        match = ENTRY.match(line)
        if match:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"workload_power: no activity in {arguments.activity}")

    print("instance\tfrequency_mhz\tport0_selected\tport1_selected\taccess_mw\tidle_mw\tleakage_mw\ttotal_mw\tlimit_mw")
    worst = 0.0
    for instance, macro in INSTANCES.items():
        table_path = Path(arguments.tables) / f"{macro}.{arguments.corner}.json"
        table = json.loads(table_path.read_text())
        energy = table.get("energy")
        if not energy:
            sys.exit(f"workload_power: {table_path} has no energy")
        pins = {}
        for pin in ("clk0", "clk1", "csb0", "csb1"):
            key = f"{instance}.u_macro.{pin}"
            if key not in activity:
                sys.exit(f"workload_power: no activity for {key}")
            pins[pin] = activity[key]

        # Every selected cycle is counted at the larger of a read and a write, since the activity gives no
        # joint probability of the select and the write enable.
        frequency = pins["clk0"][0] / 2.0
        selected0 = 1.0 - pins["csb0"][1]
        port1_clocked = pins["clk1"][0] > 0
        selected1 = (1.0 - pins["csb1"][1]) if port1_clocked else 0.0
        access0 = max(energy["read0"], energy["write0"])
        access1 = energy.get("read1", 0.0) or 0.0
        access_mw = frequency * (selected0 * access0 + selected1 * access1) * 1e-12 * 1e3
        idle_mw = 0.0
        for port, selected, clocked in ((0, selected0, True), (1, selected1, port1_clocked)):
            if not clocked:
                continue
            idle = energy.get(f"idle{port}")
            if idle is None:
                sys.exit(f"workload_power: {table_path} has no energy of a deselected cycle on port {port}")
            idle_mw += frequency * (1.0 - selected) * idle * 1e-12 * 1e3
        leakage_mw = table["leakage_mw"]
        total = access_mw + idle_mw + leakage_mw
        worst = max(worst, total)
        print(f"{instance}\t{frequency / 1e6:.3f}\t{selected0:.4f}\t{selected1:.4f}\t{access_mw:.3f}\t"
              f"{idle_mw:.3f}\t{leakage_mw:.4f}\t{total:.3f}\t{arguments.limit_mw:.1f}")
    print(f"workload_power: largest {worst:.3f} mW per macro against {arguments.limit_mw:.1f} mW")


if __name__ == "__main__":
    main()
