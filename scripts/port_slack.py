#!/usr/bin/env python3
import argparse
import fnmatch
import math
import sys
from pathlib import Path

# interfaces by mode: name, port patterns, and whether the port starts (input) or ends (output) the path
INTERFACES = {
    "func": [
        ("stream inputs", ["in_data*", "in_valid", "in_start", "in_end", "out_ready"], "input"),
        ("stream outputs", ["out_data*", "out_valid", "out_start", "out_end", "in_ready"], "output"),
        ("SPI inputs", ["spi_mosi", "spi_cs_n"], "input"),
        ("SPI output", ["spi_miso"], "output"),
    ],
    "shift": [
        ("scan inputs", ["scan_in*", "scan_en"], "input"),
        ("scan outputs", ["scan_out*"], "output"),
    ],
}

CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def port_of(pin):
    return None if "/" in pin else pin


def matches(name, patterns):
    return name is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_slacks(path):
    if not path.is_file():
        sys.exit(f"port_slack: {path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_slack: unreadable slack line in {path}: {line[:120]}")
        rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_slack: no slack lines in {path}")
    return rows


def worst(rows, kind, patterns, direction):
    slacks = []
    for row_kind, check, slack, endpoint, startpoint in rows:
        if row_kind != kind or check not in CHECKS[kind]:
            continue
        pin = startpoint if direction == "input" else endpoint
        if matches(port_of(pin), patterns):
            slacks.append(slack)
    return min(slacks) if slacks else math.nan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    arguments = parser.parse_args()

    print("mode\tinterface\tsetup_slack_slow_ns\thold_slack_fast_ns")
    missing = []
    for mode, interfaces in INTERFACES.items():
        slow = read_slacks(arguments.timing / mode / arguments.slow / "sta.tsv")
        fast = read_slacks(arguments.timing / mode / arguments.fast / "sta.tsv")
        for name, patterns, direction in interfaces:
            setup = worst(slow, "max", patterns, direction)
            hold = worst(fast, "min", patterns, direction)
            print(f"{mode}\t{name}\t{setup:.3f}\t{hold:.3f}")
            if math.isnan(setup) or math.isnan(hold):
                missing.append(f"{mode} {name}")

    # an interface with no timed path is a fault of the constraints or of this report, never a pass
    if missing:
        sys.exit("port_slack: no timed path for " + ", ".join(missing))


if __name__ == "__main__":
    main()
