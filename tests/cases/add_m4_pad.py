"""Bad input for the memory M4 width check: the top's GDS with one M4 pad of
96 nm height (an even multiple of M4's minimum width) at the given place, outside
every memory. Usage: add_m4_pad.py IN.gds OUT.gds X_UM Y_UM"""

import sys

import klayout.db as db

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(40, 0)).insert(db.DBox(x, y, x + 0.2, y + 0.096))
layout.write(target)
