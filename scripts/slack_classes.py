#!/usr/bin/env python3
"""Setup endpoints by class, from the table that flow/slack_classes.tcl writes: for each class the count of
endpoints that miss, the worst slack, and the worst path's start and end cells, their distance, logic depth,
wire run and clock arrivals. Classes follow the speed-grade record (runs, Speed grade)."""

import argparse
import csv
import re
import sys

CLASSES = [
    ("sram_read", "SRAM read capture"),
    ("twiddle_multiply", "twiddle multiply"),
    ("butterfly", "other butterfly stages"),
    ("stall", "stall path"),
    ("sram_inputs", "address and write data to the SRAMs"),
    ("ports", "sample and result ports"),
    ("fabric", "AHB and crossings"),
    ("other", "other core paths"),
]

def unit(name):
    return name.split(".")[0].split("/")[0]


def classify(row):
    """Class of one path, by its clocks and by the cells or ports at its two ends."""
    start, end = row["start"], row["end"]
    start_unit, end_unit = unit(start), unit(end)
    if "clk_fabric" in (row["start_clock"], row["end_clock"]):
        return "fabric"
    if "/" not in start or "/" not in end:
        return "ports"
    if ".u_macro/" in start:
        return "sram_read"
    if re.search(r"u_work_bank\d\.u_macro/csb1$", end):
        return "stall"
    if ".u_macro/" in end:
        return "sram_inputs"
    if start_unit == "u_twiddle_fetch" and end_unit == "u_butterfly":
        return "twiddle_multiply"
    if end_unit == "u_butterfly" or start_unit == "u_butterfly":
        return "butterfly"
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--slack", type=float, default=0.0, help="an endpoint below this slack (ns) counts as a miss")
arguments = parser.parse_args()

rows = {}
total = 0
try:
    with open(arguments.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                slack = float(row["slack"])
            except (TypeError, ValueError, KeyError):
                sys.exit(f"slack_classes: FAIL, unreadable row in {arguments.table}: {row}")
            total += 1
            rows.setdefault(classify(row), []).append(row)
except OSError as error:
    sys.exit(f"slack_classes: FAIL, {error}")

print(f"slack_classes: {total} endpoints in {arguments.table}")
print(f"{'class':38s} {'miss':>5s} {'worst':>7s} {'tns':>8s}  worst path (distance um, depth, run um, launch/capture ns)")
for key, title in CLASSES:
    found = rows.get(key, [])
    misses = [row for row in found if float(row["slack"]) < arguments.slack]
    if not found:
        print(f"{title:38s} {0:5d} {'-':>7s} {'-':>8s}")
        continue
    worst = min(found, key=lambda row: float(row["slack"]))
    tns = sum(float(row["slack"]) for row in misses)
    distance = abs(float(worst["start_x"]) - float(worst["end_x"])) + abs(float(worst["start_y"]) - float(worst["end_y"]))
    print(f"{title:38s} {len(misses):5d} {float(worst['slack']):7.3f} {tns:8.2f}  {worst['start']} "
          f"({worst['start_x']}, {worst['start_y']}) -> {worst['end']} ({worst['end_x']}, {worst['end_y']}): "
          f"{distance:.0f}, {worst['depth']}, {worst['run_um']}, {float(worst['launch_ns']):.3f}/{float(worst['capture_ns']):.3f}")
