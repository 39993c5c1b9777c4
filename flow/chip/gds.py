#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402


def kit_script(args, script, options, log):
    environment = dict(os.environ, KLAYOUT_PATH=args.kit_scripts, PDK_ROOT=os.path.dirname(os.path.dirname(
        os.path.dirname(args.kit_scripts))), PDK="ihp-sg13g2")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(args.kit_scripts, "tech", "scripts", script)]
    for option in options:
        command += ["-rd", option]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                cwd=args.work)
    if result.returncode != 0:
        sys.exit(f"{script} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="stream the routed chip to GDS with the kit's cells, SRAMs, pads "
                                                 "and bond pads, the lanes' own layout, the seal ring and device fill")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True,
                        help="layouts of the cells and macros, then those of the blocks' macros, then the blocks")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--die", type=float, required=True, help="side of the square die in um")
    parser.add_argument("--kit-scripts", required=True, help="the kit's KLayout folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    args.kit_scripts = os.path.abspath(args.kit_scripts)

    # wires, vias and pins of the DEF on the kit's layers
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.layer_map
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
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
    print(f"metal fill of the database: {filled} shapes")

    # the LEF abstracts make way for the layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
            abstracts.add(cell.name)

    # a cell that comes again in a later file is skipped, or its shapes and instances would be there twice.
    # The lane's SRAM layouts are read from the kit ahead of the lane, whose own layout holds the cells that
    # its two SRAMs share twice over.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)

    missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # only what the chip instantiates
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep and layout.is_valid_cell_index(cell_index):
            layout.cell(cell_index).prune_cell()
    print(f"merged {args.def_file}: {len(top.called_cells())} cells below {args.top}")

    # seal ring from the kit's generator, flat in the top cell along the die's edge
    kit_script(args, "sealring.py", [f"width={args.die}", f"height={args.die}", "output=sealring.gds"],
               os.path.join(args.work, "sealring.log"))
    ring = db.Layout()
    ring.read(os.path.join(args.work, "sealring.gds"))
    ring_top = ring.top_cell()
    if ring_top.dbbox() != db.DBox(0, 0, args.die, args.die):
        sys.exit(f"the seal ring spans {ring_top.dbbox()}, not the die")
    for layer in ring.layer_indexes():
        info = ring.get_info(layer)
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(db.Region(ring_top.begin_shapes_rec(layer)))
    print(f"seal ring of {args.die} um added")

    # Device fill goes into the stream alone, since the layout database holds no Activ or GatPoly. It keeps out of
    # every placed cell outline, the lanes' too.
    print(fill.device_fill(layout, top, fill.seal_ring_inside(layout, top)))

    # no PCell context and no time stamps in the stream
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {args.top}, {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
