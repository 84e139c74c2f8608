#!/usr/bin/env python3
"""Pin order of the block for the chip top"""

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not layer or not place or not direction:
            raise ValueError(f"{path}: pin {name} has no layer, place or direction")
        pins.append((name, direction.group(1).lower(), layer.group(1),
                     int(place.group(1)) / scale, int(place.group(2)) / scale))
    return box, pins


def edge_of(box, x, y):
    left, bottom, right, top = box
    distances = {"west": x - left, "south": y - bottom, "east": right - x, "north": top - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the pins and sort them along each edge
    box, pins = read_pins(arguments.def_file)
    if not pins:
        print(f"pin_order: FAIL, no signal pins in {arguments.def_file}")
        return 1
    by_edge = {edge: [] for edge in EDGES}
    for name, direction, layer, x, y in pins:
        by_edge[edge_of(box, x, y)].append((name, direction, layer, x, y))

    # Write one line a pin, edge by edge: west and east from south to north, south and north from west to east
    with open(arguments.output, "w") as handle:
        handle.write(f"# die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, origin at its lower left corner\n")
        handle.write("# edge order pin direction layer x_um y_um\n")
        for edge in EDGES:
            along = 4 if edge in ("west", "east") else 3
            for order, pin in enumerate(sorted(by_edge[edge], key=lambda item: (item[along], item[0]))):
                name, direction, layer, x, y = pin
                handle.write(f"{edge} {order} {name} {direction} {layer} {x:.3f} {y:.3f}\n")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES)
    print(f"pin_order: {len(pins)} signal pins ({counts}) written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
