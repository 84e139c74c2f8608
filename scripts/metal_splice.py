#!/usr/bin/env python3
# Splice of routed nets into a DEF

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF whose changed nets have no wiring")
parser.add_argument("routed", help="DEF of the session that routed the changed nets")
parser.add_argument("output", help="DEF to write")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--lef", action="append", default=[], help="LEF with the vias that the wiring may name")
parser.add_argument("--layers", nargs="+", required=True, help="metal layers that the wiring may use")
arguments = parser.parse_args()


def fail(text):
    print(f"metal_splice: FAIL {text}")
    sys.exit(1)


# read a DEF and find its NETS section
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = re.search(r"^NETS\s+\d+\s*;[^\n]*\n", text, re.M)
    end = re.search(r"^END NETS\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path} has no NETS section")
    return text, start.end(), end.start()


# Split the NETS section into statements, each from its dash to its semicolon, and key them by net name.
def net_statements(path, text, start, end):
    statements = collections.OrderedDict()
    position = start
    for match in re.finditer(r"^\s*-\s+(\S+)[^;]*;[^\n]*\n", text[start:end], re.M):
        if match.start() + start != position:
            fail(f"{path}: unparsed text in NETS before net {match.group(1)}")
        name = match.group(1)
        if name in statements:
            fail(f"{path}: net {name} appears twice")
        statements[name] = (match.start() + start, match.end() + start)
        position = match.end() + start
    if text[position:end].strip():
        fail(f"{path}: unparsed text at the end of NETS")
    return statements


WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


# Part a statement into the text before its wiring, the wiring and the end. Wiring runs to the semicolon,
# and no other option may follow it.
def part(path, name, statement):
    found = WIRING.search(statement)
    close = statement.rindex(";")
    if not found:
        return statement[:close], "", statement[close:]
    wiring = statement[found.start():close]
    for option in re.findall(r"\+\s+([A-Z]+)", wiring[1:]):
        if option not in ("SHAPE", "MASK", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            fail(f"{path}: net {name} has + {option} after its wiring")
    return statement[:found.start()], wiring, statement[close:]


def pins(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# read the vias of the LEFs and of the DEF's VIAS section, each with its layers, and the LEFs' cut layers
def read_vias(paths, routed_text):
    vias = {}
    cuts = set()
    order = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+CUT\s*;", match.group(2), re.M):
                cuts.add(match.group(1))
            order.setdefault(match.group(1), len(order))
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", routed_text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            if layers:
                vias[match.group(1)] = list(layers.groups())
            else:
                vias[match.group(1)] = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", match.group(2))
    if not cuts:
        fail("no cut layer in the LEFs")
    return vias, cuts, order


# Count the wire segments and patches of one net's wiring by layer, and its vias. A single point followed by a
# via only places the via.
def wiring_use(name, wiring):
    wires = collections.Counter()
    vias = collections.Counter()
    elements = re.split(r"\bNEW\b", re.sub(WIRING, "", wiring))
    for element in elements:
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        if not tokens:
            fail(f"net {name} has an empty wiring element")
        layer = tokens[0]
        points = 0
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                points += 1
                index = closing + 1
            elif token == "RECT":
                wires[layer] += 1
                index = tokens.index(")", index) + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "+"):
                index += 1 if token == "+" else 2
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$/]*", token):
                vias[token] += 1
                index += 1
                if index < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[index]):
                    index += 1
            else:
                fail(f"net {name}: unparsed wiring token {token}")
        if points >= 2:
            wires[layer] += points - 1
    return wires, vias


def counts(counter):
    return " ".join(f"{key} {value}" for key, value in sorted(counter.items()))


# count vias by their cut layers
def cut_counts(used_vias):
    result = collections.Counter()
    for via, count in used_vias.items():
        result[" ".join(layer for layer in vias.get(via, []) if layer in cuts) or via] += count
    return result


if os.path.exists(arguments.output):
    os.remove(arguments.output)
names = []
try:
    with open(arguments.nets) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
except OSError as error:
    fail(f"cannot read {arguments.nets}: {error.strerror}")
if not names:
    fail(f"{arguments.nets} names no net")
names = list(dict.fromkeys(names))
print(f"metal_splice: {len(names)} changed nets from {arguments.nets}")

patched_text, patched_start, patched_end = read_def(arguments.patched)
routed_text, routed_start, routed_end = read_def(arguments.routed)
patched_nets = net_statements(arguments.patched, patched_text, patched_start, patched_end)
routed_nets = net_statements(arguments.routed, routed_text, routed_start, routed_end)
vias, cuts, order = read_vias(arguments.lef, routed_text)
allowed = set(arguments.layers)

