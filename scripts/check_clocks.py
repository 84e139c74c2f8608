#!/usr/bin/env python3
"""Clock skew and SRAM clock balance of the routed layout, one report a corner."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--skew-limit", type=float, required=True, help="ns, between the registers of one clock")
parser.add_argument("--macro-limit", type=float, required=True,
                    help="ns, between an SRAM clock pin and the mean of the registers at its pins")
parser.add_argument("--clocks", default="clk_core clk_fabric")
arguments = parser.parse_args()

CLOCK = re.compile(r"^clock (\S+) registers (\d+) macro_pins (\d+) latency (-?[\d.]+) (-?[\d.]+) skew (-?[\d.]+)$")
UNCLOCKED = re.compile(r"^macro (\S+) (clk\d) unclocked$")
MACRO = re.compile(r"^macro (\S+) (clk\d) latency (-?[\d.]+) registers (\d+) mean (-?[\d.]+) offset ([-+]?[\d.]+)$")
SLACK = re.compile(r"^slack (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+)$")
CLOCK_SLACK = re.compile(r"^slack (setup|hold) (\S+) wns (-?[\d.]+)$")

failures = []


def fail(text):
    failures.append(text)
    print(f"check_clocks: FAIL {text}")


for path in arguments.reports:
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"{path}: {error}")
        continue
    if not lines or not lines[0].startswith("corner "):
        fail(f"{path}: no corner line")
        continue
    corner = lines[0].split()[1]
    clocks = {}
    macro_pins = {}
    macros = 0
    for line in lines[1:]:
        clock = CLOCK.match(line)
        macro = MACRO.match(line)
        if clock:
            name, registers, excluded, first, last, skew = clock.groups()
            clocks[name] = float(skew)
            macro_pins[name] = int(excluded)
            print(f"check_clocks: {corner} {name}: {registers} registers, latency {first} to {last} ns, "
                  f"skew {skew} ns, {excluded} SRAM clock pins left out")
            if float(skew) > arguments.skew_limit:
                fail(f"{corner} {name}: skew {skew} ns over {arguments.skew_limit} ns")
        elif macro:
            name, pin, latency, registers, mean, offset = macro.groups()
            macros += 1
            if abs(float(offset)) > arguments.macro_limit:
                fail(f"{corner} {name}/{pin}: {offset} ns from the mean of its {registers} registers, "
                     f"over {arguments.macro_limit} ns")
        elif UNCLOCKED.match(line):
            name, pin = UNCLOCKED.match(line).groups()
            print(f"check_clocks: {corner} {name}/{pin} is tied off and takes no clock")
        elif SLACK.match(line):
            check, worst, total = SLACK.match(line).groups()
            print(f"check_clocks: {corner} {check} slack {worst} ns, TNS {total} ns")
        elif CLOCK_SLACK.match(line):
            check, name, worst = CLOCK_SLACK.match(line).groups()
            print(f"check_clocks: {corner} {check} slack of {name} {worst} ns")
        else:
            fail(f"{path}: line not understood: {line}")
    for name in arguments.clocks.split():
        if name not in clocks:
            fail(f"{corner}: no figures for {name}")
    if macros == 0:
        fail(f"{corner}: no SRAM clock pin measured")
    else:
        print(f"check_clocks: {corner} {macros} SRAM clock pins measured")
    # Every SRAM clock pin is on clk_core and is measured apart, so the registers' spread must leave each out.
    if macro_pins.get("clk_core") != macros:
        fail(f"{corner} clk_core: {macro_pins.get('clk_core')} SRAM clock pins left out of the registers' spread, "
             f"where {macros} are measured: the SRAM clock pins are counted as registers")
    for name, count in macro_pins.items():
        if name != "clk_core" and count:
            fail(f"{corner} {name}: {count} SRAM clock pins, where none is on this clock")

if failures:
    print(f"check_clocks: {len(failures)} failures")
    sys.exit(1)
print("check_clocks: passed")
