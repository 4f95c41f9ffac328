#!/usr/bin/env python3
"""Top layout whose block copies are empty"""

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: handoff_empty_block_gds.py OUTPUT_FOLDER")
os.makedirs(sys.argv[1], exist_ok=True)

# Draw the block's own layout with one M1 shape
block_layout = db.Layout()
block_layout.dbu = 0.001
block = block_layout.create_cell("mbin_slice")
block.shapes(block_layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
block_layout.write(os.path.join(sys.argv[1], "block.gds"))

# Place four copies of an empty block cell under the top
top_layout = db.Layout()
top_layout.dbu = 0.001
empty = top_layout.create_cell("mbin_slice")
top = top_layout.create_cell("mbin_top")
for index in range(4):
    top.insert(db.CellInstArray(empty.cell_index(), db.Trans(db.Point(2000 * index, 0))))
top_layout.write(os.path.join(sys.argv[1], "top.gds"))
print(f"handoff_empty_block_gds: wrote block.gds and top.gds in {sys.argv[1]}")
