import sys

import klayout.db as db

# one TopMetal2 fill tile 1 um east of the corridor of the south VSS tap at x = 546.58 um, whose abstract leaves
# x = 539.58 to 553.58 um free up to y = 27.24 um
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
dbu = layout.dbu
tile = db.DBox(554.58, 10.0, 559.58, 15.0).to_itype(dbu)
layout.top_cell().shapes(layout.layer(134, 22)).insert(tile)
layout.write(target)
print(f"damaged copy {target}: a TopMetal2 fill tile at {tile.to_dtype(dbu)} um")
