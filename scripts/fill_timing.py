#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

EXTRACTION = """\
foreach lef {{{lefs}}} {{
    read_lef $lef
}}
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_def {def_file}
set block [ord::get_db_block]
set fills [$block getFills]
puts "fill_shapes [llength $fills]"

# fill as special wiring of the ground net, which the extraction takes as grounded metal
if {{{grounded}}} {{
    set ground [$block findNet {ground}]
    if {{$ground eq "NULL"}} {{
        error "no net {ground}"
    }}
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {{
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }}
    puts "grounded_shapes [llength [$wire getWires]]"
}}
foreach fill $fills {{
    odb::dbFill_destroy $fill
}}

source {rc_setup}
extract_parasitics -ext_model_file {rc_rules}
write_spef {spef}
"""

TIMING = """\
foreach lef {{{lefs}}} {{
    read_lef $lef
}}
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}

set out [open {endpoints} w]
foreach delay {{max min}} {{
    puts $out "worst\\t$delay\\t[sta::worst_slack -$delay]"
    with_output_to_variable text {{
        report_checks -path_delay $delay -group_path_count {count} -endpoint_path_count 1 -format end -digits 3
    }}
    foreach line [split $text "\\n"] {{
        if {{[regexp {{^(\\S+).*\\s(-?[0-9.]+) \\((MET|VIOLATED)\\)}} $line -> endpoint slack]}} {{
            puts $out "endpoint\\t$delay\\t$endpoint\\t$slack"
        }}
    }}
}}
close $out
"""


