#!/usr/bin/env python3
# =============================================================================
# gds_base_shape.py: deliberate test bug, a gate square in a GDS
# =============================================================================
# deliberate test bug: one 0.6 um square on the gate layer (7/0) goes into
# the top cell at the die's lower-left corner, below the first row, so the
# layer check of a metal-only change must fail on a base layer
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(7, 0)).insert(db.DBox(0.2, 0.2, 0.8, 0.8))
layout.write(target)
print(f"gds_base_shape: {target} holds a 0.6 um gate square at (0.2, 0.2) um")
