#!/usr/bin/env python3
"""Header latency of lane simulations, summed up per set of runs."""

import argparse
import pathlib
import re
import sys

PATTERNS = {
    "case": re.compile(r"^CASE (\S+) (\d+) beats, ([0-9.]+) beats per cycle, burst (\d+)"),
    "headers": re.compile(r"^HEADERS (\S+) (\d+) headers, worst (\d+) cycles \(last code at cycle (\d+)\), "
                          r"(\d+) over 10, (\d+) counts differ$"),
    "owed": re.compile(r"^OWED (\S+) at most (\d+) rows owed at a last code, (\d+) last codes with more than 4$"),
    "end": re.compile(r"^END (\S+) (\d+) cycles (\d+) of (\d+) beats$"),
    "exit": re.compile(r"^exit (\d+)$"),
    "miss": re.compile(r"^MISS (\S+) header of the last code at cycle (\d+) written at cycle (\d+), (\d+) counted "
                       r"cycles(.*)$"),
    "drain": re.compile(r"^DRAIN (\S+) (\d+) headers written while the output FIFO drained, worst (\d+) cycles, "
                        r"(\d+) cycles not counted$"),
    "worst": re.compile(r"^WORST (\S+) (\d+) cycles, (.+), lost cycles: read latency (\d+), ring write (\d+), "
                        r"full read buffer (\d+), input word (\d+), prefetch read (\d+)$"),
    "state": re.compile(r"^STATE (\S+) (\w+) (\d+) needed (\d+): (.+)$"),
    "firing": re.compile(r".*macroblock header written to the output fifo later than 10 cycles after its last code"),
    "error": re.compile(r"(?i).*error"),
}

# lines that carry no verdict: trace rows, warnings, and the indented lines under a message
IGNORED = re.compile(r"^(TRACE |OWE |HOLD |DIFFER |\S+:\d+: warning: |\s)")

CAUSES = ["read latency", "ring write", "full read buffer", "input word", "prefetch read"]


def read_run(path):
    """One run's figures, or the reason why it gives none."""
    run = {"log": path, "misses": [], "drains": [], "firings": 0, "errors": []}
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError:
        return run, f"{path}: no simulation log"
    for number, line in enumerate(lines, 1):
        if IGNORED.match(line) or not line.strip():
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if not match:
                continue
            if key == "miss":
                run["misses"].append((int(match.group(4)), line))
            elif key == "drain":
                run["drains"].append(line)
            elif key == "firing":
                run["firings"] += 1
            elif key == "error":
                run["errors"].append(line)
            else:
                run[key] = match.groups()
            break
        else:
            return run, f"{path}:{number}: unparsed line"
    if "end" not in run or "headers" not in run or "owed" not in run or "worst" not in run:
        return run, f"{path}: the run did not reach its end"
    if "exit" not in run:
        return run, f"{path}: no exit status"
    status = int(run["exit"][0])
    if run["errors"]:
        return run, f"{path}: {run['errors'][0]}"
    if int(run["headers"][5]) != 0:
        return run, f"{path}: the bench's count and the packer's differ at {run['headers'][5]} headers"
    if bool(run["misses"]) != bool(run["firings"]):
        return run, f"{path}: {len(run['misses'])} headers over 10 cycles, {run['firings']} assertion messages"
    if status != (1 if run["firings"] else 0):
        return run, f"{path}: exit status {status}"
    if run["end"][2] != run["end"][3]:
        return run, f"{path}: {run['end'][2]} of {run['end'][3]} beats taken"
    return run, None


def summary(args):
    failures = 0
    over = {}
    unreached = {}
    rows = []
    entries = [(entry, False) for entry in args.set or []] + [(entry, True) for entry in args.directed or []]
    for entry, directed in entries:
        name, _, folder = entry.partition("=")
        logs = sorted(pathlib.Path(folder).glob("*.log"))
        if not logs:
            print(f"FAIL {name}: no simulation log in {folder}")
            failures += 1
            continue
        headers = 0
        worst = (0, "")
        misses = []
        drains = []
        owed = 0
        escapes = 0
        worst_owed = "no header"
        worst_lost = [0] * len(CAUSES)
        states = []
        for log in logs:
            run, fault = read_run(log)
            if not fault and directed and "state" not in run:
                fault = f"{log}: no state line"
            if fault:
                print(f"FAIL {name}: {fault}")
                failures += 1
                continue
            headers += int(run["headers"][1])
            if int(run["headers"][2]) > worst[0]:
                worst = (int(run["headers"][2]), run["headers"][0])
                worst_owed = run["worst"][2]
                worst_lost = [int(value) for value in run["worst"][3:]]
            if "state" in run:
                value, needed = int(run["state"][2]), int(run["state"][3])
                states.append((value >= needed, run["state"]))
            owed = max(owed, int(run["owed"][1]))
            escapes += int(run["owed"][2])
            misses += [line for _, line in run["misses"]]
            drains += run["drains"]
        over[name] = len(misses)
        print(f"{name}: {len(logs)} runs, {headers} headers, worst {worst[0]} cycles ({worst[1]}), "
              f"{len(misses)} over 10; at most {owed} rows owed at a last code, {escapes} last codes with more than 4")
        for line in misses + drains:
            print(f"  {line}")
        for reached, state in states:
            verdict = "reached" if reached else "NOT REACHED"
            print(f"  state {verdict} {state[0]}: {state[1]} {state[2]} of {state[3]}, {state[4]}")
            if not reached:
                unreached.setdefault(name, []).append(state[0])
        owed_text = worst_owed.split()[0] if worst_owed[0].isdigit() else "-"
        rows.append([name, str(headers), f"{worst[0]} ({worst[1]})" if worst[1] else "0", owed_text]
                    + [str(value) for value in worst_lost] + [str(len(misses))])
    print_table(rows)
    if failures:
        print(f"LATENCY FAIL {failures} runs without figures")
        return 1
    print("LATENCY DONE every run reached its end")
    late = [name for name, count in over.items() if count and args.judge and name.startswith(args.judge)]
    missed = [f"{name} ({', '.join(cases)})" for name, cases in unreached.items()
              if args.judge and name.startswith(args.judge)]
    if missed:
        print(f"LATENCY FAIL {args.judge}: directed cases that did not reach their state in {'; '.join(missed)}")
    if late:
        print(f"LATENCY FAIL {args.judge}: headers over 10 cycles in {', '.join(late)}")
    if late or missed:
        return 1
    if args.judge:
        print(f"LATENCY PASS {args.judge}: every header within 10 cycles")
    return 0


def print_table(rows):
    # the worst header of each set, with the rows owed at its last code and the packer cycles lost after it
    head = ["set", "headers", "worst (case)", "rows owed"] + CAUSES + ["over 10"]
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    print()
    for row in [head] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    summing = commands.add_parser("summary")
    summing.add_argument("--set", action="append", help="NAME=FOLDER of one set's logs")
    summing.add_argument("--directed", action="append",
                         help="NAME=FOLDER of a set of directed runs, each of which must print its state")
    summing.add_argument("--judge", help="fail where a set whose name starts so has a header over 10 cycles")
    args = parser.parse_args()
    if not args.set and not args.directed:
        parser.error("no set")
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
