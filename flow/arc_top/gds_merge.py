# ----------------------------------------------------------------------
# gds_merge.py            Top GDS from the final DEF and cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lyt", required=True)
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

# Cells take their layout from the GDS files, never from LEF shapes. A macro with no
# layout of its own (the kit's fake SRAMs) stays an empty cell, as in the stock flow.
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

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "arc_top":
    sys.exit("gds_merge: expected one top cell arc_top, found " + " ".join(cell.name for cell in tops))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != tops[0].cell_index())
print("cells without layout: " + (" ".join(empty) if empty else "none"))

layout.write(arguments.gds_file)
print("wrote " + arguments.gds_file)
