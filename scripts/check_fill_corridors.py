import argparse
import sys

import klayout.db as db

from supply_reach import LefError, read_macro

# SG13G2 Layout Rules 5.26, TM2Fil.c: TopMetal2 fill keeps 3.00 um from TopMetal2, so a chip wire anywhere in a
# corridor stays clear of the top's fill
CLEARANCE = 3.0
FILL = (134, 22)


def main():
    parser = argparse.ArgumentParser(description="no TopMetal2 fill in a supply tap's corridor")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", default="tfm_top")
    parser.add_argument("--taps", type=int, required=True, help="corridors that the abstract must leave")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    try:
        size, _, boxes = read_macro(args.abstract, args.macro, "TopMetal2")
    except LefError as error:
        print(f"FAIL fill_corridors: {error}")
        sys.exit(1)
    if not boxes:
        print(f"FAIL fill_corridors: {args.abstract} has no TopMetal2 obstruction")
        sys.exit(1)

    def box(x1, y1, x2, y2):
        return db.Box(*(round(float(value) / dbu) for value in (x1, y1, x2, y2)))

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
