import argparse
import hashlib
import sys

import klayout.db as db

FILLER = 22
# layers that keep fill out wherever they are drawn: TRANS, NoMetFiller
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
# device layers, whose shapes only cells may hold
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]


class Fill:
    """One layer's fill: its tiles, largest first, the gaps between them, the spacing that it keeps from the
    level's own shapes and the margin inside the outline. Each figure names its rule; a figure above the rule's
    minimum is the pattern's choice, with its reason."""

    def __init__(self, name, layer, tiles, gap, to_drawn, margin, to_trans, rules):
        self.name = name
        self.layer = layer
        self.tiles = tiles
        self.gap = gap
        self.to_drawn = to_drawn
        self.margin = margin
        self.to_trans = to_trans
        self.rules = rules


# SG13G2 Layout Rules, 5.18 Metal(n=1-5):filler: width 1.00 to 5.00 (MFil.a1, MFil.a2), space 0.42 (MFil.b), space
# to Metal(n) 0.42 (MFil.c), space to TRANS 1.00 (MFil.d), coverage 25% to 75% in any 800 um window (MFil.h,
# MFil.k); 5.16 and 5.17: global density 35% to 60% (M1.j, M1.k, Mn.j, Mn.k). Tiles of 5.0 by 2.0 um, long in the
# layer's routing direction, then 2.0 by 2.0, 2.0 by 1.0 and 1.0 by 1.0 in what is left, 0.6 um apart, cover 69%
# of an empty area, under the 75% of MFil.k. They
# keep 0.5 um from the level's own metal, the rule's 0.42 and a grid step of margin: the routed partition leaves
# Metal2 to Metal4 at 24% to 29%, and only fill this close to the wires reaches 35%. The margin inside the
# outline is 1.0 um, above MFil.c, so that a wire of the level above may run along the edge, and above half of
# MFil.b, so that fill of the level above, which keeps the same margin outside, is far enough away.
METAL_RULES = "SG13G2 Layout Rules 5.18: MFil.a1 1.00, MFil.a2 5.00, MFil.b 0.42, MFil.c 0.42, MFil.d 1.00"
def metal(name, layer, horizontal):
    tiles = [(5.0, 2.0), (2.0, 2.0), (2.0, 1.0)] if horizontal else [(2.0, 5.0), (2.0, 2.0), (1.0, 2.0)]
    tiles.append((1.0, 1.0))
    return Fill(name, layer, tiles, gap=0.6, to_drawn=0.5, margin=1.0, to_trans=1.0, rules=METAL_RULES)


# SG13G2 Layout Rules, 5.23 TopMetal1:filler and 5.26 TopMetal2:filler: width 5.00 to 10.00 (TMnFil.a, a1), space
# 3.00 (TMnFil.b), space to TopMetaln 3.00 (TMnFil.c), space to TRANS 4.90 (TMnFil.d); 5.22 and 5.25: global
# density 25% to 70% (TM1.c, TM1.d, TM2.c, TM2.d). Tiles of 5 by 10 um, then 5 by 5 um, at the rule's 3.0 um
# cover 48% of an empty area; the spacing to the level's metal and the margin are the 3.0 um of TMnFil.c.
def top_metal(name, layer, rules):
    return Fill(name, layer, [(5.0, 10.0), (5.0, 5.0)], gap=3.0, to_drawn=3.0, margin=3.0, to_trans=4.9, rules=rules)


# SG13G2 Layout Rules, 5.6 Activ:filler: width 1.00 to 5.00 (AFil.a1, AFil.a), space 0.42 (AFil.b), space to Cont
# and GatPoly 1.10 (AFil.c), to Activ 0.42 (AFil.c1), to NWell and nBuLay 1.00 (AFil.d), to TRANS 1.00 (AFil.e),
# to the edges of PWell:block 1.50 (AFil.i); global density 35% to 55% (AFil.g, AFil.g1), 25% to 65% in any 800
# um window (AFil.g2, AFil.g3). Squares of 4.0 um, then 2.0 um, 1.0 um apart, cover 64% of an empty area: only
# the areas where no cell stands can take them, and the partition's cells and memories leave Activ at 31.6%.
# Every device rule is kept from the outline of each cell, which holds all of the cell's device shapes, by the
# largest of them, 1.5 um, which is also the margin.
ACTIV_RULES = "SG13G2 Layout Rules 5.6: AFil.a 5.00, AFil.a1 1.00, AFil.b 0.42, AFil.c 1.10, AFil.c1 0.42, " \
    "AFil.d 1.00, AFil.e 1.00, AFil.i 1.50"
ACTIV = Fill("Activ", (1, 0), [(4.0, 4.0), (2.0, 2.0)], gap=1.0, to_drawn=1.5, margin=1.5, to_trans=1.0,
             rules=ACTIV_RULES)
