import sys

import klayout.db as db

# one Metal3 shape of the top cell removed, and one Metal2 fill tile moved onto the drawing datatype
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

metal3 = layout.find_layer(30, 0)
shapes = [shape for shape in top.shapes(metal3).each()]
if not shapes:
    sys.exit("no Metal3 shape in the top cell")
top.shapes(metal3).erase(shapes[len(shapes) // 2])

metal2_fill = layout.find_layer(10, 22)
tiles = [shape for shape in top.shapes(metal2_fill).each()]
if not tiles:
    sys.exit("no Metal2 fill in the top cell")
top.shapes(layout.layer(10, 0)).insert(tiles[0].polygon)
top.shapes(metal2_fill).erase(tiles[0])

layout.write(target)
print(f"damaged copy {target}: one Metal3 shape removed, one Metal2 fill tile on the drawing datatype")
