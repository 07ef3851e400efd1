# ----------------------------------------------------------------------
# gds_merge.py          Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------
# python gds_merge.py LYT DEF OUT_GDS ALLOW_EMPTY LEF... -- GDS...

import re
import sys

import klayout.db as db


def main(argv):
    lyt, def_file, out_file, allow_empty = argv[:4]
    split = argv.index("--")
    lef_files = argv[4:split]
    gds_files = argv[split + 1:]

    # DEF with the platform's layer map
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    macros = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

    # Cell layouts are merged by name; the DEF reader drew vias as cells
    # of their own, which no cell library holds
    for gds in gds_files:
        layout.read(gds)

    # Unused library cells are left as extra top cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Placed cells without a layout stop the merge, but the abstract macros
    empty = []
    for cell in layout.each_cell():
        if cell.name in macros and cell.is_empty() and not re.match(allow_empty, cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit("gds_merge: no layout for " + " ".join(sorted(empty)))
    if len(layout.top_cells()) != 1:
        sys.exit("gds_merge: more than one top cell")

    layout.write(out_file)
    print(f"gds_merge: {out_file} with {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main(sys.argv[1:])
