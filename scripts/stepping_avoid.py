"""The spare module that a metal stepping's next plan leaves out, from the router's violations.

Each violation of the detailed router's report is counted at the used spare module nearest to it, within a
radius. The module with the most is printed as a line of the plan's list of spares left out where its used
spares only relay nets; where it holds a gate of the change, or with --cells, the module's used spares that the
plan connects to the nets of those violations are printed instead, a line each. The script
fails on a report that it can't read in full, and where no violation lies near a used module.
"""

import argparse
import re
import sys


def fail(text):
    print(f"stepping_avoid: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_violations(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip()}
                violations.append(current)
            elif text.startswith("srcs:") and current is not None:
                current["nets"] = [name[4:] for name in text.split()[1:] if name.startswith("net:")]
            elif text.startswith("bbox") and current is not None:
                match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", text)
                if match is None:
                    fail(f"{path}:{number}: unparsed box: {text}")
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                current["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    for index, violation in enumerate(violations, 1):
        if "centre" not in violation:
            fail(f"{path}: violation {index} ({violation['type']}) has no box")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's violation report")
    parser.add_argument("--spares", required=True, help="spare record of the base layers")
    parser.add_argument("--plan", required=True, help="the plan that was routed")
    parser.add_argument("--radius", type=float, default=30.0, help="um from a module's centre")
    parser.add_argument("--cells", action="store_true",
                        help="print the module's used spares on the violations' nets, not the module")
    arguments = parser.parse_args()

    violations = read_violations(arguments.report)
    if not violations:
        fail(f"{arguments.report} holds no violation")
    modules = {}
    module_of = {}
    with open(arguments.spares) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "module":
                modules[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields and fields[0] in ("cell", "tie"):
                module_of[fields[1]] = fields[3]
    if not modules:
        fail(f"no module in {arguments.spares}")
    used = set()
    nets_of = {}
    relays = set()
    with open(arguments.plan) as handle:
        for line in handle:
            match = re.match(r"gate (spare_\S+) buffer of ", line)
            if match:
                relays.add(match.group(1))
            for name in re.findall(r"\bspare_m\d+_[a-z0-9]+_\d+\b", line):
                if name in module_of:
                    used.add(module_of[name])
            fields = line.split()
            if len(fields) == 4 and fields[0] == "connect" and fields[1] in module_of:
                nets_of.setdefault(fields[1], set()).add(fields[3])
    if not used:
        fail(f"{arguments.plan} uses no spare of {arguments.spares}")

    counts = {}
    nets_near = {}
    far = 0
    for violation in violations:
        x, y = violation["centre"]
        distance, module = min((abs(x - modules[name][0]) + abs(y - modules[name][1]), name) for name in used)
        if distance <= arguments.radius:
            counts[module] = counts.get(module, 0) + 1
            nets_near.setdefault(module, set()).update(violation.get("nets", []))
        else:
            far += 1
    for module, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"stepping_avoid: {count} violations within {arguments.radius:.0f} um of {module}", file=sys.stderr)
    print(f"stepping_avoid: {far} violations farther from every used module", file=sys.stderr)
    if not counts:
        fail(f"none of the {len(violations)} violations lies within {arguments.radius:.0f} um of a used spare module")
    module = min(counts, key=lambda name: (-counts[name], name))
    # A module whose used spares only relay nets is left out whole; one that holds a gate of the change is
    # left out spare by spare, since the gate may have no other place within reach of its loads.
    gates = sorted(cell for cell in nets_of if module_of[cell] == module and cell not in relays)
    if gates:
        print(f"stepping_avoid: {module} holds gates of the change ({' '.join(gates)}), so its spares are left out "
              "one by one", file=sys.stderr)
    if not arguments.cells and not gates:
        print(f"{module} the router left {counts[module]} of {len(violations)} violations at this module")
        return
    # Every used spare of a module takes inputs off the module's tie net, which is routed again with them.
    tie_net = f"{module}_lo"
    cells = sorted(cell for cell, nets in nets_of.items()
                   if module_of[cell] == module and (nets & nets_near[module] or tie_net in nets_near[module]))
    if not cells:
        fail(f"no used spare of {module} is on a net of the {counts[module]} violations there")
    for cell in cells:
        print(f"{cell} the router left violations on its nets at {module}")


if __name__ == "__main__":
    main()
