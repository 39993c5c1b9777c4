#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell and SRAM layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # wires, vias and pins of the DEF on the kit's layers
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.layer_map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.dbu = 0.001
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    filled = fill.streamed_fill(args.def_file, layout, top)

    # the LEF abstracts make way for the kit's layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            abstracts.add(cell.name)

    for gds in args.gds:
        layout.read(gds)

    missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # only what the lane instantiates
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep and layout.is_valid_cell_index(cell_index):
            layout.cell(cell_index).prune_cell()

    # no time stamps, so that the same layout gives the same stream and its sign-off stands
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    used = len(top.called_cells())
    print(f"wrote {args.out}: top cell {args.top}, {used} cells below it, "
          f"{len(abstracts)} taken from the kit's layouts, {filled} metal fill shapes")


if __name__ == "__main__":
    main()
