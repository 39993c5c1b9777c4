#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "recovery", "hold", "removal")


def read_slacks(path, ports):
    if not path.is_file():
        sys.exit(f"input_slack: {path} is missing")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"input_slack: unreadable slack line in {path}: {line[:120]}")
        check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        if check not in CHECKS or startpoint not in ports:
            continue
        key = (startpoint, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "TIMING"), required=True,
                        help="a sign-off run's timing folder (MODE/CORNER/sta.tsv) under a name for its column")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    arguments = parser.parse_args()

    names = [name for name, _ in arguments.run]
    print("\t".join(["port", "check", "corner"] + [f"{name}_ns" for name in names] + [f"endpoint_{names[-1]}"]))
    missing = []
    for corner in arguments.corner:
        runs = [read_slacks(Path(timing) / arguments.mode / corner / "sta.tsv", arguments.ports)
                for _, timing in arguments.run]
        for port in arguments.ports:
            rows = 0
            for check in CHECKS:
                found = [run.get((port, check)) for run in runs]
                if all(item is None for item in found):
                    continue
                rows += 1
                slacks = ["-" if item is None else f"{item[0]:+.3f}" for item in found]
                endpoint = next(item[1] for item in reversed(found) if item is not None)
                print("\t".join([port, check, corner] + slacks + [endpoint]))
                if None in found:
                    missing.append(f"{port} {check} {corner}")
            if rows == 0:
                missing.append(f"{port} {corner}")

    # a port with no timed path, or a check timed in one run and not in another, is a fault of the constraints
    if missing:
        sys.exit("input_slack: not timed in every run: " + ", ".join(missing))


if __name__ == "__main__":
    main()
