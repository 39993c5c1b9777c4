#!/usr/bin/env python3
"""Parts of one read path as each timer and library reports it, one row a report, against the first row."""
import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d+)"


def parts(path, clock_pin):
    with open(path) as handle:
        text = handle.read()
    endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
    edges = re.findall(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock \S+ \(rise edge\)", text, re.M)
    sram = re.search(rf"{NUMBER} [\^v] \S+/{re.escape(clock_pin)} \(", text)
    arrival = re.search(rf"^\s+{NUMBER}\s+data arrival time", text, re.M)
    pessimism = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock reconvergence pessimism", text, re.M)
    setup = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+library setup time", text, re.M)
    slack = re.search(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)", text, re.M)
    found = {"endpoint": endpoint, "capture edge": len(edges) == 2, "SRAM clock pin": sram, "data arrival": arrival,
             "pessimism removal": pessimism, "setup time": setup, "slack": slack}
    missing = [name for name, match in found.items() if not match]
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(missing)} in the report")
    register = endpoint.group(1)
    capture = re.search(rf"{NUMBER} [\^v] {re.escape(register)}/CLK \(", text)
    if not capture:
        sys.exit(f"FAIL {path}: no clock pin of {register} in the report")
    edge = float(edges[1][1])
    return {"endpoint": register, "sram_clock": float(sram.group(1)), "data_arrival": float(arrival.group(1)),
            "register_clock": float(capture.group(1)) - edge, "pessimism": float(pessimism.group(1)),
            "setup": -float(setup.group(1)), "slack": float(slack.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT")
    parser.add_argument("--clock-pin", default="A_CLK")
    args = parser.parse_args()

    keys = ("sram_clock", "data_arrival", "register_clock", "pessimism", "setup", "slack")
    print("\t".join(("timing", "endpoint") + tuple(f"{key}_ns" for key in keys) + ("slack_gap_ns",)))
    first = None
    for entry in args.reports:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"FAIL {entry}: not LABEL=REPORT")
        row = parts(path, args.clock_pin)
        first = first or row
        print("\t".join([label, row["endpoint"]] + [f"{row[key]:.4f}" for key in keys] +
                        [f"{row['slack'] - first['slack']:+.4f}"]))


if __name__ == "__main__":
    main()
