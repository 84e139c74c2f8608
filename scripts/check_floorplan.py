#!/usr/bin/env python3
"""Floorplan and scan check of a placed Dolomite-ACQ layout."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# DEF names of the orientations that the flow's settings give
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
PIN_EDGES = [
    ("smp_*", "bottom"),
    ("res_*", "top"),
    ("ahb_*", "left"), ("irq", "left"), ("clk_*", "left"), ("*_rst_n", "left"),
    ("scan_*", "left"), ("test_mode", "left"),
]
EXCLUDED_CELLS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__lpflow_decap")
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
# buffers, inverters and the delay cells that hold repair puts on a chain
REPEATER = r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_"

failures = []


def fail(text):
    failures.append(text)
    print(f"check_floorplan: FAIL {text}")


def note(text):
    print(f"check_floorplan: {text}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                key, _, value = line.partition("=")
                settings[key.strip()] = value.strip()
    return settings


def read_pending(path):
    """Rows of the pending file by key; an own check's key has no colon."""
    rows = {}
    if path:
        with open(path) as handle:
            for line in handle:
                key, _, reason = line.strip().partition(" ")
                if key and not key.startswith("#"):
                    rows[key] = reason.strip()
    return rows


def read_lef_sizes(paths):
    """Size and pin directions of each LEF macro."""
    sizes = {}
    directions = defaultdict(dict)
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
                elif words[0] == "SIZE" and name and pin is None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "DIRECTION" and name and pin:
                    directions[name][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return sizes, directions


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path} has no DIEAREA")
        design["die"] = (0.0, 0.0, 0.0, 0.0)
    else:
        design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                         orient=place.group(4))
        components[words[1].replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        partial = "PARTIAL" in statement or "SOFT" in statement
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            box = tuple(int(value) / scale for value in rect.groups())
            blockages.append((box, partial))
    design["blockages"] = blockages

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        nets[name] = {"connections": connections, "layers": routed_layers}
    design["nets"] = nets
    return design


def union_area(boxes):
    """Area covered by a set of rectangles, by a sweep over x."""
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def macro_boxes(design, sizes):
    boxes = {}
    for name, entry in design["components"].items():
        if not name.endswith(".u_macro") or entry["master"] not in sizes:
            continue
        width, height = sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name[: -len(".u_macro")]] = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
    return boxes


def macro_rows(settings):
    """Rows west to east with each macro's DEF orientation, from the flow's settings."""
    rows = {}
    orientation = {}
    outer = {}
    for side in ("north", "south"):
        rows[side] = []
        for entry in settings[f"{side.upper()}_ROW"].split():
            name, turn, *width = entry.split(":")
            rows[side].append(name)
            orientation[name] = ORIENTATIONS.get(turn, turn)
            outer[name] = float(width[0]) if width else float(settings[f"{side.upper()}_OUTER_CHANNEL"])
    return rows, orientation, outer


