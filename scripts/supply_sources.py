#!/usr/bin/env python3
"""Feed points of the met5 supply straps for sign-off's IR drop"""

import argparse
import re
import sys

NETS = ("VPWR", "VGND")
INSET_UM = 0.8


def say(message):
    print(f"supply_sources: {message}", flush=True)


def read_straps(def_path):
    """Die width and the y of every met5 strap of each supply net, in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    west, east = int(die.group(1)), int(die.group(3))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if y0 != y1:
                raise ValueError(f"{net} has a met5 strap that is not horizontal at x {x0 / units}")
            if min(x0, x1) != west or max(x0, x1) != east:
                raise ValueError(f"{net}'s met5 strap at y {y0 / units} does not reach both die edges")
            straps.setdefault(net, []).append(y0)
    for net in NETS:
        if not straps.get(net):
            raise ValueError(f"{net} has no met5 strap")
    return west / units, east / units, {net: sorted(set(ys)) for net, ys in straps.items()}, units


def write_sources(def_path):
    west, east, straps, units = read_straps(def_path)
    lines = [
        "# Feed points of the block's supply for sign-off's static IR drop: both ends of every met5 strap, at the",
        "# die's west and east edges, where the chip top feeds them (integration notes, Power).",
        f"# Written by scripts/supply_sources.py from the final DEF; make check-supply-sources compares it.",
        "[power]",
    ]
    for net in NETS:
        points = []
        for y in straps[net]:
            for x in (west + INSET_UM, east - INSET_UM):
                points.append(f'["met5", {x:.2f}, {y / units:.3f}]')
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    return "\n".join(lines) + "\n", {net: len(ys) for net, ys in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the layout's final DEF")
    parser.add_argument("--write", help="file to write")
    parser.add_argument("--check", help="committed file that must equal what the DEF gives")
    arguments = parser.parse_args()

    try:
        text, counts = write_sources(arguments.def_path)
    except (ValueError, AttributeError, OSError) as error:
        say(f"FAIL, {error}")
        return 1
    summary = ", ".join(f"{net} {count} straps" for net, count in counts.items())
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(text)
        say(f"wrote {arguments.write}: {summary}, fed at both ends")
    if arguments.check:
        with open(arguments.check) as handle:
            committed = handle.read()
        if committed != text:
            say(f"FAIL, {arguments.check} does not hold the feed points of {arguments.def_path} ({summary})")
            return 1
        say(f"{arguments.check} holds the feed points of {arguments.def_path}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
