import argparse
import os
import re
import sys

import klayout.db as db


def signature(layout, cell):
    shapes = sorted((str(layout.get_info(index)), cell.shapes(index).size()) for index in layout.layer_indexes())
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}" for instance in cell.each_inst())
    return str(cell.bbox()), [item for item in shapes if item[1]], children


def merge_block(layout, path):
    block = db.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"{path}: the design has no cell {source.name}")
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} differs from the design's {layout.dbu}")

    # a cell that the design holds already, such as a kit cell or a via named by its size, stands for the block's
    # cell of that name only if the two are alike. Any other cell of the block keeps its own layout under a
    # name of the block's
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapped = {}
    renamed = 0
    for index in block.each_cell_bottom_up():
        cell = block.cell(index)
        if index == source.cell_index():
            copy = target
        else:
            twin = layout.cell(cell.name)
            if twin is not None and signature(layout, twin) == signature(block, cell):
                mapped[index] = twin.cell_index()
                continue
            if twin is None:
                copy = layout.create_cell(cell.name)
            else:
                copy = layout.create_cell(f"{source.name}_{cell.name}")
                renamed += 1
        for layer_index, layer in layers.items():
            copy.shapes(layer).insert(cell.shapes(layer_index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            copy.insert(array)
        mapped[index] = copy.cell_index()
    print(f"merged {path}: {len(mapped)} cells, {renamed} of them renamed")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each with its top cell named as its LEF macro")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute paths, because the technology's own paths count from the DEF's folder
    config.map_file = args.map
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # the database's fill, which the reader puts in a cell of its own, belongs to the design's top cell
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    # the cells keep only their names from LEF, and take their shapes from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
    for gds in args.blocks:
        merge_block(layout, gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    # no time stamps, so that the same layout streams to the same bytes and the stages after it see no change
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: top cell {top.name}, {len(list(merged.each_cell()))} cells")


if __name__ == "__main__":
    main()
