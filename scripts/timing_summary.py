#!/usr/bin/env python3
"""Placed timing by clock, from the repair stage's reports."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--paths", type=int, default=5)
arguments = parser.parse_args()

# A cell's output pin on a path line: fanout, delay, time, edge, pin and cell.
CELL_LINE = re.compile(r"^\s+(\d+\s+)?-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)")

status = 0
for clock in arguments.clock:
    endpoints = f"{arguments.reports}/placed_endpoints_{clock}.rpt"
    slacks = []
    try:
        with open(endpoints) as handle:
            for line in handle:
                match = re.search(r"\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$", line)
                if match:
                    slacks.append(float(match.group(1)))
    except OSError as error:
        print(f"timing_summary: {error}")
        status = 1
        continue
    if not slacks:
        print(f"timing_summary: {endpoints} holds no endpoint")
        status = 1
        continue
    failing = [slack for slack in slacks if slack < 0]
    print(f"{clock}: WNS {min(slacks):.3f} ns, TNS {sum(failing):.3f} ns, {len(failing)} of {len(slacks)} endpoints fail")

    # worst paths, with the cells between start and end as logic levels
    with open(f"{arguments.reports}/placed_paths_{clock}.rpt") as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:arguments.paths + 1]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block).group(1)
        arrival = block.split("data arrival time")[0]
        cells = [match.group(4) for match in map(CELL_LINE.match, arrival.splitlines()) if match]
        levels = len([cell for cell in cells[1:-1] if not re.search(r"__(buf|clkbuf|inv|clkinv)_", cell)])
        buffers = len(cells[1:-1]) - levels
        print(f"  {slack:>7} ns  {start} -> {end}  ({levels} logic levels, {buffers} buffers and inverters)")
sys.exit(status)
