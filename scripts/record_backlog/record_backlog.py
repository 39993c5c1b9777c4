#!/usr/bin/env python3
"""Backlog of the record path after output backpressure, against the cycle table."""

import argparse
import pathlib
import re
import sys

# the cycle table: a one-word macroblock record takes one write and one read of the 256x32, 2 of the 4 cycles of a
# shortest emitted macroblock, and a shared resource leaves at least one of the 4 spare; other records are two words
MACROBLOCK_RECORD_CYCLES = 2
MACROBLOCK_RECORD_LIMIT = 3
OTHER_RECORD_CYCLES = 4

SIMULATOR_NOTE = re.compile(r"^\S+:\d+: warning: ")
PATTERNS = {
    "CASE": re.compile(r"^BACKLOG CASE (\S+) (\d+) beats$"),
    "HOLD": re.compile(r"^BACKLOG HOLD slice (\d+) after (\d+) macroblocks for (\d+) cycles$"),
    "RELEASE": re.compile(r"^BACKLOG RELEASE slice (\d+) macroblock (\d+) stored (\d+) most (\d+)$"),
    "DRAINED": re.compile(r"^BACKLOG DRAINED cycles (\d+) macroblocks (\d+)$"),
    "SLICE_END": re.compile(r"^BACKLOG SLICE_END slice (\d+) macroblocks (\d+) cycles (\d+) stored (\d+)$"),
    "RECORDS": re.compile(r"^BACKLOG RECORDS macroblock (\d+) other (\d+) writes (\d+) reads (\d+)$"),
    "END": re.compile(r"^BACKLOG END (\d+) cycles (\d+) of (\d+) beats (\d+) syntax errors (\d+) holds$"),
    "EXIT": re.compile(r"^exit (\d+)$"),
}
ONCE = ("CASE", "RECORDS", "END", "EXIT")


class CheckError(Exception):
    pass


class Release:
    def __init__(self, values):
        self.slice, self.macroblock, self.stored, self.most = values
        self.drained = None
        self.end = None


def read_log(path):
    if not path.is_file():
        raise CheckError("no simulation log {}".format(path))
    found = {}
    releases = []
    holds = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or SIMULATOR_NOTE.match(line):
            continue
        if line.startswith("BACKLOG FAIL"):
            raise CheckError("{}:{}: {}".format(path, number, line))
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError("{}:{}: unparsed line: {}".format(path, number, line))
        values = [int(value) if value.isdigit() else value for value in match.groups()]
        if kind in ONCE:
            if kind in found:
                raise CheckError("{}:{}: a second {} line".format(path, number, kind))
            found[kind] = values
        elif kind == "HOLD":
            holds += 1
        elif kind == "RELEASE":
            releases.append(Release(values))
        elif not releases or (kind == "DRAINED" and releases[-1].drained) or releases[-1].end:
            raise CheckError("{}:{}: {} line out of order".format(path, number, kind))
        elif kind == "DRAINED":
            releases[-1].drained = values
        else:
            releases[-1].end = values
    for kind in ONCE:
        if kind not in found:
            raise CheckError("{}: no {} line, so the run did not reach its end".format(path, kind))
    if found["EXIT"][0] != 0:
        raise CheckError("{}: the simulator exited with {}".format(path, found["EXIT"][0]))
    if holds != found["END"][4] or len(releases) != holds:
        raise CheckError("{}: {} holds, {} releases and {} holds counted at the end".format(
            path, holds, len(releases), found["END"][4]))
    return found, releases


def judge(options):
    found, releases = read_log(options.log)
    failures = []
    _, taken, beats, syntax_errors, _ = found["END"]
    if taken != beats or syntax_errors:
        failures.append("the lane took {} of {} beats with {} syntax errors".format(taken, beats, syntax_errors))
    if not releases:
        failures.append("no hold was made, so nothing was measured")
    print("cycle table: a backlog that output backpressure leaves in the 256x32 drains within the slice; a "
          "macroblock record costs {} of the port's 4 cycles (at most {}), any other record {}".format(
              MACROBLOCK_RECORD_CYCLES, MACROBLOCK_RECORD_LIMIT, OTHER_RECORD_CYCLES))
    for release in releases:
        text = "release in slice {} at macroblock {}: {} records in the 256x32 ({} at most during the hold)".format(
            release.slice, release.macroblock, release.stored, release.most)
        if release.end is None:
            failures.append("backlog: slice {} did not end after its release".format(release.slice))
            continue
        _, total, cycles, left = release.end
        remaining = total - release.macroblock
        if release.drained:
            text += ", drained after {} cycles and {} macroblocks, {} macroblocks before the slice's end".format(
                release.drained[0], release.drained[1], remaining - release.drained[1])
        else:
            text += ", not drained"
        print(text)
        if left or not release.drained:
            failures.append("backlog: {} records still stored in the 256x32 at the end of slice {}, {} macroblocks "
                            "and {} cycles after the release, against none by the cycle table".format(
                                left, release.slice, remaining, cycles))
    if releases and max(release.most for release in releases) == 0:
        failures.append("backlog: no hold left a record in the 256x32, so no backlog was measured")
    macroblocks, others, writes, reads = found["RECORDS"]
    print("records through the 256x32: {} macroblock records and {} others, {} writes and {} reads".format(
        macroblocks, others, writes, reads))
    if macroblocks:
        cost = (writes + reads - OTHER_RECORD_CYCLES * others) / macroblocks
        print("record path: {:.2f} port cycles a macroblock record, table {}, at most {}".format(
            cost, MACROBLOCK_RECORD_CYCLES, MACROBLOCK_RECORD_LIMIT))
        if cost > MACROBLOCK_RECORD_LIMIT:
            failures.append("record path: {:.2f} port cycles of the 256x32 a macroblock record, against {} by the "
                            "cycle table and at most {}".format(cost, MACROBLOCK_RECORD_CYCLES,
                                                               MACROBLOCK_RECORD_LIMIT))
    else:
        print("record path: no macroblock record passed through the 256x32, so its cost per macroblock was not "
              "measured on this case")
        if writes + reads != OTHER_RECORD_CYCLES * others:
            failures.append("record path: {} port cycles for {} two-word records".format(writes + reads, others))
    for failure in failures:
        print("FAIL " + failure)
    print("RECORD BACKLOG {}".format("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=pathlib.Path, required=True)
    options = parser.parse_args(argv)
    try:
        return judge(options)
    except CheckError as error:
        print("FAIL {}".format(error))
        print("RECORD BACKLOG FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
