# ------------------------------------------------------------------
# stream_gds.py : routed DEF merged with the kit's cell GDS
# ------------------------------------------------------------------

# Run as: klayout -zz -r scripts/stream_gds.py -rd def=D -rd out=G
#         -rd lefs="L1 L2 ..." -rd gds="G1 G2 ..." -rd tech=T.lyt -rd empty=PATTERN

import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

missing = [name for name in ("def", "out", "lefs", "gds", "tech") if name not in globals()]
if missing:
    print(f"stream_gds: not given: {', '.join(missing)}")
    sys.exit(1)

lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
empty_pattern = re.compile(globals().get("empty", "^$"))

# The platform's technology gives the layer map: drawn metal on datatype
# 0, pins on 251 and labels on 2.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

# Cells come from the kit's GDS, not from their LEF outlines
cell_layouts = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

# ------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

drawn = {layout.cell(index).name for index in top.called_cells()}
faults = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_pattern.match(cell.name):
        faults.append(cell.name)
if faults:
    print(f"stream_gds: cells without layout: {', '.join(sorted(faults)[:10])}")
    sys.exit(1)

layout.write(out)
print(f"stream_gds: {out}, top {top.name}, {len(drawn)} cells")
