#!/usr/bin/env python3
"""Compare wire capacitance and resistance per um of routed length between parasitics files of one layout.

The routed lengths by layer and the vias by cut layer come from wire_table.tcl; each parasitics file gives a
net's total capacitance (its *D_NET line, couplings included) and the sum of its resistors. Prints a table by
net class against the reference file, a fit of capacitance and resistance per um by layer, and on request writes
the layer values of the reference as a Tcl file for the layout tool.
"""
import argparse
import csv
import gzip
import re
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = plain(names.get(name, name))
                nets[net] = [float(total), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"{path}: unparsed resistor line: {line.strip()}")
                nets[net][1] += float(fields[3])
    if c_scale is None or r_scale is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        sys.exit(f"{path}: no nets")
    return {name: (cap * c_scale, res * r_scale) for name, (cap, res) in nets.items()}


def read_wires(path):
    nets = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            lengths = {layer: float(row[layer]) for layer in METALS}
            vias = {cut: int(row[cut]) for cut in CUTS}
            nets[plain(row["net"])] = {
                "class": row["class"], "driver": plain(row["driver"]), "lengths": lengths, "vias": vias,
                "length": sum(lengths.values())}
    if not nets:
        sys.exit(f"{path}: no routed nets")
    return nets


def format_table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--spef", action="append", required=True, help="NAME=FILE, the reference first")
    parser.add_argument("--path-driver", action="append", default=[], help="driver pin of a net shown alone")
    parser.add_argument("--long", type=float, default=300.0)
    parser.add_argument("--via-ohms", type=float, required=True, help="resistance of one cut, Via1 to Via4")
    parser.add_argument("--write-rc", help="write the reference's layer values to this Tcl file")
    parser.add_argument("--rc-note", action="append", default=[], help="comment line of that file: the first above the derivation, the rest below it")
    parser.add_argument("--platform-rc", help="the platform's values, which the estimates named below used")
    parser.add_argument("--placement", help="the placement estimate with the platform's values")
    parser.add_argument("--placement-layer", default="Metal3", help="the layer of the placement estimate's values")
    parser.add_argument("--global-routes", help="the global route estimate with the platform's values")
    parser.add_argument("--fast", help="sign-off's fast extraction, for the values of the fast corner")
    parser.add_argument("--fast-corner", default="fast", help="the layout sessions' name of the fast corner")
    args = parser.parse_args()

    wires = read_wires(args.wires)
    sources = []
    for item in args.spef:
        name, path = item.split("=", 1)
        sources.append((name, read_spef(path)))
    reference = sources[0][0]

    # nets present in every file; an estimate leaves out nets that it does not time (constants, pad links)
    common = set(wires)
    absent = []
    for name, nets in sources:
        missing = [net for net in wires if net not in nets]
        if missing:
            absent.append(f"{name} {len(missing)}")
        common &= set(nets)
    if len(common) < 0.8 * len(wires):
        sys.exit(f"only {len(common)} of {len(wires)} routed nets are in every file ({', '.join(absent)} absent)")

    drivers = {wires[net]["driver"]: net for net in common}
    path_nets = []
    for pin in args.path_driver:
        if pin not in drivers:
            sys.exit(f"no routed net is driven by {pin}")
        path_nets.append((pin, drivers[pin]))

    groups = [
        ("signal", [n for n in common if wires[n]["class"] == "signal"]),
        (f"signal over {args.long:.0f} um", [n for n in common if wires[n]["class"] == "signal" and wires[n]["length"] > args.long]),
        ("clock", [n for n in common if wires[n]["class"] == "clock"]),
    ] + [(f"{net} ({pin})", [net]) for pin, net in path_nets]

    print(f"{args.level}: {len(common)} of {len(wires)} routed nets in every file"
          f"{' (absent: ' + ', '.join(absent) + ')' if absent else ''}; capacitance in fF and resistance in ohm "
          f"per um of routed length, ratio to {reference}\n")
    rows = [["nets", "count", "routed um", "parasitics", "fF/um", "ohm/um", "C ratio", "R ratio"]]
    for title, members in groups:
        if not members:
            sys.exit(f"no nets in group {title}")
        length = sum(wires[n]["length"] for n in members)
        base_c = sum(sources[0][1][n][0] for n in members)
        base_r = sum(sources[0][1][n][1] for n in members)
        for index, (name, nets) in enumerate(sources):
            cap = sum(nets[n][0] for n in members)
            res = sum(nets[n][1] for n in members)
            first = [title, len(members), f"{length:.0f}"] if index == 0 else ["", "", ""]
            rows.append(first + [name, f"{cap / length:.4f}", f"{res / length:.3f}", f"{cap / base_c:.3f}", f"{res / base_r:.3f}"])
    print(format_table(rows))

    # per layer, over the signal nets of 20 um or more (these values are written out) and over the long ones
    minimum = [n for n in common if wires[n]["class"] == "signal" and wires[n]["length"] >= 20]
    layers, fits = fit_layers(wires, minimum, sources, "the signal nets of 20 um or more")
    fit_layers(wires, [n for n in minimum if wires[n]["length"] > args.long], sources,
               f"the signal nets over {args.long:.0f} um", layers)

    if args.write_rc:
        write_rc(args, wires, common, dict(sources), fits[reference], layers, len(minimum))


