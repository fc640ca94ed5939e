import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("-o", dest="output", required=True)
args = parser.parse_args()

# CELL LAYOUTS
# Every cell that the DEF places is taken from the kit's layouts, so no cell keeps the
# abstract geometry of its LEF.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(os.path.realpath(path))
    libraries.append(library)

# DEF
# Paths are made absolute, since the reader otherwise looks for LEF files from the DEF's
# folder and drops the vias of a file it cannot find with a warning only.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.realpath(args.map)
config.lef_files = [os.path.realpath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.create_other_layers = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.realpath(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Each placed cell must have come from a layout, not from LEF alone.
names = set()
for library in libraries:
    names.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.lower().startswith("via"):
        continue
    if cell.name not in names or cell.is_empty():
        missing.add(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# PIN SHAPES
# A pin must also stand on its layer's drawing datatype, which the top's wires and the
# decks read. The kit's map already writes both, so this normally copies nothing.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 2:
        continue
    pin_layer = layout.layer(info.layer, 2)
    drawing_layer = layout.layer(info.layer, 0)
    pins = db.Region(top.shapes(pin_layer))
    uncovered = pins - db.Region(top.shapes(drawing_layer))
    if not uncovered.is_empty():
        top.shapes(drawing_layer).insert(uncovered)
        copied += uncovered.count()

# No time stamps, so that the same database streams to the same bytes and a rebuilt GDS
# still matches the one that sign-off recorded.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"stream: {args.output} with {len(top.called_cells())} cells below {args.top}, "
      f"{copied} pin shapes copied to their drawing layer")
