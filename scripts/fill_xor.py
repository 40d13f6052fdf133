import argparse
import sys

import klayout.db as db

FILLER = 22


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description="XOR of a filled layout, without its fill, against the unfilled one")
    parser.add_argument("--filled", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    filled = load(args.filled)
    reference = load(args.reference)
    if filled.top_cell().name != reference.top_cell().name:
        sys.exit(f"FAIL fill xor: top cells {filled.top_cell().name} and {reference.top_cell().name}")
    if filled.dbu != reference.dbu:
        sys.exit(f"FAIL fill xor: database units {filled.dbu} and {reference.dbu}")

    # fill datatype taken off the filled layout only; the reference must hold none
    removed = {}
    for index in filled.layer_indexes():
        info = filled.get_info(index)
        if info.datatype == FILLER:
            removed[str(info)] = db.Region(filled.top_cell().begin_shapes_rec(index)).count()
            filled.delete_layer(index)
    stray = [str(reference.get_info(index)) for index in reference.layer_indexes()
             if reference.get_info(index).datatype == FILLER
             and not db.Region(reference.top_cell().begin_shapes_rec(index)).is_empty()]
    if stray:
        sys.exit(f"FAIL fill xor: the reference holds fill on {', '.join(stray)}")
    if not removed:
        sys.exit("FAIL fill xor: the filled layout holds no fill")
    for name, count in sorted(removed.items()):
        print(f"fill {name}: {count} shapes taken off")

    # every other layer of either layout, compared hierarchically
    store = db.DeepShapeStore()
    store.threads = args.threads
    names = sorted({(info.layer, info.datatype) for layout in (filled, reference)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())
                    if info.datatype != FILLER})
    differences = 0
    for number, datatype in names:
        regions = []
        for layout in (filled, reference):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        if count:
            differences += count
            box = xor.bbox()
            print(f"layer {number}/{datatype}: {count} differences, within "
                  f"({box.left * filled.dbu:.3f}, {box.bottom * filled.dbu:.3f}; "
                  f"{box.right * filled.dbu:.3f}, {box.top * filled.dbu:.3f}) um")
    print(f"{len(names)} layers compared, {differences} differences")
    if differences:
        print("FAIL fill xor: the filled layout differs from the unfilled one beyond its fill")
        sys.exit(1)
    print("PASS fill xor")


if __name__ == "__main__":
    main()
