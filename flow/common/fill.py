#!/usr/bin/env python3
import argparse
import os
import resource
import sys
import time

import klayout.db as db

DRAWN, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, CONT, NSD, PSD, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 14, 28, 31, 32, 46
TRANS, EDGESEAL, PASSIV, NO_METAL_FILL = 26, 39, 9, 160

# metal fill: layer, square side, pitch and space to drawing
# Metal2 and Metal3 come closer to the wires than the rest, because the lanes route them sparsely in narrow gaps and
# at 1.0 um their 800 um windows over the lanes stayed under 25%. At 0.5 um, Metal4 and Metal5 reached 59% against
# the global limit of 60%.
METALS = [
    ("Metal1", 8, 3.0, 4.2, 1.0),
    ("Metal2", 10, 3.0, 4.2, 0.5),
    ("Metal3", 30, 3.0, 4.2, 0.6),
    ("Metal4", 50, 3.0, 4.2, 1.0),
    ("Metal5", 67, 3.0, 4.2, 1.0),
    ("TopMetal1", 126, 6.0, 9.0, 3.0),
    ("TopMetal2", 134, 6.0, 9.0, 3.0),
]

# Metal1 to Metal5 also take pieces of what the squares leave, cut on a grid of this pitch and cut width, at least
# this wide and this far apart (MFil.a1, MFil.a2, MFil.b)
PIECE_PITCH = 4.6
PIECE_CUT = 0.6
PIECE_WIDTH = 1.0
PIECE_SPACE = 0.42

# rules MFil.d and TM1Fil.d
TRANS_SPACE = {"Metal": 1.0, "TopMetal": 4.9}

# device fill is one GatPoly square over one smaller Activ square, which GFil.j allows with an end cap of 0.18 um
ACTIV_SIDE = 3.6
GATPOLY_SIDE = 4.2
DEVICE_PITCH = 5.1

# spacing of device fill to drawn layers (AFil.c, AFil.d, AFil.e, AFil.i, GFil.d, GFil.e, GFil.f)
DEVICE_SPACE = [
    ((ACTIV, DRAWN), 1.1), ((GATPOLY, DRAWN), 1.1), ((CONT, DRAWN), 1.1), ((PSD, DRAWN), 1.1),
    ((NSD, 21), 1.1), ((SALBLOCK, DRAWN), 1.1), ((NWELL, DRAWN), 1.1), ((NBULAY, DRAWN), 1.1),
    ((TRANS, DRAWN), 1.1), ((PWELL, 21), 1.5), ((ACTIV, NOFILL), 0.0), ((GATPOLY, NOFILL), 0.0),
    ((ACTIV, FILL), 0.42), ((GATPOLY, FILL), 0.8),
]


def micron(value):
    return int(round(value * 1000))


