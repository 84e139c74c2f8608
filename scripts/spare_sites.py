#!/usr/bin/env python3
"""Sites of the spare modules, by a greedy cover of the placed cells"""

import argparse
import re
import sys


def say(message):
    print(f"spare_sites: {message}", flush=True)


def read_cells(path):
    cells, macros, blocked, core = [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 6:
                name, x, y, kind, clock = fields[1], float(fields[2]), float(fields[3]), fields[4], fields[5]
                cells.append((name, x, y, kind, clock))
            elif fields[0] == "macro" and len(fields) == 6:
                macros.append(tuple(float(value) for value in fields[2:]))
            elif fields[0] == "core" and len(fields) == 5:
                core = tuple(float(value) for value in fields[1:])
            elif fields[0] == "blocked" and len(fields) == 5:
                blocked.append(tuple(float(value) for value in fields[1:]))
            else:
                sys.exit(f"spare_sites: FAIL, {path}:{number} is neither a cell nor a macro line")
    if not cells or not macros or core is None:
        sys.exit(f"spare_sites: FAIL, no cells, macros or core in {path}")
    return cells, macros, blocked, core


def cover(points, candidates, reach, sites):
    """Add sites from the candidates until every point lies within reach (Manhattan) of one."""
    # Points already near a site need nothing.
    open_points = {index for index, (x, y) in enumerate(points)
                   if all(abs(x - sx) + abs(y - sy) > reach for sx, sy, _ in sites)}
    bins = {}
    for index in open_points:
        x, y = points[index]
        bins.setdefault((int(x // reach), int(y // reach)), []).append(index)
    reached = []
    for cx, cy in candidates:
        key = (int(cx // reach), int(cy // reach))
        near = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in bins.get((key[0] + dx, key[1] + dy), ()):
                    x, y = points[index]
                    if abs(x - cx) + abs(y - cy) <= reach:
                        near.add(index)
        reached.append(near)
    added = []
    while open_points:
        best = max(range(len(candidates)), key=lambda index: (len(reached[index] & open_points), -index))
        gain = reached[best] & open_points
        if not gain:
            sys.exit("spare_sites: FAIL, points left that no candidate reaches")
        added.append(candidates[best])
        sites.append((candidates[best][0], candidates[best][1], None))
        open_points -= gain
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="placed cells: cell NAME X Y KIND CLOCK, KIND register or gate")
    parser.add_argument("output")
    parser.add_argument("--fabric-reach", type=float, required=True)
    parser.add_argument("--near-reach", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--near-units", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells are to be covered")
    parser.add_argument("--mouth-clearance", type=float, required=True,
                        help="no site within this reach (um, Manhattan) of a channel's mouth on the band")
    parser.add_argument("--grid", type=float, default=10.0)
    args = parser.parse_args()

    # cover the synthesized cells alone, not the buffers that placement added
    names = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*sky130_fd_sc_hd__\S+\s+\\?(\S+)\s*\(", line)
            if match:
                names.add(match.group(1))
    if not names:
        sys.exit(f"spare_sites: FAIL, no cells in {args.netlist}")
    placed, macros, blocked, core = read_cells(args.cells)
    cells = [cell for cell in placed if cell[0].replace("\\", "") in names]
    say(f"{len(cells)} of {len(placed)} placed cells are the synthesized netlist's")

    # Take each cell that global placement left over a macro or its halo to the nearest point outside every
    # macro, where the legalizer will put it, such as a channel beside the macro's pins.
    obstacles = macros + blocked

    def over_macro(x, y):
        return any(left < x < right and bottom < y < top for left, bottom, right, top in obstacles)

    def nearest_free(x, y):
        choices = []
        for left, bottom, right, top in obstacles:
            if left < x < right and bottom < y < top:
                choices += [(left - 1, y), (right + 1, y), (x, bottom - 1), (x, top + 1)]
        free = [(abs(cx - x) + abs(cy - y), cx, cy) for cx, cy in choices
                if not over_macro(cx, cy) and core[0] <= cx <= core[2] and core[1] <= cy <= core[3]]
        if not free:
            sys.exit(f"spare_sites: FAIL, no free place next to ({x:.1f}, {y:.1f})")
        return min(free)[1:]
    moved = 0
    for index, (name, x, y, kind, clock) in enumerate(cells):
        if over_macro(x, y):
            cells[index] = (name, *nearest_free(x, y), kind, clock)
            moved += 1
    say(f"{moved} of them lie over a macro, its halo or a kept area and are taken to the nearest free place")

    # candidates: the centres of grid bins that hold placed cells, so that each site lies on rows of logic
    bins = {}
    for name, x, y, kind, clock in cells:
        bins.setdefault((int(x // args.grid), int(y // args.grid)), []).append((x, y))
    candidates = sorted((sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
                        for members in bins.values())

    # Keep modules off the mouths of the channels between macros of a row, where the band's wires turn into
    # the channels and global routing is fullest.
    middle = sum((bottom + top) / 2 for left, bottom, right, top in macros) / len(macros)
    mouths = []
    for first in macros:
        for second in macros:
            gap = second[0] - first[2]
            if not 0 <= gap <= 100 or min(first[3], second[3]) <= max(first[1], second[1]):
                continue
            north = (first[1] + first[3]) / 2 > middle
            mouths.append(((first[2] + second[0]) / 2,
                           max(first[1], second[1]) if north else min(first[3], second[3])))
    if not mouths:
        sys.exit("spare_sites: FAIL, no channel between macros found")
    candidates = [(x, y) for x, y in candidates
                  if all(abs(x - mx) + abs(y - my) > args.mouth_clearance for mx, my in mouths)]
    say(f"{len(mouths)} channel mouths; sites are kept {args.mouth_clearance:g} um from them")
    say(f"{len(cells)} placed cells, {len(candidates)} candidate sites")

    sites = []
    fabric = [(x, y) for name, x, y, kind, clock in cells if kind == "register" and clock == "clk_fabric"]
    fabric_sites = cover(fabric, candidates, args.fabric_reach, sites)
    say(f"{len(fabric_sites)} clk_fabric modules cover {len(fabric)} clk_fabric registers within {args.fabric_reach:g} um")

    near = [(x, y) for name, x, y, kind, clock in cells
            if kind == "register" and clock == "clk_core" and name.split(".")[0] in args.near_units]
    near_sites = cover(near, candidates, args.near_reach, sites)
    say(f"{len(near_sites)} modules cover {len(near)} registers of {' '.join(args.near_units)} "
        f"within {args.near_reach:g} um")

    everything = [(x, y) for name, x, y, kind, clock in cells]
    rest_sites = cover(everything, candidates, args.reach, sites)

    # drop a site of the last cover where the others reach all of its cells, the latest first
    for site in list(reversed(rest_sites)):
        others = [(x, y) for x, y, _ in sites if (x, y) != site]
        alone = [(x, y) for x, y in everything if abs(x - site[0]) + abs(y - site[1]) <= args.reach]
        if all(any(abs(x - sx) + abs(y - sy) <= args.reach for sx, sy in others) for x, y in alone):
            rest_sites.remove(site)
            sites = [entry for entry in sites if (entry[0], entry[1]) != site]
    say(f"{len(rest_sites)} modules cover the rest of the {len(everything)} cells within {args.reach:g} um")

    # number the modules west to east, each with its clock
    modules = [(x, y, "clk_fabric") for x, y in fabric_sites] + [(x, y, "clk_core") for x, y in near_sites + rest_sites]
    modules.sort(key=lambda site: (round(site[0], 3), round(site[1], 3)))
    with open(args.output, "w") as handle:
        for index, (x, y, clock) in enumerate(modules):
            handle.write(f"module spare_m{index:02d} {clock} {x:.3f} {y:.3f}\n")
    worst = max(min(abs(x - sx) + abs(y - sy) for sx, sy, _ in modules) for x, y in everything)
    say(f"{len(modules)} modules; the farthest cell lies {worst:.1f} um from a module")


if __name__ == "__main__":
    main()
