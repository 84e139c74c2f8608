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

# hide the upper grid so that cells and macros stay visible
hidden = ("met4", "met5", "via3", "via4")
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

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"layout_picture: wrote {arguments.picture} ({arguments.width} x {height})")
sys.exit(0)
