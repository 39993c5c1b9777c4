#!/usr/bin/env python3
import argparse
import re
import sys


def liberty_pin(path, cell, pin):
    # the pin's own capacitance and the largest load of its timing tables, in the library's unit
    text = open(path).read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise SystemExit("FAIL %s has no cell %s" % (path, cell))
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    match = re.search(r"\n\s*pin \(%s\) \{" % re.escape(pin), body)
    if not match:
        raise SystemExit("FAIL %s: cell %s has no pin %s" % (path, cell, pin))
    depth, index = 0, match.end() - 1
    for index in range(match.end() - 1, len(body)):
        depth += {"{": 1, "}": -1}.get(body[index], 0)
        if depth == 0:
            break
    group = body[match.end():index]
    own = [float(value) for value in re.findall(r"\b(?:rise_|fall_)?capacitance : ([0-9.eE+-]+);", group)]
    loads = [float(value) for row in re.findall(r"index_2 \(\"([^\"]+)\"\)", group) for value in row.split(",")]
    unit = re.search(r"capacitive_load_unit \(([0-9.]+),\s*(\w+)\)", text)
    if not own or not loads or not unit:
        raise SystemExit("FAIL %s: no capacitance, load index or load unit for %s/%s" % (path, cell, pin))
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    return max(own) * scale, max(loads) * scale


def timed_load(report, instance_pin):
    # the load that the timer gave the pin, in fF, from a max_capacitance report
    for line in open(report):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == instance_pin:
            return float(fields[2]) / 1000.0
    raise SystemExit("FAIL %s holds no line for %s" % (report, instance_pin))


parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True, help="INSTANCE/PIN of the pad's outside pin")
parser.add_argument("--cell", required=True)
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "REPORT"))
parser.add_argument("--extra-pf", type=float, default=0.0, help="added to the timed load, for the bad input")
args = parser.parse_args()

failed = 0
for name, liberty, report in args.corner:
    own, largest = liberty_pin(liberty, args.cell, args.pin.split("/")[-1])
    timed = timed_load(report, args.pin) + args.extra_pf
    outside = timed - own
    verdict = "pass" if outside <= largest + 1e-6 else "FAIL"
    failed += verdict == "FAIL"
    print("%s %s %s: timed load %.4f pF less the pad's own %.4f pF is %.4f pF outside, tables up to %.4f pF"
          % (verdict, name, args.pin, timed, own, outside, largest))
print("PAD LOAD %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
