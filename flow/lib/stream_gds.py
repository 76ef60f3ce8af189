import os
import re
import sys

import pya

# the variables come from klayout's -rd options, and blocks and empty are optional
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = cells.split()
block_files = globals().get("blocks", "").split()
allowed_empty = re.compile(globals().get("empty", ""))

# routed layout
# the technology file's LEF paths count from the DEF's folder, so the LEFs
# are named in full here
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell and block layouts
# every cell but the top and the DEF's vias takes its layout from the files.
# A block's file holds the kit cells and the LEF vias again, so a later file
# replaces a cell of the same name rather than adding its shapes twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_files + block_files:
    layout.read(path, merge)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

# stream
# the top's tree goes into a new layout, which carries none of the library
# names and dates that the reader kept, and the writer's own time stamps are
# turned off, so the same inputs always give the same file
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)
saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
saving.gds2_write_timestamps = False
streamed.write(gds_file, saving)
print(f"gds: wrote {gds_file}, {top.name} with {len(list(top.each_child_cell()))} cells")
