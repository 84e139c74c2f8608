#!/usr/bin/env python3
"""What the three clocking fixes of the SRAM read path could give at ss, from the measured paths and views.

Reads make memory-paths' reports with the measured views (the worst path of each class, with the clock's
arrival at its startpoint) and the views' pulse-width and period limits, and gives for each configuration:
the paths as they are; the macros' clock pins taken from the root of clk_core (the read gains the macro's
insertion, the inputs lose it); the macros on the inverted clock (the read gains half a period, the inputs
lose it); and whether any clock of the grade's period and half duty, or of any duty, meets the macros' own
pulse-width and period limits. It changes no layout: each figure is the slack of a reported path moved by
the clock shift, and the limits are the views' own.
"""

import csv
import re
import sys
from pathlib import Path

PERIODS = {"75": 13.333, "90": 11.111}
SLOW = "ss_100C_1v60"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def view_limits(views, corner):
    # the largest high and low pulse widths and period over both macros and their ports
    limits = {"high": 0.0, "low": 0.0, "period": 0.0}
    for macro in MACROS:
        path = views / f"{macro}__{corner}.lib"
        if not path.exists():
            sys.exit(f"memory_attempts: missing {path}")
        text = path.read_text()
        found = {"high": re.findall(r"min_pulse_width_high\s*:\s*([\d.]+)", text),
                 "low": re.findall(r"min_pulse_width_low\s*:\s*([\d.]+)", text),
                 "period": re.findall(r"min_period\s*:\s*([\d.]+)", text)}
        for key, values in found.items():
            if not values:
                sys.exit(f"memory_attempts: {path} has no {key} limit")
            limits[key] = max(limits[key], max(float(v) for v in values))
    return limits


def main():
    folder, views = Path(sys.argv[1]), Path(sys.argv[2])
    configs = sys.argv[3:]
    limits = view_limits(views, SLOW)
    print(f"views at {SLOW}: high {limits['high']:.3f} ns, low {limits['low']:.3f} ns, "
          f"period {limits['period']:.3f} ns")
    print("config\tperiod_ns\tread_setup\tinputs_setup\tmacro_insertion\troot_read\troot_inputs\t"
          "inverted_read\tinverted_inputs\tlow_phase_slack\tperiod_slack")
    for config in configs:
        period = PERIODS["90" if config.endswith("_90mhz") else "75"]
        report = folder / f"{config}.{SLOW}.tsv"
        if not report.exists():
            sys.exit(f"memory_attempts: missing {report}")
        rows = {(r["class"], r["check"]): r for r in csv.DictReader(report.open(), delimiter="\t")}
        reads = [rows[(c, "setup")] for c in ("read_data_port0", "read_data_port1")]
        read = min(reads, key=lambda r: float(r["slack"]))
        inputs = min((rows[(c, "setup")] for c in ("into_macro_port0", "into_macro_port1",
                                                    "work_bank_selects")), key=lambda r: float(r["slack"]))
        # the read launches on the macro's falling edge: its clock arrives half a period before the launch
        insertion = float(read["launch"]) - period / 2
        read_slack, input_slack = float(read["slack"]), float(inputs["slack"])
        print("\t".join([config, f"{period:.3f}", f"{read_slack:+.3f}", f"{input_slack:+.3f}",
                         f"{insertion:.3f}",
                         f"{read_slack + insertion:+.3f}", f"{input_slack - insertion:+.3f}",
                         f"{read_slack + period / 2:+.3f}", f"{input_slack - period / 2:+.3f}",
                         f"{period / 2 - limits['low']:+.3f}", f"{period - limits['period']:+.3f}"]))


if __name__ == "__main__":
    main()
