import argparse
import sys

import klayout.db as db

# SG13G2 Layout Rules 5.26, TM2Fil.c: TopMetal2 fill keeps 3.00 um from TopMetal2, so a chip wire anywhere in a
# corridor stays clear of the top's fill
CLEARANCE = 3.0
FILL = (134, 22)


def corridors(path, layer):
    """The parts of the outline that the abstract leaves free on a layer, in um."""
    size = None
    boxes = []
    in_obs = False
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                current = words[1]
            elif in_obs and words[0] == "RECT" and current == layer:
                boxes.append(tuple(float(value) for value in words[1:5]))
    if size is None or not boxes:
        sys.exit(f"FAIL fill_corridors: {path} gives no outline or no {layer} obstruction")
    return size, boxes


def main():
    parser = argparse.ArgumentParser(description="no TopMetal2 fill in a supply tap's corridor")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--taps", type=int, required=True, help="corridors that the abstract must leave")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    size, boxes = corridors(args.abstract, "TopMetal2")

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    blocked = db.Region()
    for rect in boxes:
        blocked.insert(box(*rect))
    free = (db.Region(box(0, 0, *size)) - blocked.merged()).merged()
    if free.count() != args.taps:
        print(f"FAIL fill_corridors: the abstract leaves {free.count()} TopMetal2 corridors, not {args.taps}")
        sys.exit(1)

    index = layout.find_layer(*FILL)
    if index is None:
        print(f"FAIL fill_corridors: {args.gds} holds no TopMetal2 fill")
        sys.exit(1)
    fill = db.Region(layout.top_cell().begin_shapes_rec(index))
    near = fill.interacting(free.sized(round(CLEARANCE / dbu) - 1))
    print(f"{free.count()} corridors, {fill.count()} TopMetal2 fill tiles, {near.count()} within {CLEARANCE} um of a corridor")
    if not near.is_empty():
        where = near.bbox()
        print(f"FAIL fill_corridors: TopMetal2 fill at ({where.left * dbu:.2f}, {where.bottom * dbu:.2f}; "
              f"{where.right * dbu:.2f}, {where.top * dbu:.2f}) um")
        sys.exit(1)
    print("PASS fill_corridors")


if __name__ == "__main__":
    main()