# Take each name as the DEF writes it, with its brackets escaped where only that form is found.
names = [name if name in patched_nets else name.replace("[", "\\[").replace("]", "\\]") for name in names]

# take each changed net's wiring from the routed DEF and check its layers and vias
missing = [name for name in names if name not in patched_nets]
if missing:
    fail(f"{len(missing)} changed nets are missing from {arguments.patched}, first {missing[0]}")
missing = [name for name in names if name not in routed_nets]
if missing:
    fail(f"{len(missing)} changed nets are missing from {arguments.routed}, first {missing[0]}")
replacements = {}
faults = 0
layer_total = collections.Counter()
via_total = collections.Counter()
for name in names:
    start, end = patched_nets[name]
    head, old_wiring, tail = part(arguments.patched, name, patched_text[start:end])
    routed_start_index, routed_end_index = routed_nets[name]
    routed_head, wiring, _ = part(arguments.routed, name, routed_text[routed_start_index:routed_end_index])
    if pins(head) != pins(routed_head):
        fail(f"net {name} has other pins in {arguments.routed} than in {arguments.patched}")
    if not wiring:
        fail(f"net {name} has no wiring in {arguments.routed}")
    wires, used_vias = wiring_use(name, wiring)
    print(f"metal_splice: {name} ({len(pins(head))} pins{', wiring replaced' if old_wiring else ''}):"
          f" segments {counts(wires)}, vias {counts(cut_counts(used_vias))}")
    for layer in wires:
        if layer not in allowed:
            print(f"metal_splice: FAIL net {name} has wire on {layer}")
            faults += 1
    for via in used_vias:
        if via not in vias:
            fail(f"net {name} uses via {via}, which no LEF or VIAS section defines")
        metals = sorted((layer for layer in vias[via] if layer not in cuts), key=lambda layer: order.get(layer, -1))
        cut = " ".join(layer for layer in vias[via] if layer in cuts)
        top = metals[-1] if metals else "no metal"
        if top not in allowed:
            print(f"metal_splice: FAIL net {name} uses via {via} ({cut} up to {top})")
            faults += 1
    layer_total.update(wires)
    via_total.update(used_vias)
    replacements[name] = head.rstrip() + "\n      " + wiring.strip() + " " + tail
if faults:
    fail(f"{faults} wires or vias of the changed nets lie outside {' '.join(arguments.layers)}")

# write the patched DEF with the changed nets' statements replaced
pieces = []
position = 0
for name, (start, end) in sorted(patched_nets.items(), key=lambda item: item[1][0]):
    if name in replacements:
        pieces.append(patched_text[position:start])
        pieces.append(replacements[name])
        position = end
pieces.append(patched_text[position:])
output_text = "".join(pieces)

# read the result back: only the changed nets' wiring may differ
output_start = re.search(r"^NETS\s+\d+\s*;[^\n]*\n", output_text, re.M).end()
output_end = re.search(r"^END NETS\b", output_text, re.M).start()
output_nets = net_statements(arguments.output, output_text, output_start, output_end)
if output_text[:output_start] != patched_text[:patched_start] or \
        output_text[output_end:] != patched_text[patched_end:]:
    fail("text outside NETS differs from the patched DEF")
if list(output_nets) != list(patched_nets):
    fail("the nets or their order differ from the patched DEF")
differing = 0
for name, (start, end) in output_nets.items():
    statement = output_text[start:end]
    original_start, original_end = patched_nets[name]
    if name in replacements:
        head, wiring, _ = part(arguments.output, name, statement)
        original_head, _, _ = part(arguments.patched, name, patched_text[original_start:original_end])
        if head.rstrip() != original_head.rstrip() or wiring.strip() != part(
                arguments.routed, name, routed_text[slice(*routed_nets[name])])[1].strip():
            fail(f"net {name} is spliced wrongly")
    elif statement != patched_text[original_start:original_end]:
        differing += 1
        print(f"metal_splice: FAIL net {name} differs from the patched DEF")
if differing:
    fail(f"{differing} nets that are not changed differ from the patched DEF")

partial = arguments.output + ".new"
with open(partial, "w") as handle:
    handle.write(output_text)
os.replace(partial, arguments.output)
print(f"metal_splice: {len(names)} nets spliced into {arguments.output}, segments {counts(layer_total)},"
      f" vias {counts(cut_counts(via_total))}")