def check_macros(design, boxes, settings):
    rows, orientation, outer_channels = macro_rows(settings)
    tolerance = 1.0
    core = design["core"]
    expected = set(rows["north"] + rows["south"])
    if set(boxes) != expected:
        fail(f"macros found {sorted(boxes)}, expected {sorted(expected)}")
        return
    for name in sorted(boxes):
        entry = design["components"][name + ".u_macro"]
        if entry["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {name} is {entry['status']}, not fixed")
        if entry["orient"] != orientation[name]:
            fail(f"macro {name} is turned {entry['orient']}, the floorplan wants {orientation[name]}")
    for side, row in rows.items():
        lefts = [boxes[name][0] for name in row]
        if lefts != sorted(lefts):
            fail(f"{side} row is not in the order {' '.join(row)}")
        # each channel west of a macro and the one at the east end, at least as wide as the settings give
        channels = [float(value) for value in settings[f"{side.upper()}_CHANNELS"].split()]
        edges = [core[0]] + [edge for name in row for edge in (boxes[name][0], boxes[name][2])] + [core[2]]
        names = ["core edge"] + row + ["core edge"]
        for index, wanted in enumerate(channels):
            if side == "south" and index == 0:
                continue
            gap = edges[2 * index + 1] - edges[2 * index]
            if gap < wanted - tolerance:
                fail(f"channel between {names[index]} and {names[index + 1]} is {gap:.1f} um, under {wanted:g} um")
            else:
                note(f"channel {names[index]} | {names[index + 1]}: {gap:.1f} um")
        for name in row:
            outer = outer_channels[name]
            box = boxes[name]
            gap = core[3] - box[3] if side == "north" else box[1] - core[1]
            if gap > tolerance and gap < 14.0 and gap < outer - tolerance:
                fail(f"{name} leaves a {gap:.1f} um strip to the core edge, too narrow for tapped rows")
            elif gap < outer - tolerance:
                fail(f"outer channel of {name} is {gap:.1f} um, under {outer:g} um")
    for north, south in (("u_work_bank0", "u_work_bank2"), ("u_work_bank1", "u_work_bank3")):
        offset = abs(boxes[north][0] - boxes[south][0])
        if offset > float(settings["CLUSTER_COLUMN_OFFSET_MAX"]):
            fail(f"{north} and {south} lie {offset:.1f} um apart east to west, so the cluster is not 2x2")
    north_bottom = min(boxes[name][1] for name in rows["north"])
    south_top = max(boxes[name][3] for name in rows["south"])
    note(f"logic band {north_bottom - south_top:.1f} um between the macro rows at their nearest")
    if north_bottom <= south_top:
        fail("the macro rows overlap, so there is no logic band")
    cluster_centre = (boxes["u_work_bank0"][2] + boxes["u_work_bank1"][0]) / 2
    core_centre = (core[0] + core[2]) / 2
    note(f"work-bank cluster centre {cluster_centre:.1f} um, core centre {core_centre:.1f} um")
    if abs(cluster_centre - core_centre) > float(settings["CLUSTER_OFFSET_MAX"]):
        fail(f"work-bank cluster centre lies {cluster_centre - core_centre:.1f} um from the core centre")


def check_keepouts(design, boxes, sizes, settings):
    halo = float(settings["MACRO_HALO"])
    hard = [box for box, partial in design["blockages"] if not partial]
    if len(hard) < 2:
        fail(f"{len(hard)} hard placement blockages, expected the two macro strips")
    intruders = 0
    for name, entry in design["components"].items():
        if entry["master"] not in sizes or name.endswith(".u_macro") or entry["x"] is None:
            continue
        width, height = sizes[entry["master"]]
        box = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        kept_out = [blockage for blockage in hard if overlaps(box, blockage)]
        kept_out += [macro for macro in boxes.values()
                     if overlaps(box, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo))]
        if kept_out:
            intruders += 1
            if intruders <= 5:
                fail(f"cell {name} lies in a macro strip, channel or halo")
    note(f"{intruders} cells in macro strips, channels or halos")
    return hard


