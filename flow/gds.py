#!/usr/bin/env python3
# GDS of the final layout

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--pin-layers", default="68 69 70 71 72")
arguments = parser.parse_args()

# read the routed DEF through the kit's layer map, with every LEF named by its full path
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {arguments.def_file}")
layout.read(arguments.def_file, options)
top = layout.top_cell()
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA")}

# Replace each cell's LEF abstract by its drawn layout. The kit's cell and SRAM files share no cell
# that differs, so a later file may overwrite an earlier one's copy.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.cells:
    print(f"gds: merging {path}")
    layout.read(path, merge)

# every instantiated cell must now have its drawing, not only the LEF's pins and obstructions
drawn = set()
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
missing = sorted(abstracts - drawn)
if missing:
    print(f"gds: FAIL {len(missing)} cells have no drawn layout, first {missing[0]}")
    sys.exit(1)

# The DEF puts the block's pins on the pin datatype alone. Copy them to the drawing datatype so that the
# metal reaches the pin's full shape wherever a wire stops short of it.
copied = 0
for number in (int(value) for value in arguments.pin_layers.split()):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    metal = layout.layer(number, 20)
    shapes = top.shapes(pins)
    copied += shapes.size()
    top.shapes(metal).insert(shapes)
print(f"gds: {len(abstracts)} cells drawn, {copied} pin shapes copied to the metal layers")

if len(top.shapes(layout.layer(68, 20))) == 0 and top.bbox().empty():
    print("gds: FAIL the top cell is empty")
    sys.exit(1)
layout.write(arguments.gds_file)
print(f"gds: wrote {arguments.gds_file}")