def read_routed(def_file, lefs, layouts, layer_map, top_name, blocks=()):
    # wires, vias and pins of the DEF on the kit's layers, fill shapes on the fill datatype
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.dbu = 0.001
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"the DEF has no cell {top_name}")
    if streamed_fill(def_file, layout, top):
        sys.exit(f"{def_file} is filled already")

    # the LEF abstracts make way for the layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
            abstracts.add(cell.name)

    # a cell that comes again in a later file is skipped, or its shapes and instances would be there twice
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in layouts:
        layout.read(path, merge)

    missing = sorted(name for name in abstracts - set(blocks) if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # only what the top instantiates
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep and layout.is_valid_cell_index(cell_index):
            layout.cell(cell_index).prune_cell()
    return layout, top


def streamed_fill(def_file, layout, top):
    # The DEF reader puts the fill into a cell of its own, whose shapes move up into the top cell, where sign-off
    # looks for them. Every fill shape of the DEF must come out on its layer's fill datatype.
    holder = layout.cell(f"{top.name}_DEF_FILL")
    if holder is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == holder.cell_index():
                instance.flatten()
        layout.delete_cell(holder.cell_index())
    expected = 0
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("FILLS "):
                expected = int(line.split()[1])
                break
    streamed = sum(top.shapes(index).size() for index in layout.layer_indexes()
                   if layout.get_info(index).datatype == FILL)
    if streamed != expected:
        sys.exit(f"the DEF has {expected} fill shapes and the layout {streamed} on the fill datatype")
    return streamed


def seal_ring_inside(layout, top):
    rings = db.Region(top.begin_shapes_rec(layout.layer(EDGESEAL, DRAWN)))
    rings.merge()
    inside = db.Region()
    for polygon in rings.each():
        for hole in range(polygon.holes()):
            inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if inside.is_empty():
        raise SystemExit("fill: the layout has no seal ring to fill inside")
    return inside


def cell_outlines(top):
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        box = cell.bbox()
        for transformation in instance.cell_inst.each_cplx_trans():
            outlines.insert(transformation * box)
    outlines.merge()
    return outlines


def place(layout, region, shapes, side, pitch, remaining=None, margin=0):
    # a raster fixed to the origin keeps fill of neighbouring polygons apart
    unit = layout.create_cell("fill_unit")
    for (layer, datatype), box in shapes:
        unit.shapes(layout.layer(layer, datatype)).insert(box)
    staging = layout.create_cell("fill_staging")
    step = micron(pitch)
    staging.fill_region(region, unit.cell_index(), db.Box(0, 0, micron(side), micron(side)), db.Vector(step, 0),
                        db.Vector(0, step), db.Point(0, 0), remaining, db.Vector(margin, margin), None)
    placed = {}
    for (layer, datatype), _ in shapes:
        index = layout.layer(layer, datatype)
        placed[(layer, datatype)] = db.Region()
        placed[(layer, datatype)].insert(db.RecursiveShapeIterator(layout, staging, index))
    layout.delete_cell(staging.cell_index())
    layout.delete_cell(unit.cell_index())
    return placed


def pieces(region, frame):
    pitch, half = micron(PIECE_PITCH), micron(PIECE_CUT) // 2
    cuts = db.Region()
    for step in range(frame.left // pitch - 1, frame.right // pitch + 2):
        cuts.insert(db.Box(step * pitch - half, frame.bottom, step * pitch + half, frame.top))
    for step in range(frame.bottom // pitch - 1, frame.top // pitch + 2):
        cuts.insert(db.Box(frame.left, step * pitch - half, frame.right, step * pitch + half))
    width = micron(PIECE_WIDTH) // 2
    parts = (region - cuts).sized(-width).sized(width).rectilinear()
    # markers at a corner that two parts share have no area, so they are widened to find the parts
    crowded = parts.space_check(micron(PIECE_SPACE)).polygons(10) + parts.width_check(micron(PIECE_WIDTH)).polygons(10)
    return parts.not_interacting(crowded)


def free_metal(layout, top, inside, keep_out, threads, tile):
    # The fill keeps its space from the edge of the area and from a kept-out macro as from a wire, so that fill on
    # either side of a block's edge, and the top's wires at the block's pins, stay clear of each other.
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.tile_size(tile, tile)
    tiles.tile_border(6.0, 6.0)
    tiles.frame = inside.bbox().to_dtype(layout.dbu)

    def source(name, layer, datatype):
        tiles.input(name, layout, top.cell_index(), db.LayerInfo(layer, datatype))

    # the processor keeps references only, so every region it reads must outlive it
    outside = db.Region(inside.bbox().enlarged(micron(10.0))) - inside
    keep_out = {name: keep_out.get(name, db.Region()) for name, *_ in METALS}
    tiles.input("outside", outside)
    tiles.input("inside", inside)
    source("trans", TRANS, DRAWN)
    source("passiv", PASSIV, DRAWN)
    source("blocked", NO_METAL_FILL, DRAWN)
    free = {}
    for name, layer, side, pitch, space in METALS:
        for suffix, datatype in (("d", DRAWN), ("p", PIN), ("s", SLIT), ("n", NOFILL), ("f", FILL)):
            source(f"{name}_{suffix}", layer, datatype)
        tiles.input(f"{name}_k", keep_out[name])
        free[name] = db.Region()
        tiles.output(name, free[name])
        trans_space = TRANS_SPACE["TopMetal" if name.startswith("TopMetal") else "Metal"]
        tiles.queue(f"_output({name}, (inside & _tile) - ({name}_d + {name}_p + {name}_s + {name}_f + {name}_k + outside)"
                    f".sized({micron(space)}) - {name}_n - trans.sized({micron(trans_space)})"
                    f" - passiv.sized({micron(space)}) - blocked)")
    tiles.execute("free metal")
    for region in free.values():
        region.merge()
    return free


def metal_fill(layout, top, inside, layers, keep_out, threads=4, tile=250.0):
    # squares first, then pieces of what is left, as rectangles
    frame = inside.bbox()
    fill = {}
    report = []
    free_regions = free_metal(layout, top, inside, keep_out, threads, tile)
    for name, layer, side, pitch, space in METALS:
        if name not in layers:
            continue
        free = free_regions[name]
        square = [((layer, FILL), db.Box(0, 0, micron(side), micron(side)))]
        left = None if name.startswith("TopMetal") else db.Region()
        placed = place(layout, free, square, side, pitch, left, micron(PIECE_CUT))[(layer, FILL)]
        if left is not None:
            placed += pieces(left, frame)
        rectangles = placed.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        fill[name] = rectangles
        share = placed.area() / frame.area() * 100
        report.append(f"{name}: {rectangles.count()} rectangles, {share:.1f}% of the filled area, "
                      f"in {free.area() * 1e-6:.0f} um2 free")
    return fill, report


def free_device(layout, top, inside):
    # Blocks count as cells too, since sign-off takes no device layer over a placed cell. Only shapes near the free
    # area are read, which keeps the flat region small.
    outlines = cell_outlines(top)
    free = inside - outlines
    near = free.sized(micron(2.0))
    for (layer, datatype), space in DEVICE_SPACE:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, near, False))
        if not shapes.is_empty():
            free -= shapes.sized(micron(space))
    return free


def device_fill(layout, top, inside):
    # one GatPoly square over an Activ square, into the top cell
    free = free_device(layout, top, inside)
    enclosure = micron((GATPOLY_SIDE - ACTIV_SIDE) / 2)
    placed = place(layout, free, [
        ((GATPOLY, FILL), db.Box(0, 0, micron(GATPOLY_SIDE), micron(GATPOLY_SIDE))),
        ((ACTIV, FILL), db.Box(enclosure, enclosure, enclosure + micron(ACTIV_SIDE), enclosure + micron(ACTIV_SIDE)))],
        GATPOLY_SIDE, DEVICE_PITCH)
    for (layer, datatype), region in placed.items():
        top.shapes(layout.layer(layer, datatype)).insert(region)
    return f"Activ and GatPoly: {placed[(ACTIV, FILL)].count()} squares in {free.area() * 1e-6:.0f} um2 free"


def main():
    parser = argparse.ArgumentParser(description="metal fill of a routed layout, written as rectangles for the "
                                                 "layout database")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the area to fill, in um")
    parser.add_argument("--layers", nargs="+", default=[name for name, *_ in METALS], help="layers to fill")
    parser.add_argument("--block", nargs="*", default=[], help="macros without a layout here, which carry their own fill")
    parser.add_argument("--keep-out", nargs=5, action="append", default=[], metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="a macro's outline on a layer that its abstract obstructs, in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout, top = read_routed(args.def_file, args.lef, args.gds, args.layer_map, args.top, args.block)

    inside = db.Region(db.DBox(*args.area).to_itype(layout.dbu))
    names = {name for name, *_ in METALS}
    keep_out = {}
    for name, *box in args.keep_out:
        if name in names:
            keep_out.setdefault(name, db.Region()).insert(db.DBox(*map(float, box)).to_itype(layout.dbu))
    unknown = set(args.layers) - names
    if unknown:
        sys.exit(f"no fill rules for {' '.join(sorted(unknown))}")
    fill, report = metal_fill(layout, top, inside, args.layers, keep_out, args.threads)

    count = 0
    with open(args.out, "w") as handle:
        for name, rectangles in fill.items():
            for polygon in rectangles.each():
                if not polygon.is_box():
                    sys.exit(f"{name}: fill shape {polygon} is not a rectangle")
                box = polygon.bbox().to_dtype(layout.dbu)
                handle.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                count += 1
    for line in report:
        print(line)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(f"wrote {count} fill rectangles to {args.out} in {time.time() - start:.0f} s, peak memory {peak:.1f} GB")


if __name__ == "__main__":
    main()
