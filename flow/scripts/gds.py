import os
import sys

import klayout.db as db

# The LEF paths are given in full, because klayout otherwise counts them from the DEF's
# folder and drops the vias of a DEF read from elsewhere with a warning only.
technology_file, def_file, out_file, top_name = sys.argv[1:5]
lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
gds_files = os.environ["GDS_CELLS"].split()
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views from the library streams
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allowed_empty):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
merged.write(out_file)
print(f"{out_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
