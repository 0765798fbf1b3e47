import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF and DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--black-box", default="^$", help="cells that may have no layout, streamed empty")
parser.add_argument("def_file")
parser.add_argument("out")
arguments = parser.parse_args()

# the LEF paths are given whole, since the technology file counts its own
# from the DEF's folder
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.macro_resolution_mode = 1

# The reader would also take every LEF beside the DEF, and a second view of
# a macro there (the engine's block view beside the top's DEF) stops it.
options.lefdef_config.read_lef_with_def = False

macros = set()
for path in arguments.lef:
    with open(path) as lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
placed = {cell.name for cell in layout.each_cell()} & macros

# the cells' own layouts replace their LEF views
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

missing = sorted(name for name in placed - drawn if not re.search(arguments.black_box, name))
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Black boxes stay empty. Their LEF views put supply pins 24 nm from signal
# pins, which the DRC deck would read as metal.
black_boxes = sorted(placed - drawn)
for name in black_boxes:
    layout.cell(name).clear()

# cells of the libraries that the design does not place
unused = [cell.cell_index() for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]
for index in unused:
    if layout.is_valid_cell_index(index):
        layout.prune_cell(index, -1)

# no timestamps, so that the same database streams to the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"{arguments.out}: top cell {top.name}, {len(placed)} cells, black boxes: {' '.join(black_boxes)}")
