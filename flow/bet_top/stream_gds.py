import re
import sys

import pya

# the variables come from klayout's -rd options
lef_files = lefs.split()
layout_files = cells.split()
allowed_empty = re.compile(empty)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the technology file's LEF paths count from the DEF's folder, so the LEFs
# are named in full here
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every cell but the top and the DEF's vias takes its layout from the files;
# the partition's file holds the kit cells again, so a later file replaces a
# cell rather than adding its shapes twice
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layout_files:
    layout.read(path, merge)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)
streamed.write(gds_file)
print(f"gds: wrote {gds_file}, {top.name} with {len(list(top.each_child_cell()))} cells")
