#!/usr/bin/env python3
"""Worst setup slack by path group, from the endpoint table that flow/grade140/path_groups.tcl writes."""
import argparse
import csv
import re
import sys

# the groups of the 140 MHz grade, first match wins
GROUPS = (
    ("512x32 read data", r"^u_arbiter\.read_data\["),
    ("extractor and parser loop", r"^u_front\.u_(extractor|parser)\."),
    ("ring counters", r"^u_ring\."),
    ("lane ports", r"^[a-z_]+(\[\d+\])?$"),
    ("other lane logic", r"^(u_|g_)"),
)


def group_of(endpoint, groups):
    name = endpoint.rsplit("/", 1)[0]
    for label, pattern in groups:
        if re.search(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint, startpoint and slack, tab separated")
    parser.add_argument("--group", nargs=2, action="append", metavar=("LABEL", "REGEX"),
                        help="groups to use in place of the lane's")
    parser.add_argument("--limit", type=float, default=1.0, help="the table holds endpoints below this slack")
    parser.add_argument("--clock", help="only endpoints captured by this clock")
    args = parser.parse_args()
    groups = [tuple(group) for group in args.group] if args.group else GROUPS

    worst = {label: None for label, _ in groups}
    worst["other"] = None
    counts = {label: 0 for label in worst}
    failing = {label: 0 for label in worst}
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.table} holds no endpoint")
    if args.clock:
        rows = [row for row in rows if row["clock"] == args.clock]
    for row in rows:
        label = group_of(row["endpoint"], groups)
        slack = float(row["slack_ns"])
        counts[label] += 1
        failing[label] += slack < 0
        if worst[label] is None or slack < worst[label][0]:
            worst[label] = (slack, row["startpoint"], row["endpoint"])

    print(f"group\tendpoints_below_{args.limit:g}_ns\tfailing\tworst_slack_ns\tworst_path")
    for label in worst:
        if worst[label] is None:
            print(f"{label}\t0\t0\tabove {args.limit:g}\t-")
            continue
        slack, start, end = worst[label]
        print(f"{label}\t{counts[label]}\t{failing[label]}\t{slack:+.3f}\t{start} -> {end}")


if __name__ == "__main__":
    main()
