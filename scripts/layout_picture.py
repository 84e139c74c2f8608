"""Picture of a placed layout from its DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--marks", help="congestion or DRC report whose boxes are drawn on top")
parser.add_argument("--hide", help="regular expression of cells left out, such as fill")
parser.add_argument("--spares", help="record of the spare modules (module NAME CLOCK X Y), each drawn as a ring")
parser.add_argument("--used", help="plan of a metal change, whose spare cells are drawn as red boxes")
parser.add_argument("--nets", help="changed nets, one a line, whose wires are drawn in white")
parser.add_argument("--zoom", nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                    help="window of the picture, in um")
parser.add_argument("--zoom-marks", type=float, metavar="MARGIN",
                    help="window around the used cells and changed wires, with this margin in um")
arguments = parser.parse_args()

# Read the DEF with the LEF views of the cells and macros. KLayout takes a relative LEF path from the
# DEF's folder and leaves out a macro it can't find, so every path is made absolute.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
print(f"layout_picture: reading {arguments.def_file}")
layout = db.Layout()
layout.read(arguments.def_file, options)

# leave out the cells that would hide the rest, such as decap and fill
if arguments.hide:
    top = layout.top_cell()
    hidden_cells = [instance for instance in top.each_inst() if re.match(arguments.hide, instance.cell.name)]
    for instance in hidden_cells:
        instance.delete()
    print(f"layout_picture: {len(hidden_cells)} cells left out")

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# Hide the upper grid so that cells and macros stay visible, and the signal wires too where the changed nets
# are drawn.
hidden = ("met4", "met5", "via3", "via4")
if arguments.nets:
    hidden += ("met1", "met2", "met3", "via", "mcon", "li1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source.startswith(name) or properties.name.startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# draw the boxes of a router's report in red over the layout
if arguments.marks:
    layout = view.active_cellview().layout()
    cell = view.active_cellview().cell
    marks = layout.layer(db.LayerInfo(255, 0, "marks"))
    count = 0
    with open(arguments.marks) as handle:
        for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read()):
            left, bottom, right, top = (float(value) for value in match.groups())
            cell.shapes(marks).insert(db.DBox(left, bottom, right, top))
            count += 1
    properties = lay.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"layout_picture: {count} boxes from {arguments.marks}")

# ring each spare module's site, clk_core in yellow and clk_fabric in cyan
if arguments.spares:
    layout = view.active_cellview().layout()
    cell = view.active_cellview().cell
    rings = {"clk_core": layout.layer(db.LayerInfo(254, 0, "spares_core")),
             "clk_fabric": layout.layer(db.LayerInfo(254, 1, "spares_fabric"))}
    count = 0
    with open(arguments.spares) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "module":
                continue
            if len(fields) != 5 or fields[2] not in rings:
                sys.exit(f"layout_picture: unreadable spare module line: {line.strip()}")
            x, y = float(fields[3]), float(fields[4])
            outer = db.DPolygon(db.DBox(x - 30, y - 30, x + 30, y + 30))
            inner = db.DPolygon(db.DBox(x - 22, y - 22, x + 22, y + 22))
            ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
            cell.shapes(rings[fields[2]]).insert(ring)
            count += 1
    for layer_index, color in ((0, 0xffff00), (1, 0x00ffff)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"254/{layer_index}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    print(f"layout_picture: {count} spare modules from {arguments.spares}")

# draw the used spare cells as boxes and the changed nets' wires as lines, from the DEF's own text
marked = db.DBox()


def add_marks(layer_index, color, shapes):
    global marked
    for shape in shapes:
        marked += shape.bbox()
    layout = view.active_cellview().layout()
    cell = view.active_cellview().cell
    marks = layout.layer(db.LayerInfo(253, layer_index, f"change_{layer_index}"))
    for shape in shapes:
        cell.shapes(marks).insert(shape)
    properties = lay.LayerPropertiesNode()
    properties.source = f"253/{layer_index}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if layer_index == 0 else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)


if arguments.used or arguments.nets:
    with open(arguments.def_file) as handle:
        text = handle.read()
if arguments.used:
    used = set()
    with open(arguments.used) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["gate"] and len(fields) > 1:
                used.add(fields[1])
            elif fields[:1] == ["register"] and len(fields) > 2:
                used.add(fields[2])
    boxes = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if match.group(1) in used:
            x, y = int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0
            boxes.append(db.DBox(x - 6, y - 6, x + 12, y + 9))
    if len(boxes) != len(used):
        sys.exit(f"layout_picture: {len(used)} used spares in {arguments.used}, {len(boxes)} placed in the DEF")
    add_marks(0, 0xff2020, boxes)
    print(f"layout_picture: {len(boxes)} used spare cells from {arguments.used}")
if arguments.nets:
    with open(arguments.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    paths = []
    found = 0
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in names:
            continue
        found += 1
        statement = re.sub(r"\bRECT\s*\([^)]*\)", " ", statement)
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", segment):
                x = x if px == "*" else int(px) / 1000.0
                y = y if py == "*" else int(py) / 1000.0
                points.append(db.DPoint(x, y))
            if len(points) > 1:
                paths.append(db.DPath(points, 1.5))
    if found != len(names):
        sys.exit(f"layout_picture: {len(names)} changed nets in {arguments.nets}, {found} in the DEF")
    add_marks(1, 0xffffff, paths)
    print(f"layout_picture: {len(paths)} wire segments of {found} changed nets from {arguments.nets}")

box = view.active_cellview().cell.dbbox()
if arguments.zoom:
    box = db.DBox(*arguments.zoom)
elif arguments.zoom_marks is not None and not marked.empty():
    box = marked.enlarged(arguments.zoom_marks, arguments.zoom_marks)
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"layout_picture: wrote {arguments.picture} ({arguments.width} x {height})")
sys.exit(0)
