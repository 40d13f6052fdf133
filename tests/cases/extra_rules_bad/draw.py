import sys

import klayout.db as db

# Metal1 fill that breaks the kit's filler width (M1Fil.a1, 1.00 um) and spacing (M1Fil.b, 0.42 um)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_rules_bad")
fill = top.shapes(layout.layer(8, 22))
fill.insert(db.DBox(0.0, 0.0, 2.0, 2.0))
fill.insert(db.DBox(2.3, 0.0, 4.3, 2.0))
fill.insert(db.DBox(10.0, 0.0, 10.5, 2.0))
layout.write(sys.argv[1])
print(f"{sys.argv[1]}: three Metal1 fill tiles, two 0.3 um apart and one 0.5 um wide")
