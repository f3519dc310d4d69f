#!/usr/bin/env python3
"""A transistor whose gate reaches a 400 um2 Metal1 plate and no diode: the antenna check must fail it."""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")


def box(layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


# Gate of 0.13 x 1.0 um, poly pad with one contact, plate on the contact
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.935, -0.5, 1.065, 2.4)
box(GATPOLY, 0.8, 2.0, 1.2, 2.4)
box(CONT, 0.92, 2.12, 1.08, 2.28)
box(METAL1, 0.0, 2.0, 20.0, 22.0)
layout.write(sys.argv[1])
