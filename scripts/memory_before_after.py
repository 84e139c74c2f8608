#!/usr/bin/env python3
"""Worst path of each SRAM path class before and after the measured views, as reStructuredText tables.

Reads make memory-paths' reports for the kit's view (MEMORY_VIEWS=kit) and the measured views
(MEMORY_VIEWS=measured) of every configuration, and prints, for each corner, the worst setup and hold slack
of each class at each speed grade over the four configurations of that grade.
"""

import csv
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLASSES = {
    "read_data_port0": "Read data of port 0 to its capture flop",
    "read_data_port1": "Read data of port 1 (sample buffers and work banks)",
    "into_macro_port0": "Address, data, mask and selects into port 0",
    "into_macro_port1": "Address and select into port 1",
    "work_bank_selects": "Stall path into the work banks' selects",
}


def worst(folder, configs, corner):
    result = {}
    for config in configs:
        report = folder / f"{config}.{corner}.tsv"
        if not report.exists():
            sys.exit(f"memory_before_after: missing {report}")
        grade = "90" if config.endswith("_90mhz") else "75"
        for row in csv.DictReader(report.open(), delimiter="\t"):
            key = (row["class"], row["check"], grade)
            result[key] = min(result.get(key, float("inf")), float(row["slack"]))
    return result


def main():
    before, after = Path(sys.argv[1]), Path(sys.argv[2])
    configs = sys.argv[3:]
    for corner in CORNERS:
        old, new = worst(before, configs, corner), worst(after, configs, corner)
        print(f".. list-table:: Worst slack through the macros at {corner}, ns, kit view (before) and "
              f"measured views (after), over the four configurations of each grade")
        print("   :header-rows: 1\n")
        print("   * - Class")
        for grade in ("75", "90"):
            print(f"     - Setup {grade} MHz, before / after")
        print("     - Hold, before / after")
        for name, label in CLASSES.items():
            print(f"   * - {label}")
            for grade in ("75", "90"):
                key = (name, "setup", grade)
                print(f"     - {old[key]:+.3f} / {new[key]:+.3f}")
            hold_old = min(old[(name, "hold", g)] for g in ("75", "90"))
            hold_new = min(new[(name, "hold", g)] for g in ("75", "90"))
            print(f"     - {hold_old:+.3f} / {hold_new:+.3f}")
        print()


if __name__ == "__main__":
    main()