def fit_layers(wires, fitted, sources, title, layers=None):
    """Capacitance and resistance per um of each layer and resistance per via cut, each net weighted by its
    routed length; prints both tables."""
    totals = {layer: sum(wires[n]["lengths"][layer] for n in fitted) for layer in METALS}
    all_length = sum(totals.values())
    if layers is None:
        layers = [layer for layer in METALS if totals[layer] > 0.005 * all_length]
    weights = numpy.sqrt([wires[n]["length"] for n in fitted])
    shares = numpy.array([[wires[n]["lengths"][layer] / wires[n]["length"] for layer in layers] for n in fitted])
    cuts = numpy.array([[sum(wires[n]["vias"][cut] for cut in CUTS[:4]) / wires[n]["length"]] for n in fitted])
    print(f"\nby layer, {title} ({len(fitted)}): fitted per um of each layer and per via cut (Via1 to Via4), "
          f"weighted by length; rms error per um in brackets\n")
    fits = {}
    for name, nets in sources:
        caps = numpy.array([nets[n][0] / wires[n]["length"] for n in fitted])
        ress = numpy.array([nets[n][1] / wires[n]["length"] for n in fitted])
        c_fit, *_ = numpy.linalg.lstsq(shares * weights[:, None], caps * weights, rcond=None)
        design = numpy.hstack([shares, cuts])
        r_fit, *_ = numpy.linalg.lstsq(design * weights[:, None], ress * weights, rcond=None)
        c_error = numpy.sqrt(numpy.average((shares @ c_fit - caps) ** 2, weights=weights ** 2))
        r_error = numpy.sqrt(numpy.average((design @ r_fit - ress) ** 2, weights=weights ** 2))
        fits[name] = (dict(zip(layers, c_fit)), dict(zip(layers + ["via"], r_fit)), c_error, r_error)
    rows = [["layer", "routed um", "share"] + [name for name, _ in sources]]
    for layer in layers:
        rows.append([layer, f"{totals[layer]:.0f}", f"{totals[layer] / all_length:.3f}"] + [f"{fits[name][0][layer]:.4f}" for name, _ in sources])
    rows.append(["rms", "", ""] + [f"({fits[name][2]:.4f})" for name, _ in sources])
    print("capacitance, fF/um")
    print(format_table(rows))
    rows = [["layer", "routed um", "share"] + [name for name, _ in sources]]
    for layer in layers:
        rows.append([layer, f"{totals[layer]:.0f}", f"{totals[layer] / all_length:.3f}"] + [f"{fits[name][1][layer]:.3f}" for name, _ in sources])
    via_count = int(round(sum(sum(wires[n]["vias"][cut] for cut in CUTS[:4]) for n in fitted)))
    rows.append(["via cut, ohm", f"{via_count} cuts", ""] + [f"{fits[name][1]['via']:.2f}" for name, _ in sources])
    rows.append(["rms", "", ""] + [f"({fits[name][3]:.3f})" for name, _ in sources])
    print("\nresistance, ohm/um")
    print(format_table(rows))
    return layers, fits


    if args.write_rc:
        write_rc(args, wires, common, dict(sources), fits[reference], layers, len(fitted))


def read_platform(path):
    """Layer values (fF and ohm per um) and via resistance (ohm) of a platform's set_layer_rc lines."""
    layers = {}
    vias = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match[1]] = (float(match[3]) * 1e3, float(match[2]) * 1e3)
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                vias[match[1]] = float(match[2]) * 1e3
    if not layers or not vias:
        sys.exit(f"{path}: no set_layer_rc lines")
    return layers, vias