# SG13G2 Layout Rules, 5.9 GatPoly:filler: width 0.70 to 5.00 (GFil.b, GFil.a), space 0.80 (GFil.c), space to
# Activ, GatPoly, Cont, pSD, nSD:block and SalBlock 1.10 (GFil.d), to NWell and nBuLay 1.10 (GFil.e), to TRANS 1.10
# (GFil.f); global density at least 15% (GFil.g). Tiles of 4.0 by 1.0 um, then 2.0 by 1.0, 1.0 um apart, in what
# the Activ fill leaves, 1.1 um from it (GFil.d's spacing to Activ, kept to the Activ fill too, so that no GatPoly
# fill crosses Activ fill), and 1.5 um from each cell's outline, as the Activ fill.
GATPOLY_RULES = "SG13G2 Layout Rules 5.9: GFil.a 5.00, GFil.b 0.70, GFil.c 0.80, GFil.d 1.10, GFil.e 1.10, GFil.f 1.10"
GATPOLY = Fill("GatPoly", (5, 0), [(4.0, 1.0), (2.0, 1.0)], gap=1.0, to_drawn=1.5, margin=1.5, to_trans=1.1,
               rules=GATPOLY_RULES)
ACTIV_TO_GATPOLY = 1.1

FILLS = [
    ACTIV,
    GATPOLY,
    # the routing directions of the kit's technology LEF
    metal("Metal1", (8, 0), horizontal=True),
    metal("Metal2", (10, 0), horizontal=False),
    metal("Metal3", (30, 0), horizontal=True),
    metal("Metal4", (50, 0), horizontal=False),
    metal("Metal5", (67, 0), horizontal=True),
    top_metal("TopMetal1", (126, 0), "SG13G2 Layout Rules 5.23: TM1Fil.a 5.00, TM1Fil.a1 10.00, TM1Fil.b 3.00, "
              "TM1Fil.c 3.00, TM1Fil.d 4.90"),
    top_metal("TopMetal2", (134, 0), "SG13G2 Layout Rules 5.26: TM2Fil.a 5.00, TM2Fil.a1 10.00, TM2Fil.b 3.00, "
              "TM2Fil.c 3.00, TM2Fil.d 4.90"),
]


def read_abstract(path):
    """The outline (um) and the obstructed rectangles of each layer in the LEF of one macro."""
    size = None
    obstructions = {}
    layer = None
    in_obs = False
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
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif in_obs and words[0] == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    if not obstructions:
        sys.exit(f"{path}: no OBS")
    return size, obstructions


def region_of_boxes(boxes, dbu):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    region.merge()
    return region


def layer_indexes(layout, number, skip_filler=True):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and not (skip_filler and layout.get_info(index).datatype == FILLER)]


def drawn(layout, top, number, macros):
    """Every shape of a layer, of any datatype but fill, flat, with the macros' insides left out."""
    region = db.Region()
    for index in layer_indexes(layout, number):
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(macros))
        region.insert(shapes)
    region.merge()
    return region


def place(fillable, fill, dbu):
    """Tiles of the fill inside a region (database units). Each pass lays its tile in rows and columns at the
    pattern's gaps, with the origin chosen for each part of the region by KLayout's fill_region; the next pass,
    with a smaller tile, fills what is left, kept the same gap from the tiles already placed."""
    scratch = db.Layout()
    scratch.dbu = dbu
    layer = scratch.layer(1, 0)
    top = scratch.create_cell("FILL_AREA")
    gap = round(fill.gap / dbu)
    remaining = fillable.dup()
    for width, height in fill.tiles:
        if remaining.is_empty():
            break
        tile = db.Box(0, 0, round(width / dbu), round(height / dbu))
        cell = scratch.create_cell(f"TILE_{width}x{height}")
        cell.shapes(layer).insert(tile)
        left = db.Region()
        top.fill_region(remaining, cell.cell_index(), tile, db.Vector(tile.width() + gap, 0),
                        db.Vector(0, tile.height() + gap), None, left, db.Vector(gap, gap), None)
        remaining = left
    # a copy of each tile, flat, since a region that iterates the scratch layout ends with it
    tiles = db.Region()
    for shape in top.begin_shapes_rec(layer).each():
        tiles.insert(shape.shape().box.transformed(shape.trans()))

    # parts of the region a sliver apart get grids of their own origin, so tiles on either side can stand closer
    # than the gap: of each such pair, one tile goes
    tiles.merged_semantics = False
    pairs = tiles.space_check(gap)
    if not pairs.is_empty():
        tiles = tiles.not_interacting(pairs.second_edges())
    return tiles


def device_cells(layout, top):
    """The placed outlines of the cells that hold device shapes."""
    indexes = [index for number, datatype in DEVICE_LAYERS
               for index in [layout.find_layer(number, datatype)] if index is not None]
    cells = db.Region()
    for instance in top.each_inst():
        if any(not instance.cell.bbox(index).empty() for index in indexes):
            cells.insert(instance.bbox())
    for index in indexes:
        if not top.shapes(index).is_empty():
            sys.exit(f"device shapes on {layout.get_info(index)} in the top cell itself")
    return cells.merged()


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)
    with open(path, "rb") as written:
        return hashlib.sha256(written.read()).hexdigest()


