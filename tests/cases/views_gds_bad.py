# A stray second top cell, an empty cell, a TopMetal2 shape and a boundary 10 um short.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drongo_awg")
layout.create_cell("stray_top")
empty = layout.create_cell("sg13g2_buf_1")
top.insert(db.CellInstArray(empty.cell_index(), db.Trans(db.Vector(30000, 30000))))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 100000, 5000))
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 1931410, 1213380))
top.shapes(layout.layer(8, 0)).insert(db.Box(1000, 1000, 2000, 2000))
layout.write(sys.argv[1])
