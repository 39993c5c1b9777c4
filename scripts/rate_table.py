#!/usr/bin/env python3
"""Print the rate controller's placement figures of several databases as one table."""
import csv
import sys

COLUMNS = [
    ("build", "build"),
    ("cells", "cells"),
    ("count", "count"),
    ("box (um)", None),
    ("box_mm2", "box_mm2"),
    ("to centroid", "mean_to_centroid_um"),
    ("to table", "mean_to_table_um"),
    ("to rc_ pin", "mean_to_rc_pin_um"),
    ("nets", "nets"),
    ("HPWL", "hpwl_um"),
    ("HPWL max", "hpwl_max_um"),
    ("routed", "routed_um"),
    ("routed max", "routed_max_um"),
]


def main():
    rows = []
    for name in sys.argv[1:]:
        with open(name) as handle:
            records = list(csv.DictReader(handle, delimiter="\t"))
        if not records:
            sys.exit(f"{name}: no figures")
        rows.extend(records)
    table = [[title for title, _ in COLUMNS]]
    for row in rows:
        line = []
        for title, key in COLUMNS:
            if key is None:
                line.append(f"{row['x0_um']},{row['y0_um']} to {row['x1_um']},{row['y1_um']}")
            else:
                line.append(row[key])
        table.append(line)
    widths = [max(len(line[i]) for line in table) for i in range(len(COLUMNS))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


if __name__ == "__main__":
    main()
