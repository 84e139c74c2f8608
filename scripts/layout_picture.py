"""Picture of a placed layout from its DEF."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# read the DEF with the LEF views of the cells and macros
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
print(f"layout_picture: reading {arguments.def_file}")
view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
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

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"layout_picture: wrote {arguments.picture} ({arguments.width} x {height})")
sys.exit(0)
