#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_report import domain_figures  # noqa: E402

SESSION = """\
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
foreach block_netlist {{{block_netlists}}} {{
    read_verilog $block_netlist
}}
link_design {top}
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}
foreach {{master block_spef}} {{{blocks}}} {{
    foreach cell [get_cells *] {{
        if {{[get_property $cell ref_name] eq $master}} {{
            read_spef -path [get_full_name $cell] $block_spef
        }}
    }}
}}

# arrival of the active edge, counted from the source edge that launches it
proc arrival {{pin edge period}} {{
    set value [get_property $pin arrival_${{edge}}_rise]
    if {{$value >= $period / 2}} {{
        set value [expr {{$value - $period / 2}}]
    }}
    return $value
}}

# worst slack, total negative slack and failing endpoints of each path group
set out [open {slacks} w]
foreach group [sta::path_group_names] {{
    foreach delay {{max min}} {{
        with_output_to_variable text {{
            report_checks -path_delay $delay -path_group [list $group] -group_path_count 100000 \\
                -endpoint_path_count 1 -format end -digits 3
        }}
        set worst ""
        set total 0.0
        set count 0
        foreach line [split $text "\\n"] {{
            if {{[regexp {{\\s(-?[0-9.]+) \\((MET|VIOLATED)\\)}} $line -> slack state]}} {{
                if {{$worst eq "" || $slack < $worst}} {{
                    set worst $slack
                }}
                if {{$state eq "VIOLATED"}} {{
                    set total [expr {{$total + $slack}}]
                    incr count
                }}
            }}
        }}
        if {{$worst ne ""}} {{
            puts $out "$group\\t$delay\\t$worst\\t[format %.3f $total]\\t$count"
        }}
    }}
}}
close $out
report_checks -path_delay max -group_path_count 1 -digits 3 > {paths}
report_checks -path_delay min -group_path_count 1 -digits 3 >> {paths}

set out [open {pins} w]
foreach derate {{derated nominal}} {{
    if {{$derate eq "nominal"}} {{
        unset_timing_derate
    }}
    foreach clock [all_clocks] {{
        set name [get_name $clock]
        set period [get_property $clock period]
        foreach pin [all_registers -clock $name -clock_pins] {{
            if {{$name ni [lmap pin_clock [get_property $pin clocks] {{get_name $pin_clock}}]}} {{
                continue
            }}
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {{[string match {{{macro}}} $ref] ? "sram" : "register"}}]
            puts $out "$derate\\t$name\\t$kind\\t[get_full_name $pin]\\t[arrival $pin max $period]\\t[arrival $pin min $period]"
        }}
    }}
}}
close $out

# clock pins of the blocks
set out [open {block_pins} w]
foreach {{master block_spef}} {{{blocks}}} {{
    foreach cell [get_cells *] {{
        if {{[get_property $cell ref_name] ne $master}} {{
            continue
        }}
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {{
            foreach clock [get_property $pin clocks] {{
                set period [get_property $clock period]
                puts $out "[get_name $clock]\t[get_full_name $pin]\t[arrival $pin max $period]\t[arrival $pin min $period]"
            }}
        }}
    }}
}}
close $out

# the endpoint and capturing clock of each hold buffer's shortest path
set out [open {hold} w]
foreach cell [get_cells -hierarchical *] {{
    if {{![regexp {{^{hold_pattern}}} [get_name $cell]]}} {{
        continue
    }}
    set pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    set path [lindex [find_timing_paths -through $pin -path_delay min -unique_paths_to_endpoint] 0]
    set endpoint -
    set clock -
    if {{$path ne ""}} {{
        set endpoint [get_full_name [get_property $path endpoint]]
        set capture [get_property $path endpoint_clock]
        if {{$capture ne ""}} {{
            set clock [get_name $capture]
        }}
    }}
    puts $out "[get_full_name $cell]\\t$endpoint\\t$clock"
}}
close $out
"""


