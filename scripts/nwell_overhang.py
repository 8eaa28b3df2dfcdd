# NWell past the left and right side of each standard cell, where it reaches beyond 0.24 um
#   $PYTHON_EXE scripts/nwell_overhang.py    (prints the table that flow/eco_wells.tcl holds)
import os
import sys

import klayout.db as db

NWELL = (31, 0)
BOUNDARY = (189, 4)
COMMON = 0.24

path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                    "sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(path)
nwell = layout.find_layer(*NWELL)
boundary = layout.find_layer(*BOUNDARY)
if nwell is None or boundary is None:
    sys.exit(f"{path}: no NWell or boundary layer")

for cell in sorted(layout.each_cell(), key=lambda c: c.name):
    if not cell.name.startswith("sg13g2_"):
        continue
    well = db.Region(cell.begin_shapes_rec(nwell))
    if well.is_empty():
        continue
    edge = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    left = round((edge.left - well.bbox().left) * layout.dbu, 3)
    right = round((well.bbox().right - edge.right) * layout.dbu, 3)
    if left > COMMON or right > COMMON:
        print(f"  {cell.name} {{{left:g} {right:g}}}")
