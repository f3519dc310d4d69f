#!/usr/bin/env python3
"""A top whose only fill lies in its partition's cell or outside the die: no fill of its own may be found."""

import sys

import klayout.db as db

METAL2_FILL = (10, 22)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ric_top")
part = layout.create_cell("ric_part")
fill = layout.layer(*METAL2_FILL)

# The partition's fill, which the top must leave to the partition's own estimate
part.shapes(fill).insert(db.DBox(10.0, 10.0, 15.0, 12.0))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(20.0, 20.0))))

# Top fill beyond the 100 um outline of outline.def
top.shapes(fill).insert(db.DBox(98.0, 40.0, 103.0, 42.0))
layout.write(sys.argv[1])