def plan(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    size, obstructions = read_abstract(args.abstract)
    outline = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    extent = top.bbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        sys.exit(f"the layout's extent {extent} lies outside the abstract's outline {outline}")

    # each macro's placed outlines
    macros = {}
    for name in args.macro:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"no cell {name} in {args.gds}")
        macros[cell.cell_index()] = [instance.bbox() for instance in top.each_inst()
                                     if instance.cell_index == cell.cell_index()]
    cells = device_cells(layout, top)

    report = [f"fill of {args.gds} ({top.name}), outline {size[0]} x {size[1]} um, abstract {args.abstract}"]
    listing = open(args.list, "w")
    device_fill = db.Region()
    for fill in FILLS:
        number = fill.layer[0]
        # a LEF names no device layer: the level owns them over its whole outline
        owned = db.Region(outline) if fill in (ACTIV, GATPOLY) else region_of_boxes(obstructions.get(fill.name, []), dbu)
        if owned.is_empty():
            report.append(f"{fill.name}: not filled, the abstract leaves the layer free")
            continue
        area = (owned & db.Region(outline)).sized(-round(fill.margin / dbu))

        # the part of the outline that the abstract leaves free, with the margin around it
        free = db.Region(outline) - owned
        area -= free.sized(round(fill.margin / dbu))

        blocked = db.Region()
        for index, outlines in macros.items():
            cell = layout.cell(index)
            if any(not cell.bbox(layer).empty() for layer in layer_indexes(layout, number, skip_filler=False)):
                for box in outlines:
                    blocked.insert(box)
        blocked = blocked.merged().sized(round(fill.margin / dbu))
        if fill in (ACTIV, GATPOLY):
            blocked += cells.sized(round(fill.to_drawn / dbu))
        else:
            blocked += drawn(layout, top, number, macros).sized(round(fill.to_drawn / dbu))
        for exclusion, spacing in ((TRANS, fill.to_trans), ((number, 23), 0.0), (NO_METAL_FILLER, 0.0)):
            if exclusion == NO_METAL_FILLER and fill in (ACTIV, GATPOLY):
                continue
            index = layout.find_layer(*exclusion)
            if index is not None:
                blocked += db.Region(top.begin_shapes_rec(index)).sized(round(spacing / dbu))
        if fill is GATPOLY:
            blocked += device_fill.sized(round(ACTIV_TO_GATPOLY / dbu))

        fillable = area - blocked
        tiles = place(fillable, fill, dbu) if not fillable.is_empty() else db.Region()
        if fill is ACTIV:
            device_fill = tiles.dup()
        for polygon in tiles.each():
            box = polygon.bbox()
            listing.write(f"{fill.name} {box.left} {box.bottom} {box.right} {box.top}\n")
        tile_area = tiles.area() * dbu * dbu
        sizes = ", ".join(f"{width} x {height}" for width, height in fill.tiles)
        report.append(f"{fill.name}: {tiles.count()} tiles ({sizes} um, {fill.gap} um apart, {fill.to_drawn} um "
                      f"from the level's own shapes), {tile_area:.1f} um2, "
                      f"{100.0 * tile_area / (outline.area() * dbu * dbu):.2f}% of the outline; {fill.rules}")
        print(report[-1], flush=True)
    listing.close()
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")


def devices(args):
    """The device fill of the list, added to the top cell of the streamed layout of the fill stage."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    names = {fill.name: fill for fill in (ACTIV, GATPOLY)}
    tiles = {name: db.Region() for name in names}
    with open(args.list) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"{args.list}:{number}: not a fill box: {line.strip()!r}")
            if words[0] in names:
                tiles[words[0]].insert(db.Box(*(int(value) for value in words[1:])))
    if any(region.is_empty() for region in tiles.values()):
        sys.exit(f"{args.list} holds no fill on {[name for name, region in tiles.items() if region.is_empty()]}")
    cells = device_cells(layout, top)
    report = []
    for name, region in tiles.items():
        over = region & cells
        if not over.is_empty():
            sys.exit(f"{name} fill over a cell at {over.bbox().to_dtype(layout.dbu)}")
        top.shapes(layout.layer(names[name].layer[0], FILLER)).insert(region)
        report.append(f"{name}: {region.count()} tiles added")
    digest = write(layout, args.out)
    report.append(f"wrote {args.out}: sha256 {digest}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="metal and device fill of a routed level, from the kit's layout rules")
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="the fill of a routed layout, as a list of boxes")
    planning.add_argument("--gds", required=True, help="the routed level's layout")
    planning.add_argument("--abstract", required=True, help="the level's own LEF, whose obstructions it may fill")
    planning.add_argument("--macro", nargs="*", default=[], help="cells whose outlines are kept out on their layers")
    planning.add_argument("--list", required=True, help="the fill: layer name and box in database units")
    planning.add_argument("--report", required=True)
    adding = commands.add_parser("devices", help="the device fill of a list, added to a layout")
    adding.add_argument("--gds", required=True)
    adding.add_argument("--list", required=True)
    adding.add_argument("--out", required=True)
    adding.add_argument("--report", required=True)
    args = parser.parse_args()
    plan(args) if args.command == "plan" else devices(args)


if __name__ == "__main__":
    main()
