import re
import sys

import pya

# the variables come from klayout's -rd options
lefs = lefs.split()
cell_gds = cells.split()
allowed_empty = re.compile(empty)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the LEF paths of the technology file count from the DEF's folder, so they
# are given in full here
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views come from the kit's GDS, vias stay as the DEF drew them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)
# no time stamps, so that the same layout streams to the same file
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
streamed.write(gds_file, saving)
print(f"wrote {gds_file}: {top.name} with {len(list(top.each_child_cell()))} cells")
