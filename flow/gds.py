import sys

import pya

# klayout -zz -rd def_file=... -rd lefs="..." -rd cells="..." -rd lyt=... -rd top=... -rd out=... -r flow/gds.py
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config

# LEF paths are given in full because the technology resolves them from the DEF folder.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# cell layouts from the kit instead of the LEF, kept as instances
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Each placed cell must have a layout. The kit SRAM macros have none and stay empty cells, which
# sign-off treats as black boxes.
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not cell.name.startswith("fake"):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")

# design tree only
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)

# no time stamps, for a reproducible file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {out}, {len(top_cell.called_cells())} cells below {top}")
