# ============================================================================
# stream_gds.py: routed DEF and cell layouts merged into GDS
# ============================================================================
#
# Run as: $PYTHON_EXE stream_gds.py INPUTS_TXT DEF DESIGN OUT_GDS
# INPUTS_TXT lines: "tech FILE.lyt", "lef FILE", "gds FILE", "allow_empty REGEX"

import re
import sys

import klayout.db as db

inputs_path, def_path, design, out_path = sys.argv[1:5]

technology_file = None
lefs = []
streams = []
allow_empty = None
with open(inputs_path) as handle:
    for line in handle:
        if not line.strip():
            continue
        key, value = line.split(None, 1)
        value = value.strip()
        if key == "tech":
            technology_file = value
        elif key == "lef":
            lefs.append(value)
        elif key == "gds":
            streams.append(value)
        elif key == "allow_empty":
            allow_empty = re.compile(value)
        else:
            sys.exit(f"stream_gds: unknown line in {inputs_path}: {line.strip()}")

# Layer map and reader options of the kit, with LEF paths given whole, so
# that no via is lost to a path counted from the DEF's folder
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# Cells from the DEF carry only outlines and pins; their layouts come from the
# streams below
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for stream in streams:
    layout.read(stream)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty and allow_empty.match(cell.name):
            print(f"empty cell {cell.name}: allowed, no layout in the kit")
        else:
            print(f"ERROR empty cell {cell.name}: no layout found")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(out_path)
print(f"stream_gds: {out_path}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
