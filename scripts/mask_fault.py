#!/usr/bin/env python3
"""A copy of a GDS with one box added on the active layer (11/0) of its top
cell, for the mask check's fault: mask_fault.py IN.gds OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
