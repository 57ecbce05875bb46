# Writes a GDS with one gate whose poly joins a 40 x 40 um Metal1 plate and no diode: a
# Metal1 ratio of about 12,000 against the limit of 200, which the strict antenna run
# must report.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 1.0, 1.0)        # Activ
box(5, 0.45, -0.5, 0.58, 3.0)     # GatPoly across it, gate of 0.13 um2
box(6, 0.435, 2.5, 0.595, 2.66)   # Cont on the poly outside Activ
box(8, 0.3, 2.3, 40.3, 42.3)      # Metal1 plate over the contact
layout.write(sys.argv[1])
