#!/usr/bin/env python3
"""Port cycles of the 256x32 per macroblock record and the drain of its backlog, against the cycle table."""

import argparse
import pathlib
import re
import sys

# the cycle table: a one-word macroblock record takes one write and one read of the 256x32, 2 of the 4 cycles of a
# shortest emitted macroblock, and a shared resource leaves at least one of the 4 spare
MACROBLOCK_RECORD_CYCLES = 2
MACROBLOCK_RECORD_LIMIT = 3

SIMULATOR_NOTE = re.compile(r"^\S+:\d+: warning: ")
PATTERNS = {
    "CASE": re.compile(r"^BACKLOG CASE (\S+) (\d+) beats (take|output) held$"),
    "SPAN": re.compile(r"^BACKLOG SPAN slice (\d+) macroblock (\d+) cycles (\d+)$"),
    "RELEASE": re.compile(r"^BACKLOG RELEASE slice (\d+) macroblock (\d+) stored (\d+) words (\d+) most (\d+) "
                          r"held (\d+)$"),
    "DRAINED": re.compile(r"^BACKLOG DRAINED cycles (\d+) macroblocks (-?\d+) stored (\d+)$"),
    "LEFT": re.compile(r"^BACKLOG LEFT cycles (\d+) macroblocks (-?\d+) stored (\d+)$"),
    "SLICE_END": re.compile(r"^BACKLOG SLICE_END slice (\d+) macroblocks (\d+) stored (\d+)$"),
    "RECORDS": re.compile(r"^BACKLOG RECORDS macroblock (\d+) other (\d+) stored (\d+) words (\d+)$"),
    "PORT": re.compile(r"^BACKLOG PORT macroblock (\d+) writes (\d+) reads other (\d+) writes (\d+) reads$"),
    "END": re.compile(r"^BACKLOG END (\d+) cycles (\d+) of (\d+) beats (\d+) syntax errors (\d+) spans$"),
    "EXIT": re.compile(r"^exit (\d+)$"),
}
ONCE = ("CASE", "RECORDS", "PORT", "END", "EXIT")


class CheckError(Exception):
    pass


class Span:
    def __init__(self, values):
        self.slice, self.macroblock, self.cycles = values
        self.release = None
        self.close = None


def number(text):
    return int(text) if re.fullmatch(r"-?\d+", text) else text


def read_log(path):
    if not path.is_file():
        raise CheckError("no simulation log {}".format(path))
    found = {}
    spans = []
    slice_ends = []
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or SIMULATOR_NOTE.match(line):
            continue
        if line.startswith("BACKLOG FAIL"):
            raise CheckError("{}:{}: {}".format(path, line_number, line))
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError("{}:{}: unparsed line: {}".format(path, line_number, line))
        values = [number(value) for value in match.groups()]
        if kind in ONCE:
            if kind in found:
                raise CheckError("{}:{}: a second {} line".format(path, line_number, kind))
            found[kind] = values
        elif kind == "SLICE_END":
            slice_ends.append(values)
        elif kind == "SPAN":
            if spans and spans[-1].release is None:
                raise CheckError("{}:{}: a span began before the last was released".format(path, line_number))
            spans.append(Span(values))
        elif not spans or (kind == "RELEASE") != (spans[-1].release is None) or spans[-1].close:
            raise CheckError("{}:{}: {} line out of order".format(path, line_number, kind))
        elif kind == "RELEASE":
            spans[-1].release = values
        else:
            spans[-1].close = (kind, values)
    for kind in ONCE:
        if kind not in found:
            raise CheckError("{}: no {} line, so the run did not reach its end".format(path, kind))
    if found["EXIT"][0] != 0:
        raise CheckError("{}: the simulator exited with {}".format(path, found["EXIT"][0]))
    if len(spans) != found["END"][4] or any(span.close is None for span in spans):
        raise CheckError("{}: {} spans begun and {} closed, {} counted at the end".format(
            path, len(spans), sum(span.close is not None for span in spans), found["END"][4]))
    return found, spans, slice_ends


