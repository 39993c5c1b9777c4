#!/usr/bin/env python3
"""Lead of an SRAM clock pin over the mean of its read-data registers, from the flat clock report's pin tables."""
import argparse
import glob
import os
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the flat clock report, holding CORNER.MODE.pins.tsv")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--sram", required=True, help="clock pin of the SRAM inside a block, such as u_arbiter.u_sram.u_macro/A_CLK")
    parser.add_argument("--registers", required=True, help="prefix of the registers' clock pins inside a block")
    parser.add_argument("--limit", type=float, required=True, help="largest lead in ns")
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.work, "*.pins.tsv")))
    if not tables:
        sys.exit(f"FAIL no pin tables in {args.work}")

    failed = 0
    print("corner\tmode\tblock\tregisters\tregister_mean_ns\tsram_ns\tlead_ns")
    for table in tables:
        corner, mode = os.path.basename(table).split(".")[:2]
        blocks = {}
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit(f"FAIL {table}: unparsed line {line.strip()!r}")
                derate, clock, _, pin, late, _ = fields
                if derate != "nominal" or clock != args.clock or "/" not in pin:
                    continue
                block, inner = pin.split("/", 1)
                entry = blocks.setdefault(block, {"registers": [], "sram": None})
                if inner == args.sram:
                    entry["sram"] = float(late)
                elif inner.startswith(args.registers):
                    entry["registers"].append(float(late))
        found = {block: entry for block, entry in blocks.items() if entry["sram"] is not None or entry["registers"]}
        if not found:
            print(f"FAIL {corner} {mode}: no block holds {args.sram}")
            failed += 1
        for block, entry in sorted(found.items()):
            if entry["sram"] is None or not entry["registers"]:
                print(f"FAIL {corner} {mode} {block}: the SRAM pin or its registers are missing")
                failed += 1
                continue
            mean = statistics.fmean(entry["registers"])
            lead = mean - entry["sram"]
            print(f"{corner}\t{mode}\t{block}\t{len(entry['registers'])}\t{mean:.3f}\t{entry['sram']:.3f}\t{lead:+.3f}")
            if lead > args.limit:
                print(f"FAIL {corner} {mode} {block}: the SRAM leads its registers by {lead:.3f} ns, over {args.limit} ns")
                failed += 1
    if failed:
        print("SRAM LEAD FAIL")
        sys.exit(1)
    print("SRAM LEAD PASS")


if __name__ == "__main__":
    main()
