#!/usr/bin/env python3
# Narrow M4 and M5 shapes in the tile's GDS
# deliberate test bug: an M4 box 30 nm wide in x and an M5 box 30 nm tall in y are added to the tile's top
# cell, so metal-width must report M4.W.5 and M5.W.5. It edits the run's copy of build/ssa_tile/final.gds.
import sys

import klayout.db as db

path = "build/ssa_tile/final.gds"
layout = db.Layout()
layout.read(path)
cell = layout.cell("ssa_tile")
if cell is None:
    sys.exit(f"narrow_metal: {path} has no cell ssa_tile")
cell.shapes(layout.layer(40, 0)).insert(db.DBox(-3.000, -3.000, -2.970, -2.500))
cell.shapes(layout.layer(50, 0)).insert(db.DBox(-3.000, -2.000, -2.500, -1.970))
layout.write(path)
print(f"narrow_metal: M4 and M5 boxes 30 nm wide added to ssa_tile in {path}")
