# Top GDS with the banks merged
#
# Usage: python3 gds_merge.py TECH.lyt DESIGN IN.def OUT.gds BANK.gds CELLS.gds...

import re
import sys

import klayout.db as db

tech_file, design, def_file, out_file, bank_file, *cell_files = sys.argv[1:]
allowed_empty = re.compile(r"fake.*")

# Read the layout with the technology's LEF and DEF settings
tech = db.Technology()
tech.load(tech_file)
layout = db.Layout()
layout.read(def_file, tech.load_layout_options)
top = layout.cell(design)
print(f"gds_merge: read {def_file}")

# Empty every cell but the top and the vias that the DEF defines, so that
# the cells' own layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the standard cells once
for path in cell_files:
    layout.read(path)
    print(f"gds_merge: read {path}")

# Read the bank's layout over the cells that it shares with the top. Its
# standard cells and vias are the same layouts as the top's, and read in
# the default way their shapes would be added a second time.
bank_options = db.LoadLayoutOptions()
bank_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(bank_file, bank_options)
print(f"gds_merge: read {bank_file}")

# Keep the top's tree alone and fail on a cell without a layout
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds_merge: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"gds_merge: wrote {out_file} with {merged.cells()} cells")