def run_session(args, corner, libs, mode, sdc):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, f"{corner}.{mode}")
    blocks = " ".join(f"{master} {os.path.abspath(spef.format(corner=corner))}" for master, _, spef in args.block)
    with open(stem + ".tcl", "w") as handle:
        handle.write(SESSION.format(
            libs=" ".join(os.path.abspath(lib) for lib in libs), netlist=os.path.abspath(args.netlist),
            block_netlists=" ".join(os.path.abspath(netlist) for _, netlist, _ in args.block),
            top=args.top, sdc=os.path.abspath(sdc), spef=os.path.abspath(args.spef.format(corner=corner)),
            blocks=blocks, macro=args.macro, pins=stem + ".pins.tsv", slacks=stem + ".slacks.tsv",
            paths=stem + ".paths.rpt", block_pins=stem + ".block_pins.tsv", hold=stem + ".hold.tsv",
            hold_pattern=args.hold_pattern))
    with open(stem + ".log", "w") as handle:
        result = subprocess.run(args.timer.split() + [stem + ".tcl"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(stem + ".hold.tsv"):
        sys.exit(f"the timing session for {corner}, {mode} failed, see {stem}.log")

    pins = []
    with open(stem + ".pins.tsv") as handle:
        for line in handle:
            derate, clock, kind, pin, late, early = line.rstrip("\n").split("\t")
            pins.append((derate, clock, kind, pin, float(late), float(early)))
    block_pins = []
    with open(stem + ".block_pins.tsv") as handle:
        for line in handle:
            clock, pin, late, early = line.rstrip("\n").split("\t")
            block_pins.append((clock, pin, float(late), float(early)))
    slacks = []
    with open(stem + ".slacks.tsv") as handle:
        for line in handle:
            group, delay, worst, total, count = line.rstrip("\n").split("\t")
            slacks.append((group, delay, float(worst), float(total), int(count)))
    hold = []
    with open(stem + ".hold.tsv") as handle:
        for line in handle:
            hold.append(tuple(line.rstrip("\n").split("\t")))
    return pins, block_pins, slacks, hold


def cell_areas(cells_file, hold_pattern):
    areas = {}
    hold = 0.0
    total = 0.0
    count = 0
    with open(cells_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row["kind"].startswith("core") or row["kind"] == "core_spacer":
                continue
            area = float(row["area_um2"])
            total += area
            if re.match(hold_pattern, row["instance"]):
                areas[row["instance"]] = area
                hold += area
                count += 1
    return count, hold, total, areas


def hold_domains(sessions):
    """Domain of each hold buffer: the capturing clock of its path in the functional mode, else the shift clock
    where it lies only on a path that shift mode times, such as a scan path."""
    domains = {}
    for index, (mode, rows) in enumerate(sessions):
        for name, _, clock in rows:
            if domains.get(name, "untimed") != "untimed":
                continue
            if clock == "-":
                domains[name] = "untimed"
            else:
                domains[name] = clock if index == 0 else mode
    return domains


def main():
    parser = argparse.ArgumentParser(
        description="clock insertion and skew per domain from each clock port to every register and SRAM clock pin, "
                    "through hardened blocks, and setup and hold slack of the flat design, by mode and corner")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the top; {corner} stands for the corner's name")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "NETLIST", "SPEF"),
                        help="a hardened block's master, netlist and parasitics; repeat for each block")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its constraints, the functional mode first")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"))
    parser.add_argument("--cells", help="cell list of the top's final database")
    parser.add_argument("--block-cells", help="cell list of the block's final database")
    parser.add_argument("--macro", default="RM_IHPSG13_*", help="reference names of the SRAMs")
    parser.add_argument("--hold-pattern", default=r"hold\d", help="names of the cells added by hold repair")
    parser.add_argument("--timer", default="openroad -no_splash -exit")
    parser.add_argument("--work", default="flat_clock_report")
    parser.add_argument("--figures", help="every figure again, one a line, for the hand-off reports")
    parser.add_argument("--insertion-limit", type=float)
    parser.add_argument("--skew-limit", type=float)
    parser.add_argument("--hold-limit", type=float, help="largest hold-buffer share of cell area, in percent")
    parser.add_argument("--sram-pins", action="store_true",
                        help="list each SRAM clock pin's arrival and its offset from its domain's register mean")
    args = parser.parse_args()

    failures = []
    clock_rows = []
    level_rows = []
    sram_rows = []
    slack_rows = []
    hold_sessions = []
    for corner, *libs in args.corner:
        domains = {}
        for index, (mode, sdc) in enumerate(args.mode):
            pins, block_pins, slacks, hold = run_session(args, corner, libs, mode, sdc)
            if corner == args.corner[0][0]:
                hold_sessions.append((mode, hold))
            # a domain is named by the functional clock of its pins, so that shift mode, where every tree
            # carries the core clock, is judged tree by tree too
            if index == 0:
                domains = {pin: clock for _, clock, _, pin, _, _ in pins}
            else:
                # the whole shift clock, over every tree, which the core_clk pad feeds in shift mode
                if pins:
                    every = [(derate, "all_trees", kind, pin, late, early)
                             for derate, _, kind, pin, late, early in pins]
                    figures = domain_figures(every, "all_trees")
                    clock_rows.append((corner, mode, "all_trees", figures))
                    for key, limit in (("insertion_max", args.insertion_limit), ("skew", args.skew_limit)):
                        if limit is not None and figures[key] > limit:
                            failures.append(f"{corner} {mode} all trees: {key} {figures[key]:.3f} ns over {limit} ns")
                pins = [(derate, domains.get(pin, clock), kind, pin, late, early)
                        for derate, clock, kind, pin, late, early in pins]
            for clock in sorted({row[1] for row in pins}):
                figures = domain_figures(pins, clock)
                clock_rows.append((corner, mode, clock, figures))
                for key, limit in (("insertion_max", args.insertion_limit), ("skew", args.skew_limit)):
                    if limit is not None and figures[key] > limit:
                        failures.append(f"{corner} {mode} {clock}: {key} {figures[key]:.3f} ns over {limit} ns")
                for derate, pin_clock, kind, pin, late, _ in pins:
                    if derate == "nominal" and kind == "sram" and pin_clock == clock:
                        sram_rows.append((corner, mode, clock, pin, late, figures["insertion_mean"]))
            for clock, pin, late, _ in block_pins:
                level_rows.append((corner, mode, clock, pin, 1, late, late, late))
            levels = {}
            for derate, clock, _, pin, late, _ in pins:
                if derate == "nominal":
                    level = pin.split("/")[0] if pin.count("/") > 1 else "top"
                    levels.setdefault((clock, level), []).append(late)
            for (clock, level), arrivals in sorted(levels.items()):
                level_rows.append((corner, mode, clock, f"{level} sinks", len(arrivals), min(arrivals),
                                   sum(arrivals) / len(arrivals), max(arrivals)))
            for group, delay, worst, total, count in slacks:
                slack_rows.append((corner, mode, group, delay, worst, total, count))
                if count:
                    check = "setup" if delay == "max" else "hold"
                    failures.append(f"{corner} {mode} {group}: {check} {worst:.3f} ns, {count} endpoints")

    figure_rows = []
    print("Insertion counts from each clock port through its pad, without derates, to the active edge at every "
          "register and SRAM clock pin of both levels. The derated spread is late less early arrival over the same "
          "pins. In shift mode each domain is the set of pins of that functional clock, and all_trees is the whole "
          "shift clock.")
    print()
    header = ("corner", "mode", "domain", "registers", "srams", "insertion_min_ns", "insertion_mean_ns",
              "insertion_max_ns", "skew_ns", "sram_offset_ns", "derated_spread_ns")
    print("\t".join(header))
    for corner, mode, clock, figures in clock_rows:
        print("\t".join([corner, mode, clock, str(figures["registers"]), str(figures["srams"])] +
                        [f"{figures[key]:.3f}" for key in ("insertion_min", "insertion_mean", "insertion_max",
                                                           "skew", "sram_offset", "derated_spread")]))
        for key in ("registers", "srams", "insertion_min", "insertion_max", "skew"):
            figure_rows.append(("clock", corner, mode, clock, "flat", key, figures[key]))

    print()
    print("Arrival by level: at each block's clock pin, and at the sinks of the top and of each block.")
    print()
    print("\t".join(("corner", "mode", "domain", "where", "pins", "min_ns", "mean_ns", "max_ns")))
    for corner, mode, clock, where, count, low, mean, high in level_rows:
        print("\t".join((corner, mode, clock, where, str(count), f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}")))

    if args.sram_pins:
        print()
        print("SRAM clock pins: arrival without derates, and offset from the mean arrival of the registers of the "
              "same domain.")
        print()
        print("\t".join(("corner", "mode", "domain", "pin", "arrival_ns", "register_mean_ns", "offset_ns")))
        for corner, mode, clock, pin, arrival, mean in sram_rows:
            print("\t".join((corner, mode, clock, pin, f"{arrival:.3f}", f"{mean:.3f}", f"{arrival - mean:+.3f}")))
            figure_rows.append(("sram", corner, mode, clock, pin, "arrival", arrival))
            figure_rows.append(("sram", corner, mode, clock, pin, "offset", arrival - mean))

    print()
    print("Flat slack with extracted wires of both levels and the constraints' derates.")
    print()
    print("\t".join(("corner", "mode", "group", "check", "worst_ns", "tns_ns", "failing")))
    for corner, mode, group, delay, worst, total, count in slack_rows:
        check = "setup" if delay == "max" else "hold"
        print("\t".join((corner, mode, group, check, f"{worst:.3f}", f"{total:.3f}", str(count))))
        figure_rows.append(("slack", corner, mode, group, "flat", f"{check}_worst", worst))
        figure_rows.append(("slack", corner, mode, group, "flat", f"{check}_failing", count))

    if args.cells:
        count, hold, total, top_areas = cell_areas(args.cells, args.hold_pattern)
        top_count, top_hold, top_total = count, hold, total
        print()
        print(f"top_hold_buffers {count}")
        print(f"top_hold_share_pct {100.0 * hold / total:.2f}")
        block_areas = {}
        copies = 0
        if args.block_cells:
            masters = {master for master, _, _ in args.block}
            with open(args.netlist) as handle:
                copies = sum(1 for line in handle if line.split()[:1] and line.split()[0] in masters)
            block_count, block_hold, block_total, block_areas = cell_areas(args.block_cells, args.hold_pattern)
            count += copies * block_count
            hold += copies * block_hold
            total += copies * block_total
            print(f"block_copies {copies}")
            print(f"block_hold_share_pct {100.0 * block_hold / block_total:.2f}")
            figure_rows.append(("hold", "-", "-", "all", "block", "count", block_count))
            figure_rows.append(("hold", "-", "-", "all", "block", "area_um2", block_hold))
            figure_rows.append(("hold", "-", "-", "all", "block", "cell_area_um2", block_total))
            figure_rows.append(("hold", "-", "-", "all", "block", "share_pct", 100.0 * block_hold / block_total))
            figure_rows.append(("hold", "-", "-", "all", "block", "copies", copies))
        share = 100.0 * hold / total
        print(f"flat_hold_buffers {count}")
        print(f"flat_hold_buffer_area_um2 {hold:.1f}")
        print(f"flat_standard_cell_area_um2 {total:.1f}")
        print(f"flat_hold_share_pct {share:.2f}")
        if args.hold_limit is not None and share > args.hold_limit:
            failures.append(f"hold buffers {share:.2f}% of cell area, over {args.hold_limit}%")
        for level, level_count, level_hold, level_total in (("top", top_count, top_hold, top_total),
                                                            ("flat", count, hold, total)):
            figure_rows.append(("hold", "-", "-", "all", level, "count", level_count))
            figure_rows.append(("hold", "-", "-", "all", level, "area_um2", level_hold))
            figure_rows.append(("hold", "-", "-", "all", level, "cell_area_um2", level_total))
            figure_rows.append(("hold", "-", "-", "all", level, "share_pct", 100.0 * level_hold / level_total))

        # each hold buffer by the domain whose hold check it serves; a lane's buffers count once for each copy
        by_domain = {}
        unknown = []
        for name, domain in hold_domains(hold_sessions).items():
            level, leaf = ("top", name) if "/" not in name else ("block", name.rsplit("/", 1)[1])
            area = (top_areas if level == "top" else block_areas).get(leaf)
            if area is None:
                unknown.append(name)
                continue
            entry = by_domain.setdefault((domain, level), [0, 0.0])
            entry[0] += 1
            entry[1] += area
        print()
        print("Hold buffers by the domain of the hold check that they serve, in the functional mode, or in the "
              "shift mode where only that mode times their path. The share is of the flat standard-cell area.")
        print()
        print("\t".join(("domain", "level", "hold_buffers", "area_um2", "share_pct")))
        for (domain, level), (number, area) in sorted(by_domain.items()):
            print("\t".join((domain, level, str(number), f"{area:.1f}", f"{100.0 * area / total:.3f}")))
            figure_rows.append(("hold", "-", "-", domain, level, "count", number))
            figure_rows.append(("hold", "-", "-", domain, level, "area_um2", area))
            figure_rows.append(("hold", "-", "-", domain, level, "share_pct", 100.0 * area / total))
        traced = sum(number for number, _ in by_domain.values())
        print(f"hold_buffers_traced {traced}")
        figure_rows.append(("hold", "-", "-", "all", "traced", "count", traced))
        if unknown:
            failures.append(f"{len(unknown)} hold buffers not in the cell lists, such as {unknown[0]}")

    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write("section\tcorner\tmode\tdomain\tlevel\tfigure\tvalue\n")
            for row in figure_rows:
                value = row[-1]
                value = f"{value:.6f}" if isinstance(value, float) else str(value)
                handle.write("\t".join(str(field) for field in row[:-1]) + f"\t{value}\n")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat clock report " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
