#!/usr/bin/env python3
"""Wire census of the logic band and the channel mouths."""

import argparse
import re
import sys
from collections import Counter, defaultdict

HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl|sed|edf|dfb|dfr|dfs|dfx)")
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv)_")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tap|fill|decap|diode|conb)")


class CensusError(Exception):
    pass


def say(text):
    print(f"band_census: {text}", flush=True)


def read_lefs(paths):
    """Size, class and pin directions of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CensusError(f"the DEF has no {name} section")
    return [part.strip() for part in match.group(1).split(" ;\n") if part.strip().startswith("-")]


def parse_wires(statement, scale):
    """Straight wire segments of a routed net as (layer, x1, y1, x2, y2) in um."""
    segments = []
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return segments
    for path in re.split(r"\bNEW\b", routing[1]):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) < 2:
                    raise CensusError(f"unreadable point in a wire of {statement.split()[1]}")
                if points:
                    last_x, last_y = points[-1]
                else:
                    last_x = last_y = None
                x = last_x if values[0] == "*" else int(values[0]) / scale
                y = last_y if values[1] == "*" else int(values[1]) / scale
                if x is None or y is None:
                    raise CensusError(f"a wire of {statement.split()[1]} starts with '*'")
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK"):
                index += 2 if word != "TAPER" else 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 or y1 != y2:
                segments.append((layer, x1, y1, x2, y2))
    return segments


def read_guides(path, scale_from_def):
    """Global-route guides by net, as (layer, x1, y1, x2, y2) boxes in um."""
    guides = defaultdict(list)
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if net is None:
                net = words[0].replace("\\", "")
                continue
            if len(words) != 5:
                raise CensusError(f"unreadable guide line for {net}: {line.strip()}")
            x1, y1, x2, y2 = (int(value) / scale_from_def for value in words[:4])
            guides[net].append((words[4], x1, y1, x2, y2))
    if not guides:
        raise CensusError(f"{path} holds no guides")
    return guides


def read_design(path, masters, guide_path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CensusError("the DEF has no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    if not rows:
        raise CensusError("the DEF has no rows")
    core = (min(int(x) for x, _, _, _ in rows) / scale, min(int(y) for _, y, _, _ in rows) / scale,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale,
            max(int(y) for _, y, _, _ in rows) / scale + 2.72)

    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1].replace("\\", ""), words[2]
        if master not in masters:
            raise CensusError(f"no LEF for {master} of {name}")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise CensusError(f"{name} is not placed")
        cells[name] = {"master": master, "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                       "orient": place.group(3)}

    ports = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if place:
            ports[name] = {"x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                           "direction": direction.group(1) if direction else "INPUT"}

    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        head = statement.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        nets[name] = {"pins": pins, "wires": parse_wires(statement, scale)}
    if not nets:
        raise CensusError("the DEF has no signal nets")
    if guide_path:
        guides = read_guides(guide_path, scale)
        for name, net in nets.items():
            net["wires"] = guides.get(name, [])
        wired = sum(1 for net in nets.values() if net["wires"])
        say(f"{wired} nets take their wires from the global-route guides")
    elif not any(net["wires"] for net in nets.values()):
        raise CensusError("the DEF has no routed wires; give --guides for a design before detailed routing")
    return {"core": core, "cells": cells, "ports": ports, "nets": nets}


def unit_of(name):
    """Unit of a named instance: its top-level module instance."""
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return "port " + (base.split("_")[0] + "_*" if "_" in base and not base.endswith("_n") else base)


def label_cells(design, masters):
    """Unit of every cell: named cells by their name, the rest by the units their outputs reach."""
    cells = design["cells"]
    drivers = {}
    loads = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            direction = masters[cells[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[name] = inst
            else:
                loads[name].append(inst)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if drivers.get(name) == inst:
                outputs[inst].append(name)
            else:
                inputs[inst].append(name)

    fixed = {}
    for name, cell in cells.items():
        unit = unit_of(name)
        master = masters[cell["master"]]
        if master["class"] and master["class"].startswith("BLOCK"):
            fixed[name] = unit or name
        elif unit and SEQUENTIAL.search(cell["master"]):
            fixed[name] = unit

    # forward to the first named register or macro, port outputs counting as their port
    memo = {}

    def forward(inst, depth=0):
        if inst in fixed:
            return Counter({fixed[inst]: 1})
        if inst in memo:
            return memo[inst]
        memo[inst] = Counter()
        if depth > 60:
            return memo[inst]
        found = Counter()
        for net in outputs[inst]:
            for sink in loads[net]:
                found.update(forward(sink, depth + 1))
            for sink, pin in design["nets"][net]["pins"]:
                if sink == "PIN":
                    found[port_group(pin)] += 1
        memo[inst] = found
        return found

    sys.setrecursionlimit(20000)
    labels = dict(fixed)
    for name, cell in cells.items():
        if name in labels or PHYSICAL.search(cell["master"]):
            continue
        unit = unit_of(name)
        reached = forward(name)
        if unit:
            labels[name] = unit
        elif reached:
            labels[name] = reached.most_common(1)[0][0]
        else:
            labels[name] = "unknown"
    return labels, drivers, loads


def logical_nets(design, masters, labels, drivers, loads):
    """Driver and reader units of each net, looking through repair's buffers to the logic at both ends."""
    cells = design["cells"]

    def is_repeater(inst):
        return inst in cells and REPEATER.search(cells[inst]["master"]) and not unit_of(inst)

    source = {}

    def driver_unit(net, depth=0):
        if net in source:
            return source[net]
        inst = drivers.get(net)
        if inst is None:
            ports = [pin for cell, pin in design["nets"][net]["pins"] if cell == "PIN"]
            result = port_group(ports[0]) if ports else "unknown"
        elif is_repeater(inst) and depth < 100:
            upstream = repeater_input.get(inst)
            result = driver_unit(upstream, depth + 1) if upstream else labels.get(inst, "unknown")
        else:
            result = labels.get(inst, "unknown")
        source[net] = result
        return result

    repeater_input = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and drivers.get(name) != inst and is_repeater(inst):
                repeater_input[inst] = name

    sinks = {}

    def reader_units(net, depth=0):
        if net in sinks:
            return sinks[net]
        found = Counter()
        for inst in loads[net]:
            if is_repeater(inst) and depth < 100:
                for out in repeater_output.get(inst, []):
                    found.update(reader_units(out, depth + 1))
            else:
                found[labels.get(inst, "unknown")] += 1
        for inst, pin in design["nets"][net]["pins"]:
            if inst == "PIN":
                found[port_group(pin)] += 1
        sinks[net] = found
        return found

    repeater_output = defaultdict(list)
    for name, inst in drivers.items():
        if is_repeater(inst):
            repeater_output[inst].append(name)

    ends = {}
    for name in design["nets"]:
        readers = reader_units(name)
        reader = readers.most_common(1)[0][0] if readers else "none"
        ends[name] = (driver_unit(name), reader)
    return ends


