# ----------------------------------------------------------------------
# gds_merge.py          Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------
# python gds_merge.py DEF OUT_GDS --lyt LYT --allow-empty REGEX --lef LEF... --cells GDS...

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lyt", required=True)
parser.add_argument("--allow-empty", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------
# Reader set-up from the platform's technology
# ----------------------------------------------------------------------

technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The reader takes relative paths from the DEF's folder, so every path is made absolute
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.macro_layout_files = [os.path.abspath(path) for path in arguments.cells]

# Cells take their layout from the GDS files, never from LEF shapes, and
# the DEF's placement blockages and regions stay out of the layout
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config

# ----------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------

layout = db.Layout()
layout.read(arguments.def_file, options)

design = os.path.splitext(os.path.basename(arguments.def_file))[0]
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    sys.exit(f"gds_merge: expected one top cell {design}, found " + " ".join(cell.name for cell in tops))

# A placed cell without a layout stops the merge, but the kit's abstract
# macros, which have none
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != tops[0].cell_index())
missing = [name for name in empty if not re.fullmatch(arguments.allow_empty, name)]
if missing:
    sys.exit("gds_merge: no layout for " + " ".join(missing))
print("cells without layout: " + (" ".join(empty) if empty else "none"))

layout.write(arguments.gds_file)
print(f"gds_merge: {arguments.gds_file} with {layout.cells()} cells, top {design}")
