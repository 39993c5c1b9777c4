#!/usr/bin/env python3
import argparse
import resource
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


def unit_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def place(layout, top, region, unit, side, pitch, remaining=None, margin=0):
    # a raster fixed to the origin keeps fill of neighbouring polygons apart
    staging = layout.create_cell(f"{unit.name}_placed")
    step = micron(pitch)
    staging.fill_region(region, unit.cell_index(), db.Box(0, 0, micron(side), micron(side)), db.Vector(step, 0),
                        db.Vector(0, step), db.Point(0, 0), remaining, db.Vector(margin, margin), None)
    placed = db.Region()
    for layer in layout.layer_indexes():
        if not unit.shapes(layer).is_empty():
            shapes = db.Region()
            shapes.insert(db.RecursiveShapeIterator(layout, staging, layer))
            top.shapes(layer).insert(shapes)
            placed += shapes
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


def free_metal(layout, top, inside, threads, tile):
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.tile_size(tile, tile)
    tiles.tile_border(6.0, 6.0)
    tiles.frame = inside.bbox().to_dtype(layout.dbu)

    def source(name, layer, datatype):
        tiles.input(name, layout, top.cell_index(), db.LayerInfo(layer, datatype))

    tiles.input("inside", inside)
    source("trans", TRANS, DRAWN)
    source("passiv", PASSIV, DRAWN)
    source("blocked", NO_METAL_FILL, DRAWN)
    free = {}
    for name, layer, side, pitch, space in METALS:
        for suffix, datatype in (("d", DRAWN), ("p", PIN), ("s", SLIT), ("n", NOFILL), ("f", FILL)):
            source(f"{name}_{suffix}", layer, datatype)
        free[name] = db.Region()
        tiles.output(name, free[name])
        trans_space = TRANS_SPACE["TopMetal" if name.startswith("TopMetal") else "Metal"]
        tiles.queue(f"_output({name}, (inside & _tile) - ({name}_d + {name}_p + {name}_s + {name}_f).sized({micron(space)})"
                    f" - {name}_n - trans.sized({micron(trans_space)}) - passiv.sized({micron(space)}) - blocked)")
    tiles.execute("free metal")
    for region in free.values():
        region.merge()
    return free


def free_device(layout, top, inside):
    # The lanes count as cells too, since sign-off takes no device layer over a placed cell. Only shapes near the
    # free area are read, which keeps the flat region small.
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


def fill_chip(layout, top, threads=4, tile=250.0):
    start = time.time()
    inside = seal_ring_inside(layout, top)
    report = []

    # device fill, a GatPoly square over an Activ square
    free = free_device(layout, top, inside)
    enclosure = micron((GATPOLY_SIDE - ACTIV_SIDE) / 2)
    unit = unit_cell(layout, "fill_device", [
        ((GATPOLY, FILL), db.Box(0, 0, micron(GATPOLY_SIDE), micron(GATPOLY_SIDE))),
        ((ACTIV, FILL), db.Box(enclosure, enclosure, enclosure + micron(ACTIV_SIDE), enclosure + micron(ACTIV_SIDE)))])
    placed = place(layout, top, free, unit, GATPOLY_SIDE, DEVICE_PITCH)
    report.append(f"Activ and GatPoly: {placed.count() // 2} squares in {free.area() * 1e-6:.0f} um2 free")

    # metal fill, squares first and then pieces of what is left
    frame = inside.bbox()
    for (name, layer, side, pitch, space), free in zip(METALS, free_metal(layout, top, inside, threads, tile).values()):
        unit = unit_cell(layout, f"fill_{name}", [((layer, FILL), db.Box(0, 0, micron(side), micron(side)))])
        left = None if name.startswith("TopMetal") else db.Region()
        placed = place(layout, top, free, unit, side, pitch, left, micron(PIECE_CUT))
        if left is not None:
            parts = pieces(left, frame)
            top.shapes(layout.layer(layer, FILL)).insert(parts)
            placed += parts
        share = placed.area() / frame.area() * 100
        report.append(f"{name}: {placed.count()} shapes, {share:.1f}% of the sealed area, in {free.area() * 1e-6:.0f} um2 free")

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    report.append(f"fill took {time.time() - start:.0f} s, peak memory {peak:.1f} GB")
    return report


def main():
    parser = argparse.ArgumentParser(description="fill a sealed chip layout to the kit's density rules")
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    for line in fill_chip(layout, top, args.threads):
        print(line)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