def macro_boxes(design, masters):
    boxes = {}
    for name, cell in design["cells"].items():
        master = masters[cell["master"]]
        if not (master["class"] or "").startswith("BLOCK"):
            continue
        width, height = master["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[unit_of(name) or name] = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
    if not boxes:
        raise CensusError("the DEF holds no macro, so there is no band to count")
    return boxes


def band_at(x, core, boxes):
    """Lowest and highest y of the band at x: the south row's top and the north row's bottom."""
    middle = (core[1] + core[3]) / 2
    low, high = core[1], core[3]
    for box in boxes.values():
        if box[0] <= x <= box[2]:
            if (box[1] + box[3]) / 2 < middle:
                low = max(low, box[3])
            else:
                high = min(high, box[1])
    return low, high


def main():
    parser = argparse.ArgumentParser(description="Count the wires across vertical cuts of the band and the channel mouths")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides", help="global-route guides, for a design before detailed routing")
    parser.add_argument("--step", type=float, default=50.0, help="distance between cuts (um)")
    parser.add_argument("--groups", type=int, default=12, help="groups listed at each of the busiest cuts")
    arguments = parser.parse_args()

    say(f"reading {arguments.def_file}")
    masters = read_lefs(arguments.lef)
    design = read_design(arguments.def_file, masters, arguments.guides)
    boxes = macro_boxes(design, masters)
    core = design["core"]
    say(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), {len(boxes)} macros, "
        f"{len(design['nets'])} nets")
    labels, drivers, loads = label_cells(design, masters)
    unknown = sum(1 for label in labels.values() if label == "unknown")
    say(f"{len(labels)} cells labelled by unit, {unknown} of them reach no register, macro or port")
    ends = logical_nets(design, masters, labels, drivers, loads)

    # positions of each unit, as the median of its cells
    positions = defaultdict(list)
    for name, label in labels.items():
        cell = design["cells"][name]
        if label in boxes:
            continue
        positions[label].append((cell["x"], cell["y"]))
    for name, box in boxes.items():
        positions[name] = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]

    def where(unit):
        points = positions.get(unit)
        if not points:
            return "-"
        xs = sorted(point[0] for point in points)
        return f"{xs[len(xs) // 2]:.0f} ({xs[len(xs) // 10]:.0f}-{xs[len(xs) * 9 // 10]:.0f})"

    # vertical cuts of the band
    cuts = []
    x = core[0] + arguments.step
    while x < core[2]:
        cuts.append(x)
        x += arguments.step
    crossing = {cut: defaultdict(set) for cut in cuts}
    for name, net in design["nets"].items():
        for layer, x1, y1, x2, y2 in net["wires"]:
            if layer not in HORIZONTAL:
                continue
            if arguments.guides and (x2 - x1) <= (y2 - y1):
                continue
            left, right = min(x1, x2), max(x1, x2)
            for cut in cuts:
                if left < cut < right:
                    low, high = band_at(cut, core, boxes)
                    if low < (y1 + y2) / 2 < high:
                        crossing[cut][layer].add(name)

    print()
    print("Vertical cuts of the band (wires on met1 and met3, tracks from the band's height)")
    print(f"{'x um':>8} {'band um':>15} {'met1':>6} {'met3':>6} {'total':>6} {'tracks':>7} {'use':>6}  above / below")
    worst = []
    for cut in cuts:
        low, high = band_at(cut, core, boxes)
        above = [name for name, box in boxes.items() if box[0] <= cut <= box[2] and box[1] >= high - 1e-3]
        below = [name for name, box in boxes.items() if box[0] <= cut <= box[2] and box[3] <= low + 1e-3]
        tracks = int((high - low) / PITCH["met1"]) + int((high - low) / PITCH["met3"])
        met1 = len(crossing[cut]["met1"])
        met3 = len(crossing[cut]["met3"])
        total = len(crossing[cut]["met1"] | crossing[cut]["met3"])
        use = 100.0 * (met1 + met3) / tracks if tracks else 0.0
        worst.append((use, cut))
        print(f"{cut:8.0f} {low:7.1f}-{high:7.1f} {met1:6d} {met3:6d} {total:6d} {tracks:7d} {use:5.1f}%  "
              f"{','.join(above) or '-'} / {','.join(below) or '-'}")

    # the units at both ends of the nets across the busiest cuts
    print()
    print("Nets across the busiest cuts, by the units at their two ends (unit positions: median x, 10 to 90%)")
    for use, cut in sorted(worst, reverse=True)[:3]:
        groups = Counter()
        for name in crossing[cut]["met1"] | crossing[cut]["met3"]:
            groups[ends[name]] += 1
        print(f"cut x = {cut:.0f} um, {use:.1f}% of tracks")
        print(f"  {'nets':>5}  {'driver':<22} {'reader':<22} {'driver at':<22} {'reader at':<22}")
        for (driver, reader), count in groups.most_common(arguments.groups):
            print(f"  {count:5d}  {driver:<22} {reader:<22} {where(driver):<22} {where(reader):<22}")

    # groups over the whole band: how far each bus runs east to west
    print()
    print("Unit pairs by wire crossings summed over all cuts (each 50 um cut counts once per net)")
    span = Counter()
    for cut in cuts:
        for name in crossing[cut]["met1"] | crossing[cut]["met3"]:
            span[ends[name]] += 1
    print(f"  {'crossings':>9}  {'driver':<22} {'reader':<22} {'driver at':<22} {'reader at':<22}")
    for (driver, reader), count in span.most_common(arguments.groups * 2):
        print(f"  {count:9d}  {driver:<22} {reader:<22} {where(driver):<22} {where(reader):<22}")

    # the open end of the south row, beside the row of five
    middle = (core[1] + core[3]) / 2
    south = [box for box in boxes.values() if (box[1] + box[3]) / 2 < middle]
    if south:
        west_gap = min(box[0] for box in south) - core[0]
        east_gap = core[2] - max(box[2] for box in south)
        if west_gap >= east_gap:
            room = (core[0], core[1], min(box[0] for box in south), middle)
        else:
            room = (max(box[2] for box in south), core[1], core[2], middle)
        top = min(band_at(x, core, boxes)[0] for x in (room[0] + 1, room[2] - 1))
        room = (room[0], room[1], room[2], max(top, min(box[3] for box in south)))
        counts = Counter()
        areas = Counter()
        totals = Counter()
        for name, label in labels.items():
            cell = design["cells"][name]
            width, height = masters[cell["master"]]["size"]
            totals[label] += 1
            if room[0] <= cell["x"] < room[2] and room[1] <= cell["y"] < room[3]:
                counts[label] += 1
                areas[label] += width * height
        room_area = (room[2] - room[0]) * (room[3] - room[1])
        print()
        print(f"Cells in the south row's open end, ({room[0]:.0f}, {room[1]:.0f}) to ({room[2]:.0f}, {room[3]:.0f}), "
              f"{sum(areas.values()):.0f} um2 of cells over {room_area:.0f} um2")
        print(f"  {'cells':>6} {'of unit':>8} {'um2':>8}  unit")
        for label, count in counts.most_common(arguments.groups):
            print(f"  {count:6d} {totals[label]:8d} {areas[label]:8.0f}  {label}")

    # channel mouths: horizontal cuts where each channel meets the band
    print()
    print("Channel mouths (wires on met2 and met4 across the band's edge between two macros of a row)")
    middle = (core[1] + core[3]) / 2
    for side in ("north", "south"):
        row = sorted((box for box in boxes.items() if ((box[1][1] + box[1][3]) / 2 > middle) == (side == "north")),
                     key=lambda item: item[1][0])
        edges = [("core edge", (core[0], 0, core[0], 0))] + row + [("core edge", (core[2], 0, core[2], 0))]
        for (west, west_box), (east, east_box) in zip(edges, edges[1:]):
            left, right = west_box[2], east_box[0]
            if right - left < 1.0:
                continue
            faces = [box for box in (west_box, east_box) if box[3] > box[1]]
            y = min(box[1] for box in faces) if side == "north" else max(box[3] for box in faces)
            layers = defaultdict(set)
            groups = Counter()
            for name, net in design["nets"].items():
                for layer, x1, y1, x2, y2 in net["wires"]:
                    if layer not in VERTICAL:
                        continue
                    if arguments.guides and (y2 - y1) <= (x2 - x1):
                        continue
                    if left < (x1 + x2) / 2 < right and min(y1, y2) < y < max(y1, y2):
                        layers[layer].add(name)
            names = layers["met2"] | layers["met4"]
            for name in names:
                groups[ends[name]] += 1
            tracks = int((right - left) / PITCH["met2"]) + int((right - left) / PITCH["met4"])
            top = ", ".join(f"{driver}>{reader} {count}" for (driver, reader), count in groups.most_common(4) if count)
            print(f"{side:5} {west:>16} | {east:<16} {right - left:6.1f} um at y {y:7.1f}: met2 {len(layers['met2']):4d} "
                  f"met4 {len(layers['met4']):4d} of {tracks} tracks; {top}")
    say("done")


if __name__ == "__main__":
    try:
        main()
    except (CensusError, OSError, ValueError, KeyError) as error:
        print(f"band_census: FAIL {error}", flush=True)
        sys.exit(1)
