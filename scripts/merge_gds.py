# ------------------------------------------------------------------
# merge_gds.py : hardened blocks' GDS merged into a streamed top
# ------------------------------------------------------------------

# Run as: klayout -zz -r scripts/merge_gds.py -rd top=T.gds
#         -rd blocks="B1.gds B2.gds" -rd out=O.gds

import sys

import klayout.db as db

missing = [name for name in ("top", "blocks", "out") if name not in globals()]
if missing:
    print(f"merge_gds: not given: {', '.join(missing)}")
    sys.exit(1)

# ------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------

# The top was streamed with each block as an empty cell. A block's file
# also holds the kit's cells, so cells of the same name are overwritten
# rather than copied under a new name, which would break the check of
# each cell's layout against the kit's.
layout = db.Layout()
layout.read(top)
top_name = layout.top_cell().name
block_names = []
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    if layout.cell(name) is None:
        print(f"merge_gds: the top places no cell {name} of {path}")
        sys.exit(1)
    block_names.append(name)
    layout.read(path, options)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {', '.join(tops)}")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    faults.append(f"renamed cells {', '.join(sorted(renamed)[:5])}")
for name in block_names:
    if layout.cell(name).is_empty():
        faults.append(f"block {name} is empty")
if faults:
    print(f"merge_gds: {'; '.join(faults)}")
    sys.exit(1)

layout.write(out)
print(f"merge_gds: {out}, top {top_name}, blocks {', '.join(block_names)}, {len(layout.top_cell().called_cells()) + 1} cells")