def check_utilization(design, boxes, hard, sizes, settings, pending):
    core = design["core"]
    halo = float(settings["MACRO_HALO"])
    kept = hard + [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    kept = [(max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
            for box in kept]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    # Spare cells and their tie cells do not count toward the target, which the design's own cells must meet.
    cell_area = 0.0
    spare_area = 0.0
    cells = 0
    spares = 0
    for name, entry in design["components"].items():
        master = entry["master"]
        if name.endswith(".u_macro") or master not in sizes or master.startswith(EXCLUDED_CELLS):
            continue
        width, height = sizes[master]
        if name.startswith("spare_m"):
            spare_area += width * height
            spares += 1
            continue
        cell_area += width * height
        cells += 1
    utilization = 100.0 * cell_area / free if free > 0 else 0.0
    padded = 100.0 * (cell_area + spare_area) / free if free > 0 else 0.0
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    note(f"{cells} cells, {cell_area:.0f} um2 over {free:.0f} um2 free of macros, halos and channels")
    note(f"utilization {utilization:.1f}% (target {settings['UTILIZATION_TARGET']}%, band {low:g} to {high:g}%)")
    note(f"{spares} spare and spare tie cells, {spare_area:.0f} um2, left out; {padded:.1f}% with them")

    if low <= utilization <= high:
        return
    text = f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%"
    if "utilization" in pending:
        note(f"OPEN {text}, listed in the pending file: {pending['utilization']}")
    else:
        fail(text)


def check_pins(design):
    die = design["die"]
    width = die[2] - die[0]
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = None
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        nearest = min(distances, key=distances.get)
        if distances[nearest] < 5.0:
            edge = nearest
        wanted = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            fail(f"pin {name} belongs to no port group of the floorplan")
        elif edge != wanted:
            fail(f"pin {name} is on the {edge} edge, the floorplan wants {wanted}")
        else:
            counts[edge] += 1
        if name.startswith("res_") and abs(pin["x"] - (die[0] + width / 2)) > width / 6:
            fail(f"pin {name} lies {pin['x']:.0f} um along the north edge, outside its middle third")
        if pin["layer"] and pin["layer"] not in design["signal_layers"]:
            fail(f"pin {name} is on {pin['layer']}, above the signal layers")
    note("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def check_layers(design, settings):
    top = settings["MAX_ROUTING_LAYER"]
    wanted = settings["SIGNAL_TOP_LAYER"]
    if top != wanted:
        fail(f"the flow routes signals up to {top}, the floorplan allows {wanted}")
    design["signal_layers"] = LAYER_ORDER[: LAYER_ORDER.index(wanted) + 1] if wanted in LAYER_ORDER else []
    above = [name for name, net in design["nets"].items()
             if net["layers"] - set(design["signal_layers"]) - {"mcon", "via", "via2", "via3"}]
    if above:
        fail(f"{len(above)} signal nets routed above {wanted}, first {above[0]}")
    note(f"signal layers {LAYER_ORDER[1]} to {wanted}")


def check_scan(design, directions, settings):
    """Trace each chain from scan_in through the scan data pins to scan_out."""
    components = design["components"]
    pin_net = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            pin_net[connection] = name
    net_loads = {name: net["connections"] for name, net in design["nets"].items()}

    def driver(net):
        for inst, pin in net_loads.get(net, []):
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return inst, pin
            if inst != "PIN" and directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            following = "CLK" if "CLK" in directions.get(master, {}) else "A"
            net = pin_net.get((source[0], following))
        return None

    def reached(net):
        """Pins that a net reaches through the buffers and inverter pairs that repair put on it."""
        found = []
        frontier = [net]
        # repair put 20 repeaters between chain 5's last flop and its port on a base rebuilt with the
        # measured SRAM views
        for _ in range(32):
            following = []
            for current in frontier:
                for inst, pin in net_loads.get(current, []):
                    master = components[inst]["master"] if inst != "PIN" else ""
                    if re.match(REPEATER, master) and pin == "A":
                        output = pin_net.get((inst, "Y" if "inv" in master else "X"))
                        if output:
                            following.append(output)
                    else:
                        found.append((inst, pin))
            frontier = following
        return found

    scan_flops = {name for name, entry in components.items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", entry["master"])}
    plain_flops = [name for name, entry in components.items()
                   if re.match(r"sky130_fd_sc_hd__e?df", entry["master"])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan, first {plain_flops[0]}")
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            loads = [inst for inst, pin in reached(net) if pin == "SCD" and inst in scan_flops]
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                fail(f"chain {index} loops back to {flop}")
                break
            chain.append(flop)
            seen.add(flop)
            net = pin_net.get((flop, "Q"))
        ends = net is not None and ("PIN", f"scan_out[{index}]") in reached(net)
        if not chain:
            fail(f"chain {index} holds no flop")
            continue
        if not ends:
            fail(f"chain {index} does not reach scan_out[{index}] after {chain[-1]}")
        domains = {clock_of(flop) for flop in chain}
        if len(domains) != 1 or None in domains:
            fail(f"chain {index} mixes clock domains {sorted(str(domain) for domain in domains)}")
        if "first_stage" in chain[-1]:
            fail(f"chain {index} ends on a synchronizer's first stage {chain[-1]}")
        note(f"chain {index}: {len(chain)} flops on {', '.join(sorted(str(domain) for domain in domains))}")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="open items: a row keyed utilization lets a utilization miss pass as open")
    arguments = parser.parse_args()

    note(f"reading {arguments.def_file}")
    settings = read_settings(arguments.settings)
    sizes, directions = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    spans = [(row[0], row[1], row[2], row[1]) for row in design["rows"]]
    spans += [box for box, partial in design["blockages"] if not partial]
    if not spans:
        fail("no rows or blockages give the core")
        design["core"] = design["die"]
    else:
        design["core"] = (min(box[0] for box in spans), min(box[1] for box in spans),
                          max(box[2] for box in spans), max(box[3] for box in spans))
    note("core ({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*design["core"]))

    check_layers(design, settings)
    boxes = macro_boxes(design, sizes)
    check_macros(design, boxes, settings)
    hard = check_keepouts(design, boxes, sizes, settings)
    check_utilization(design, boxes, hard, sizes, settings, read_pending(arguments.pending))
    check_pins(design)
    check_scan(design, directions, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
