#!/usr/bin/env python3
# Top layout with an empty slice cell

import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# Write a slice with a box on M1 and M2
layout = db.Layout()
layout.dbu = 0.00025
slice_cell = layout.create_cell('cfr_slice')
for layer in (db.LayerInfo(19, 0), db.LayerInfo(20, 0)):
    slice_cell.shapes(layout.layer(layer)).insert(db.Box(0, 0, 4000, 4000))
layout.write(os.path.join(out, 'slice.gds'))

# Write a top that places eight copies of a slice cell streamed without its layout
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell('cfr_top')
empty = layout.create_cell('cfr_slice')
for column in range(8):
    top.insert(db.CellInstArray(empty.cell_index(), db.Trans(column * 5000, 0)))
layout.write(os.path.join(out, 'top.gds'))
print(f'Wrote {out}/slice.gds and {out}/top.gds')
