#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"group at character {start} is not closed")


def arcs(text, source, target):
    """Timing type and count of negative table values of each arc from source to target."""
    found = []
    for match in re.finditer(rf'\bpin\s*\(\s*"?{re.escape(target)}"?\s*\)\s*{{', text):
        body = text[match.start():group_end(text, match.start()) + 1]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
            group = body[timing.start():group_end(body, timing.start()) + 1]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
            if related and source in related.group(1).split():
                kind = re.search(r"timing_type\s*:\s*(\w+)", group)
                tables = re.findall(r"values\s*\(([^;]*)\)\s*;", group)
                negative = sum(1 for table in tables for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)
                               if float(value) < 0)
                found.append((kind.group(1) if kind else "combinational", negative))
    return found


def main():
    parser = argparse.ArgumentParser(description="arcs between two pins of a Liberty view")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--arc", nargs=2, action="append", required=True, metavar=("FROM", "TO"))
    args = parser.parse_args()

    failures = 0
    for path in args.liberty:
        try:
            with open(path) as handle:
                text = handle.read()
            for source, target in args.arc:
                found = arcs(text, source, target)
                if found:
                    kinds = [kind for kind, _ in found]
                    counts = ", ".join(f"{kinds.count(kind)} {kind}" for kind in sorted(set(kinds)))
                    negative = sum(count for _, count in found)
                    print(f"{path}: {source} to {target}, {counts}" +
                          (f", {negative} negative table values" if negative else ""))
                else:
                    print(f"FAIL {path}: no arc from {source} to {target}")
                    failures += 1
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
