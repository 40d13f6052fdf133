"""Manufacturing-grid check of a GDS, outside the kit's memory macros.

Every vertex of every polygon, box and path, on every layer, must lie on the
grid (5 nm in IHP SG13G2). Labels are no mask data and are not read. The
kit's SRAM layouts are left out, as sign-off leaves them out where they are
the level's own macros: they hold Metal1 pin shapes off the grid. What lies
inside them is counted and printed, not judged.

    check_offgrid.py --gds build/tfm_top/final.gds --grid 0.005 --exclude 'RM_IHPSG13_1P_*'

With --damage, one off-grid box is added to the top cell of the copy in
memory, and the check must then fail.
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--grid", type=float, required=True, help="grid in um")
    parser.add_argument("--exclude", default="", help="glob of cell names whose layout is the kit's")
    parser.add_argument("--damage", action="store_true", help="add one off-grid box to the top cell first")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a file that can't be read fails the check
        print(f"FAIL offgrid: cannot read {args.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL offgrid: {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    grid = round(args.grid / layout.dbu)
    if grid < 1:
        print(f"FAIL offgrid: grid {args.grid} um is below the database unit {layout.dbu} um")
        return 1

    excluded = [cell for cell in layout.each_cell() if args.exclude and fnmatch.fnmatch(cell.name, args.exclude)]
    if args.exclude and not excluded:
        print(f"FAIL offgrid: no cell matches {args.exclude}")
        return 1

    if args.damage:
        metal1 = layout.layer(8, 0)
        top.shapes(metal1).insert(db.Box(1001, 1001, 1001 + 10 * grid, 1001 + 10 * grid))
        print("damaged: one Metal1 box added at (1.001, 1.001) um")

    # hierarchical regions: each cell is checked once, not once for each placement
    store = db.DeepShapeStore()
    kit_tops = sorted({cell.name for cell in excluded
                       if not any(fnmatch.fnmatch(layout.cell(parent).name, args.exclude) for parent in cell.each_parent_cell())})
    outside_total = 0
    inside_total = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = db.RecursiveShapeIterator(layout, top, index)
        if excluded:
            iterator.unselect_cells([cell.cell_index() for cell in excluded])
        # polygons, boxes and paths; labels are no mask data and are left out
        region = db.Region(iterator, store)
        if region.is_empty():
            continue
        layers += 1
        outside = region.grid_check(grid, grid).size()
        inside = 0
        if excluded:
            kit = db.RecursiveShapeIterator(layout, top, index)
            kit.unselect_all_cells()
            kit.select_cells([cell.cell_index() for cell in excluded])
            inside = db.Region(kit, store).grid_check(grid, grid).size()
        outside_total += outside
        inside_total += inside
        if outside:
            print(f"off grid: layer {info.layer}/{info.datatype}: {outside} vertices outside the kit's cells")
        if inside:
            print(f"note: layer {info.layer}/{info.datatype}: {inside} vertices off grid inside {', '.join(kit_tops)}")
    if layers == 0:
        print(f"FAIL offgrid: {args.gds} holds no shapes")
        return 1
    verdict = "PASS" if outside_total == 0 else "FAIL"
    print(f"{verdict} offgrid: {layers} layers on a {args.grid} um grid, {outside_total} vertices off it outside "
          f"the kit's cells ({inside_total} inside them, not judged)")
    return 0 if outside_total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
