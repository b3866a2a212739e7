# ============================================================================
# gds_merge.py : final GDS from the DEF and the cells' layouts
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file
# counts its own LEF paths from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
# The reader's own exit status is not relied on: every failure is printed,
# and the make rule looks for the last line
def fail(message):
    print(f"gds_merge: {message}", flush=True)
    sys.exit(1)


if top is None:
    fail(f"no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------
# Vias stay as the DEF drew them. Every other cell is emptied and filled
# from the GDS files, where cells of the same name merge.
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"gds_merge: {cell.name} has no layout, allowed")
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

# ----------------------------------------------------------------------------
# Top cell and what it calls
# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds_merge: wrote {out_file}, {len(top.called_cells())} cells under {design}")