def write_rc(args, wires, common, sources, fit, layers, fitted):
    """Layer values that give the reference's load on the global routes, wire values that give it on the
    placement estimate, both over the long signal nets."""
    platform, platform_vias = read_platform(args.platform_rc)
    reference = sources[args.spef[0].split("=")[0]]
    placed = sources[args.placement]
    routed = sources[args.global_routes]
    caps, ress, _, _ = fit
    long_nets = [n for n in common if wires[n]["class"] == "signal" and wires[n]["length"] > args.long]
    clock = [n for n in common if wires[n]["class"] == "clock"]
    length = sum(wires[n]["length"] for n in long_nets)
    load = sum(reference[n][0] for n in long_nets)
    resistance = sum(reference[n][1] for n in long_nets)

    # the global routes' excess length: their load against the platform's values on the routed lengths
    expected = sum(sum(platform[layer][0] * wires[n]["lengths"][layer] for layer in platform) for n in long_nets)
    excess = sum(routed[n][0] for n in long_nets) / expected

    # the placement estimate's length, by the platform's value for signal wires, and its vias at sign-off's value
    signal_cap, signal_res = platform[args.placement_layer]
    estimated = sum(placed[n][0] for n in long_nets) / signal_cap
    via_scale = args.via_ohms / platform_vias["Via1"]
    via_part = (sum(placed[n][1] for n in long_nets) - signal_res * estimated) * via_scale
    signal_c = load / estimated
    signal_r = (resistance - via_part) / estimated
    clock_length = sum(wires[n]["length"] for n in clock)
    clock_c = sum(reference[n][0] for n in clock) / clock_length
    clock_r = sum(reference[n][1] for n in clock) / clock_length

    with open(args.write_rc, "w") as handle:
        for line in args.rc_note[:1]:
            handle.write(f"# {line}\n")
        handle.write(
            f"# Layers and vias are sign-off's fit over {fitted} signal nets, the layers' capacitance divided by {excess:.3f}, by\n"
            f"# which the global routes of the {len(long_nets)} nets over {args.long:.0f} um load them more than their detailed routes. The wire\n"
            f"# values are sign-off's load of those nets over their placement estimate's length ({100 * (1 - estimated / length):.1f}% short).\n")
        for line in args.rc_note[1:]:
            handle.write(f"# {line}\n")
        for layer in layers:
            handle.write(f"set_layer_rc -layer {layer} -resistance {ress[layer] / 1e3:.4E} "
                         f"-capacitance {caps[layer] / excess / 1e3:.4E}\n")
        for cut in CUTS[:4]:
            handle.write(f"set_layer_rc -via {cut} -resistance {args.via_ohms / 1e3:.1E}\n")
        handle.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.4E} -capacitance {signal_c / 1e3:.4E}\n")
        handle.write(f"set_wire_rc -clock -resistance {clock_r / 1e3:.4E} -capacitance {clock_c / 1e3:.4E}\n")

        # the fast corner's capacitance by sign-off's ratio of fast to slow, where the session has that corner
        if args.fast:
            fast = sources[args.fast]
            signal = [n for n in common if wires[n]["class"] == "signal"]
            scale = sum(fast[n][0] for n in signal) / sum(reference[n][0] for n in signal)
            handle.write(f"\n# hold is repaired on these estimates too, so the fast corner gets sign-off's fast capacitance,\n"
                         f"# {scale:.3f} of the slow one, to avoid reading its wires slow\n")
            handle.write(f"if {{[sta::find_corner {args.fast_corner}] ne \"NULL\"}} {{\n")
            for layer in layers:
                handle.write(f"    set_layer_rc -corner {args.fast_corner} -layer {layer} -resistance {ress[layer] / 1e3:.4E} "
                             f"-capacitance {caps[layer] / excess * scale / 1e3:.4E}\n")
            handle.write(f"    set_wire_rc -corner {args.fast_corner} -signal -resistance {signal_r / 1e3:.4E} "
                         f"-capacitance {signal_c * scale / 1e3:.4E}\n")
            handle.write(f"    set_wire_rc -corner {args.fast_corner} -clock -resistance {clock_r / 1e3:.4E} "
                         f"-capacitance {clock_c * scale / 1e3:.4E}\n")
            handle.write("}\n")


if __name__ == "__main__":
    main()
