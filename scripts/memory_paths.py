#!/usr/bin/env python3
"""Worst paths through the SRAM macros, by class, for each configuration and corner."""

import csv
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLASSES = ["read_data_port0", "read_data_port1", "into_macro_port0", "into_macro_port1", "work_bank_selects"]


def main():
    folder = Path(sys.argv[1])
    configs = sys.argv[2:]
    print("config\tcorner\tclass\tsetup_ns\thold_ns\tsetup_path\thold_path")
    for config in configs:
        for corner in CORNERS:
            report = folder / f"{config}.{corner}.tsv"
            if not report.exists():
                sys.exit(f"memory_paths: missing {report}")
            rows = {(row["class"], row["check"]): row for row in csv.DictReader(report.open(), delimiter="\t")}
            for name in CLASSES:
                for check in ("setup", "hold"):
                    if (name, check) not in rows:
                        sys.exit(f"memory_paths: {report} has no {check} path of {name}")
                setup = rows[(name, "setup")]
                hold = rows[(name, "hold")]
                print("\t".join([config, corner, name, setup["slack"], hold["slack"],
                                 f"{setup['startpoint']} -> {setup['endpoint']}",
                                 f"{hold['startpoint']} -> {hold['endpoint']}"]))


if __name__ == "__main__":
    main()
