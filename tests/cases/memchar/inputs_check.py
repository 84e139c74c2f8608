#!/usr/bin/env python3
# SRAM input table check

import argparse
import json
import math
import sys
from pathlib import Path

MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8": {"0": ["addr", "din", "wmask", "csb", "web"], "1": ["addr", "csb"]},
          "sky130_sram_1kbyte_1rw1r_32x256_8": {"0": ["addr", "din", "wmask", "csb", "web"]}}
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
DATA_SLEWS = [0.03, 0.3, 0.75]
CLOCK_SLEWS = [0.03, 0.2, 0.4]
TABLES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
TOLERANCE = 0.005


def grid(value):
    return (isinstance(value, list) and len(value) == len(DATA_SLEWS)
            and all(isinstance(row, list) and len(row) == len(CLOCK_SLEWS)
                    and all(isinstance(item, (int, float)) and math.isfinite(item) for item in row)
                    for row in value))


def check(path, macro, corner):
    faults = []
    data = json.loads(path.read_text())
    if data.get("macro") != macro or data.get("corner") != corner:
        faults.append("names %s %s" % (data.get("macro"), data.get("corner")))
    for port, groups in MACROS[macro].items():
        insertion = data.get("insertion", {}).get(port, {})
        if insertion.get("clock_slew") != CLOCK_SLEWS:
            faults.append("port %s insertion clock slews" % port)
        for key in ("delay", "clk_buf_slew"):
            values = insertion.get(key)
            if not (isinstance(values, list) and len(values) == 3 and all(value > 0 for value in values)):
                faults.append("port %s insertion %s" % (port, key))
        for group in groups:
            table = data.get("ports", {}).get(port, {}).get(group)
            if table is None:
                faults.append("port %s %s missing" % (port, group))
                continue
            if set(table) != {"pins", "data_slew", "clock_slew"} | set(TABLES):
                faults.append("port %s %s keys %s" % (port, group, sorted(table)))
            if table.get("pins") != group + port:
                faults.append("port %s %s pins %s" % (port, group, table.get("pins")))
            if table.get("data_slew") != DATA_SLEWS or table.get("clock_slew") != CLOCK_SLEWS:
                faults.append("port %s %s slew indices" % (port, group))
            if not all(grid(table.get(key)) for key in TABLES):
                faults.append("port %s %s tables are not 3 by 3 numbers" % (port, group))
                continue

            # check the capture window and the trend with the clock slew
            for direction in ("rise", "fall"):
                for row in range(len(DATA_SLEWS)):
                    setup = table["setup_" + direction][row]
                    hold = table["hold_" + direction][row]
                    for column in range(len(CLOCK_SLEWS)):
                        if setup[column] + hold[column] <= 0.0:
                            faults.append("port %s %s %s window %.4f ns at row %d column %d"
                                          % (port, group, direction, setup[column] + hold[column],
                                             row, column))
                    # A slower clock pin delays clk_buf, so setup must not grow and hold must not shrink.
                    for column in range(1, len(CLOCK_SLEWS)):
                        if setup[column] > setup[column - 1] + TOLERANCE or hold[column] < hold[column - 1] - TOLERANCE:
                            faults.append("port %s %s %s row %d goes the wrong way with the clock slew"
                                          % (port, group, direction, row))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", type=Path, default=Path("views/tables/inputs"))
    arguments = parser.parse_args()
    failed = 0
    for macro in MACROS:
        for corner in CORNERS:
            path = arguments.tables / ("%s.%s.json" % (macro, corner))
            if not path.exists():
                print("FAIL %s: missing" % path.name, flush=True)
                failed += 1
                continue
            faults = check(path, macro, corner)
            print("%s %s%s" % ("FAIL" if faults else "pass", path.name,
                               ": " + "; ".join(faults) if faults else ""), flush=True)
            failed += bool(faults)
    print("%d of %d files failed" % (failed, len(MACROS) * len(CORNERS)), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