def judge_run(path, label, failures, required):
    found, spans, slice_ends = read_log(path)
    _, _, hold = found["CASE"]
    _, taken, beats, syntax_errors, _ = found["END"]
    if taken != beats or syntax_errors:
        failures.append("{}: the lane took {} of {} beats with {} syntax errors".format(
            label, taken, beats, syntax_errors))
    if not spans:
        failures.append("{}: no span was made, so nothing was measured".format(label))

    # every span must reach the parser's hold, the furthest that records can back up
    unheld = [span for span in spans if span.release[5] == 0]
    if unheld:
        failures.append("{}: {} of {} spans never raised pack_behind, the first in slice {} at macroblock {}".format(
            label, len(unheld), len(spans), unheld[0].slice, unheld[0].macroblock))

    # a backlog left in the 256x32 drains within its slice
    backlogs = [span for span in spans if span.release[2] or span.release[3]]
    for span in backlogs:
        verdict, (cycles, macroblocks, stored) = span.close
        if verdict != "DRAINED":
            failures.append("{}: backlog of slice {} not drained, {} records still stored in the 256x32 {} cycles "
                            "after the release, against none by the cycle table".format(
                                label, span.release[0], stored, cycles))
    for slice_number, _, stored in slice_ends:
        if stored:
            failures.append("{}: {} records still stored in the 256x32 at the end of slice {}, against none by the "
                            "cycle table".format(label, stored, slice_number))
    macroblocks, others, stored, words = found["RECORDS"]
    if stored or words:
        failures.append("{}: {} records and {} words still stored in the 256x32 at the end of the run".format(
            label, stored, words))

    print("{}: {} spans of {} held, {} of them left records in the 256x32 (at most {} at once), pack_behind "
          "high {} to {} cycles a span".format(label, len(spans), "record takes" if hold == "take" else "the output",
                                 len(backlogs), max((span.release[4] for span in spans), default=0),
                                 min((span.release[5] for span in spans), default=0),
                                 max((span.release[5] for span in spans), default=0)))
    drains = [span.close[1] for span in backlogs if span.close[0] == "DRAINED"]
    if drains:
        print("{}: {} of {} backlogs drained, within {} cycles and {} macroblocks of their release".format(
            label, len(drains), len(backlogs), max(drain[0] for drain in drains),
            max(drain[1] for drain in drains)))
    print("{}: {} macroblock records and {} others through the 256x32".format(label, macroblocks, others))

    # port cycles of the macroblock records, each word charged to its own record
    writes, reads, _, _ = found["PORT"]
    if macroblocks:
        cost = (writes + reads) / macroblocks
        print("{}: record port: {:.2f} cycles of the 256x32 per macroblock record ({} writes, {} reads), cycle "
              "table {}, at most {}".format(label, cost, writes, reads, MACROBLOCK_RECORD_CYCLES,
                                            MACROBLOCK_RECORD_LIMIT))
        if cost > MACROBLOCK_RECORD_LIMIT:
            failures.append("record port: {:.2f} cycles of the 256x32 per macroblock record ({}), against {} by "
                            "the cycle table and at most {}".format(cost, label, MACROBLOCK_RECORD_CYCLES,
                                                                   MACROBLOCK_RECORD_LIMIT))
    elif required:
        failures.append("record port: no macroblock record reached the 256x32 ({}), so its port cycles were not "
                        "measured".format(label))


def judge(options):
    failures = []
    judge_run(options.takes, "record takes held", failures, required=True)
    judge_run(options.output, "output held", failures, required=False)
    for failure in failures:
        print("FAIL " + failure)
    print("RECORD BACKLOG {}".format("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--takes", type=pathlib.Path, required=True, help="log of the run with record takes held")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="log of the run with the output held")
    options = parser.parse_args(argv)
    try:
        return judge(options)
    except CheckError as error:
        print("FAIL {}".format(error))
        print("RECORD BACKLOG FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
