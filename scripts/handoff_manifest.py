#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

KINDS = {"gds": "GDS", "lef": "LEF", "lib": "Liberty", "verilog": "netlist", "spef": "SPEF", "sdc": "SDC"}


def describe(path, corners, modes):
    """Level, kind and corner or mode of a hand-off file, from its folder and name."""
    folder, name = os.path.split(path)
    kind = KINDS.get(os.path.basename(folder))
    stem = name.split(".")[0]
    level = next((level for level in ("lane", "chip") if re.match(rf"(bronzite_)?{level}(_|$)", stem)), None)
    which = next((item for item in corners + modes if stem.endswith("_" + item)), "-")
    if kind == "netlist":
        which = "with supplies" if stem.endswith("_supply") else "timing"
    return level, kind, which


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of files the hand-off holds")
    parser.add_argument("--notes", required=True, help="text put at the head of the manifest")
    parser.add_argument("--release", help="release that the files belong to, named at the head of the manifest")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True).stdout.strip()
    if not commit:
        sys.exit("the commit can't be read with git describe")

    rows = []
    problems = []
    for root, _, names in sorted(os.walk(args.folder)):
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == os.path.relpath(args.out, args.folder):
                continue
            level, kind, which = describe(relative, args.corners, args.modes)
            if level is None or kind is None:
                problems.append(f"{relative} has no level or kind that its folder and name give")
                continue
            size = os.path.getsize(path)
            if size == 0:
                problems.append(f"{relative} is empty")
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            rows.append((relative, level, kind, which, commit, str(size), digest.hexdigest()))
    if len(rows) != args.expect:
        problems.append(f"{len(rows)} files found, {args.expect} expected")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    with open(args.notes) as handle:
        notes = [line.rstrip("\n") for line in handle]
    with open(args.out, "w") as handle:
        if args.release:
            handle.write(f"# Bronzite-TR release {args.release}\n")
        for line in notes:
            handle.write(f"# {line}".rstrip() + "\n")
        handle.write("\t".join(("file", "level", "kind", "corner_or_mode", "commit", "bytes", "sha256")) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    release = f" of release {args.release}" if args.release else ""
    print(f"{len(rows)} files{release} from commit {commit} listed in {args.out}")


if __name__ == "__main__":
    main()
