"""Small GDS with an M1 box and one M8 strap (layer 80/0), written to the given path"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("m8_strap")
top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 10, 0.018))
top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 2, 10, 3.6))
layout.write(sys.argv[1])
