# ============================================================================
# gds.py
# DEF to GDS with the cell layouts merged in
# ============================================================================

import sys

import pya


# The layout viewer drops the message of sys.exit and exits with 0, so a
# failure is printed and the exit code given as a number.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The layer map comes from the kit's technology file. Its LEF paths are
# relative to a folder that is not ours, so the LEF list is given here. LEF
# macros are read as empty cells that the GDS files fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(design):
    fail(f"no cell {design} in {def_path}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A cell that an earlier file has drawn is skipped, so the kit cells inside
# the slice's GDS do not add to those already read.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Design tree alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

allowed_empty = set(empty.split())
missing = sorted(
    cell.name
    for cell in result.each_cell()
    if cell.bbox().empty() and cell.name not in allowed_empty
)
if missing:
    fail("cells without a layout: " + " ".join(missing))

result.write(out)
print(f"wrote {out}: {result.cells()} cells")