def run(args, stem, script):
    with open(stem + ".tcl", "w") as handle:
        handle.write(script)
    with open(stem + ".log", "w") as handle:
        result = subprocess.run(args.timer.split() + [stem + ".tcl"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return f"{os.path.basename(stem)} stopped with exit code {result.returncode}, see {stem}.log"
    return None


def def_fill_count(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("FILLS "):
                return int(line.split()[1])
    return 0


def drop_nets(spef, master):
    # nets to the named macro's pins, each with its whole block, as the flow's own parasitics leave them out
    with open(spef) as handle:
        text = handle.read()
    blocks = text.split("\n*D_NET ")
    kept = [blocks[0]] + [block for block in blocks[1:] if f"*D {master}\n" not in block]
    with open(spef, "w") as handle:
        handle.write("\n*D_NET ".join(kept))
    return len(blocks) - len(kept)


def read_endpoints(path):
    worst = {}
    endpoints = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "endpoint":
                endpoints[fields[1]][fields[2]] = float(fields[3])
            else:
                raise ValueError(f"{path}: unread line {line!r}")
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack")
    return worst, endpoints


def main():
    parser = argparse.ArgumentParser(
        description="the worst setup and hold paths of a routed level re-timed with its metal fill as grounded "
                    "metal in the parasitics, against the same layout extracted without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, with its fill")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="the setup corner first, then the hold corner")
    parser.add_argument("--rc", nargs=2, required=True, metavar=("SETUP", "RULES"),
                        help="the layer RC script and the extraction rules of the flow")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--drop-master", help="leave out the nets to this macro's pins, as the flow does")
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints compared in each mode")
    parser.add_argument("--floor", type=float, default=0.0, help="least slack with the fill grounded, in ns")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl session script")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    shapes = def_fill_count(args.def_file)
    if shapes == 0:
        print(f"FAIL {args.def_file} carries no fill, so there is nothing to re-time")
        print("fill timing failed")
        sys.exit(1)

    failures = []
    lefs = " ".join(os.path.abspath(lef) for lef in args.lef)
    (setup_corner, *setup_libs), (hold_corner, *hold_libs) = args.corner
    variants = ("bare", "grounded")

    # parasitics without the fill, as sign-off extracts them, and with the fill grounded
    jobs = []
    for variant in variants:
        stem = os.path.join(work, f"extract.{variant}")
        jobs.append((stem, EXTRACTION.format(
            lefs=lefs, libs=" ".join(os.path.abspath(lib) for lib in setup_libs),
            def_file=os.path.abspath(args.def_file), grounded=int(variant == "grounded"), ground=args.ground,
            rc_setup=os.path.abspath(args.rc[0]), rc_rules=os.path.abspath(args.rc[1]), spef=stem + ".spef")))
    with ThreadPoolExecutor(args.jobs) as pool:
        failures += [error for error in pool.map(lambda job: run(args, *job), jobs) if error]
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("fill timing failed")
        sys.exit(1)
    with open(os.path.join(work, "extract.grounded.log")) as handle:
        grounded = re.search(r"^grounded_shapes (\d+)", handle.read(), re.MULTILINE)
    if not grounded or int(grounded.group(1)) != shapes:
        print(f"FAIL the DEF has {shapes} fill shapes, and {grounded.group(1) if grounded else 'none'} were grounded")
        print("fill timing failed")
        sys.exit(1)
    print(f"{shapes} fill shapes grounded on {args.ground}")
    if args.drop_master:
        for variant in variants:
            dropped = drop_nets(os.path.join(work, f"extract.{variant}.spef"), args.drop_master)
            print(f"{variant}: {dropped} nets to {args.drop_master} left out")

    # each mode at the setup corner for setup and at the hold corner for hold
    jobs = []
    sessions = []
    for mode, sdc in args.mode:
        for corner, libs in ((setup_corner, setup_libs), (hold_corner, hold_libs)):
            for variant in variants:
                stem = os.path.join(work, f"{mode}.{corner}.{variant}")
                sessions.append((mode, corner, variant, stem))
                jobs.append((stem, TIMING.format(
                    lefs=lefs, libs=" ".join(os.path.abspath(lib) for lib in libs),
                    def_file=os.path.abspath(args.def_file), sdc=os.path.abspath(sdc),
                    spef=os.path.join(work, f"extract.{variant}.spef"), endpoints=stem + ".endpoints.tsv",
                    count=max(200, args.paths))))
    with ThreadPoolExecutor(args.jobs) as pool:
        failures += [error for error in pool.map(lambda job: run(args, *job), jobs) if error]
    results = {}
    for mode, corner, variant, stem in sessions:
        try:
            results[(mode, corner, variant)] = read_endpoints(stem + ".endpoints.tsv")
        except (OSError, ValueError) as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("fill timing failed")
        sys.exit(1)

    print()
    print("Worst slack without fill and with the fill grounded, and the largest loss over the worst endpoints "
          "without fill. Grounded fill counts more coupling than the floating fill that is built, so the losses "
          "are an upper bound.")
    print()
    print("\t".join(("mode", "corner", "check", "bare_ns", "grounded_ns", "change_ns", "endpoints", "largest_loss_ns",
                     "at")))
    details = []
    for mode, _ in args.mode:
        for corner, delay, check in ((setup_corner, "max", "setup"), (hold_corner, "min", "hold")):
            bare_worst, bare = results[(mode, corner, "bare")]
            grounded_worst, grounded = results[(mode, corner, "grounded")]
            worst_endpoints = sorted(bare[delay], key=bare[delay].get)[:args.paths]
            missing = [endpoint for endpoint in worst_endpoints if endpoint not in grounded[delay]]
            if not worst_endpoints or missing:
                failures.append(f"{mode} {corner} {check}: endpoints not timed again: {' '.join(missing) or 'none'}")
                continue
            losses = [(grounded[delay][endpoint] - bare[delay][endpoint], endpoint) for endpoint in worst_endpoints]
            loss, at = min(losses)
            change = grounded_worst[delay] - bare_worst[delay]
            print("\t".join((mode, corner, check, f"{bare_worst[delay]:.3f}", f"{grounded_worst[delay]:.3f}",
                             f"{change:+.3f}", str(len(worst_endpoints)), f"{loss:+.3f}", at)))
            for endpoint in worst_endpoints:
                details.append((mode, corner, check, endpoint, bare[delay][endpoint], grounded[delay][endpoint]))
            if grounded_worst[delay] < args.floor:
                failures.append(f"{mode} {corner} {check}: {grounded_worst[delay]:.3f} ns with the fill grounded, "
                                f"under {args.floor:.3f} ns")

    print()
    print("\t".join(("mode", "corner", "check", "endpoint", "bare_ns", "grounded_ns")))
    for mode, corner, check, endpoint, before, after in details:
        print("\t".join((mode, corner, check, endpoint, f"{before:.3f}", f"{after:.3f}")))

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("fill timing " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
