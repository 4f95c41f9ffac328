#!/usr/bin/env python3
"""Layout that places the withdrawn macro"""

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: withdrawn_macro_gds.py OUTPUT.gds")

# Draw the macro's outline on the boundary layer
layout = db.Layout()
layout.dbu = 0.001
macro = layout.create_cell("fakeram_256x128")
macro.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 16720, 80640))

# Place it once under a top cell
top = layout.create_cell("withdrawn_case")
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(2000, 2000))))
layout.write(sys.argv[1])
print(f"withdrawn_macro_gds: wrote {sys.argv[1]}")
