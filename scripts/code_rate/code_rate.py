#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.bronzite.lane import START_CODE_PREFIX, EXTENSION_START, PICTURE_START  # noqa: E402
from model.bronzite.syntax import (PICTURE_B, MOTION_FIELD, Picture, parse_picture_coding_extension,  # noqa: E402
                                   parse_picture_header, parse_slice)
from model.trace import read_case  # noqa: E402

CASE_PREFIX = "floor_"
SINGLE_CASE = "floor_single"
FULL_ROW = 120
SIMULATOR_NOTE = re.compile(r"^\S+:\d+: warning: ")


class CheckError(Exception):
    pass


@dataclass
class Slice:
    value: int
    picture: int
    target: bool
    macroblocks: int
    codes: int
    bits: int
    unit_bits: int
    full_row: bool


@dataclass
class CaseStream:
    name: str
    slices: list
    stream_bytes: int
    units: list


@dataclass
class Run:
    beats: int = 0
    cycles: int = 0
    taken: int = 0
    bytes_out: int = 0
    syntax_errors: int = 0
    slices: list = field(default_factory=list)
    units: list = field(default_factory=list)
    ended: bool = False
    headers: int = -1
    latency: int = -1
    owed: list = field(default_factory=list)


def case_names(cases):
    return sorted(path.name for path in cases.iterdir() if path.name.startswith(CASE_PREFIX)
                  and (path / "input.hex").is_file())


def program_stream(folder):
    # the stream bytes of program 0, the only program of a floor case
    _, beats = read_case(folder)
    stream = bytearray()
    program = None
    for beat in beats:
        if beat.start:
            program = beat.data
        elif program == 0:
            stream.append(beat.data)
        else:
            raise CheckError("{}: a beat of program {}".format(folder.name, program))
    return bytes(stream)


def units(stream):
    index = stream.find(START_CODE_PREFIX)
    while index >= 0:
        following = stream.find(START_CODE_PREFIX, index + 3)
        end = following if following >= 0 else len(stream)
        yield stream[index + 3], stream[index + 4:end]
        index = following


def macroblock_codes(macroblock):
    # escapes, increment, type, motion type, and per vector its field select and motion codes
    if macroblock.mb_type.intra or macroblock.mb_type.pattern or macroblock.mb_type.quant:
        raise CheckError("a target macroblock with residual or quantiser")
    field_motion = macroblock.motion_type == MOTION_FIELD
    vectors = 2 if field_motion else 1
    directions = int(macroblock.mb_type.motion_forward) + int(macroblock.mb_type.motion_backward)
    return ((macroblock.increment - 1) // 33 + 2 + int(macroblock.motion_type is not None)
            + directions * vectors * (2 + int(field_motion)))


def read_stream(cases, name):
    # the slices in stream order, the anchors being the I picture and, ahead of B targets, the first P picture
    stream = program_stream(cases / name)
    types = [parse_picture_header(payload).picture_coding_type for value, payload in units(stream)
             if value == PICTURE_START]
    anchors = 2 if PICTURE_B in types else 1
    pictures = []
    extension = None
    slices = []
    stream_units = []
    for value, payload in units(stream):
        stream_units.append((value, len(pictures) - (value != PICTURE_START) >= anchors))
        if value == PICTURE_START:
            pictures.append(parse_picture_header(payload).picture_coding_type)
        elif value == EXTENSION_START and payload and payload[0] >> 4 == 8:
            extension = parse_picture_coding_extension(payload)
        elif 0x01 <= value <= 0xAF:
            picture_type = pictures[-1]
            target = len(pictures) > anchors
            parse = parse_slice(payload, Picture(picture_type, extension))
            if parse.fault is not None:
                raise CheckError("{}: slice {:02x} does not parse: {}".format(name, value, parse.fault))
            codes = sum(macroblock_codes(mb) for mb in parse.macroblocks) if target else 0
            first = parse.macroblocks[0].start
            last = parse.macroblocks[-1].end
            columns = sum(mb.increment for mb in parse.macroblocks)
            full_row = parse.macroblocks[0].increment == 1 and columns == FULL_ROW
            slices.append(Slice(value, len(pictures) - 1, target, len(parse.macroblocks), codes, last - first,
                                32 + last, full_row))
    return CaseStream(name, slices, len(stream), stream_units)


def read_log(path, names):
    if not path.is_file():
        raise CheckError("no simulation log {}".format(path))
    runs = {}
    current = None
    done = False
    causes = []
    activities = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if SIMULATOR_NOTE.match(line) or not words:
            continue
        if words[0] != "CODE_RATE" or len(words) < 2:
            raise CheckError("{}:{}: unparsed line: {}".format(path, number, line))
        kind = words[1]
        try:
            if kind == "CAUSES":
                causes = words[2:]
            elif kind == "ACTIVITIES":
                activities = words[2:]
            elif kind == "CASE":
                current = words[2]
                if current in runs:
                    raise CheckError("{}:{}: {} runs twice".format(path, number, current))
                runs[current] = Run(beats=int(words[3]))
            elif kind in ("SLICE", "UNIT"):
                if words[2] != current:
                    raise CheckError("{}:{}: a line of {} inside {}".format(path, number, words[2], current))
                head = words[:words.index("causes")]
                values = [int(word) for word in head[3:4]] + [int(head[4], 16)] + [int(word) for word in head[5:]]
                if kind == "SLICE":
                    split = words.index("activity")
                    stalls = [int(word) for word in words[words.index("causes") + 1:split]]
                    activity = [int(word) for word in words[split + 1:]]
                    if len(values) != 6 or len(stalls) != len(causes) or len(activity) != len(activities):
                        raise ValueError(line)
                    runs[current].slices.append((values, dict(zip(causes, stalls)), dict(zip(activities, activity))))
                else:
                    stalls = [int(word) for word in words[words.index("causes") + 1:]]
                    if len(values) != 6 or len(stalls) != len(causes):
                        raise ValueError(line)
                    runs[current].units.append((values, dict(zip(causes, stalls))))
            elif kind == "END":
                match = re.fullmatch(r"CODE_RATE END (\S+) (\d+) cycles (\d+) beats taken (\d+) bytes out "
                                     r"(\d+) syntax errors", line)
                if not match or match.group(1) != current:
                    raise ValueError(line)
                run = runs[current]
                run.cycles, run.taken, run.bytes_out, run.syntax_errors = map(int, match.groups()[1:])
                run.ended = True
                current = None
            elif kind == "LATENCY":
                match = re.fullmatch(r"CODE_RATE LATENCY (\S+) (\d+) headers (\d+) cycles at most", line)
                if not match or match.group(1) != current:
                    raise ValueError(line)
                runs[current].headers, runs[current].latency = int(match.group(2)), int(match.group(3))
            elif kind == "OWED":
                match = re.fullmatch(r"CODE_RATE OWED (\S+) (\d+) (\d+) last codes, hold reads at most (\d+), "
                                     r"(\d+) held at (\d+), (\d+) rows owed at most, (\d+) cycles differ", line)
                if not match or match.group(1) != current or int(match.group(2)) != len(runs[current].owed):
                    raise ValueError(line)
                runs[current].owed.append(tuple(int(value) for value in match.groups()[2:]))
            elif kind == "DONE":
                done = True
            elif kind == "FAIL":
                raise CheckError("{}:{}: {}".format(path, number, line))
            else:
                raise ValueError(line)
        except (ValueError, IndexError, KeyError):
            raise CheckError("{}:{}: unparsed line: {}".format(path, number, line))
    if not done:
        raise CheckError("{}: the simulation did not finish".format(path))
    for name in names:
        run = runs.get(name)
        if run is None or not run.ended:
            raise CheckError("{}: case {} did not run to its end".format(path, name))
        if run.taken != run.beats or run.syntax_errors:
            raise CheckError("{}: {} took {} of {} beats with {} syntax errors".format(
                path, name, run.taken, run.beats, run.syntax_errors))
    return runs


@dataclass
class Span:
    label: str
    codes: int
    bits: int
    cycles: int
    macroblocks: int
    stalls: dict
    activity: dict
    owed: tuple = None


def measured_spans(stream, run):
    # the full-row target slices, or for the case of one-macroblock slices every target unit of one macroblock
    if len(run.slices) != len(stream.slices):
        raise CheckError("{}: {} slices in the log, {} in the stream".format(
            stream.name, len(run.slices), len(stream.slices)))
    slice_units = [unit for unit in run.units if 0x01 <= unit[0][1] <= 0xAF]
    if len(slice_units) != len(stream.slices):
        raise CheckError("{}: {} slice units in the log, {} in the stream".format(
            stream.name, len(slice_units), len(stream.slices)))
    spans = []
    owed = run.owed if run.owed else [None] * len(run.slices)
    if len(owed) != len(run.slices):
        raise CheckError("{}: {} rows-owed lines for {} slices".format(stream.name, len(owed), len(run.slices)))
    for (values, stalls, activity), unit, expected, slice_owed in zip(run.slices, slice_units, stream.slices, owed):
        index, value, first, last, codes, bits = values
        label = "picture {} slice {:02x}".format(expected.picture, value)
        if value != expected.value:
            raise CheckError("{}: slice {} has value {:02x} in the log, {:02x} in the stream".format(
                stream.name, index, value, expected.value))
        if not expected.target:
            continue
        if bits != expected.bits:
            raise CheckError("{}: {}: the parser took {} macroblock bits of {}".format(
                stream.name, label, bits, expected.bits))
        if stream.name == SINGLE_CASE:
            if expected.macroblocks != 1:
                continue
            unit_values, unit_stalls = unit
            _, _, unit_first, unit_end, unit_codes, _ = unit_values
            spans.append(Span(label, unit_codes, expected.unit_bits, unit_end - unit_first, 1, unit_stalls, {},
                              slice_owed))
        elif expected.full_row:
            spans.append(Span(label, expected.codes, bits, last - first + 1, expected.macroblocks, stalls, activity,
                              slice_owed))
    if not spans:
        raise CheckError("{}: no target slice measured".format(stream.name))
    return spans


def judge(options):
    names = case_names(options.cases)
    if not names:
        raise CheckError("no floor case in {}".format(options.cases))
    streams = {name: read_stream(options.cases, name) for name in names}
    runs = read_log(options.log, names)
    failures = []
    print("full-row target slices: codes of the macroblock layer (first code of the first macroblock to the last "
          "code of the last) against the cycles between them")
    print("{}: every target slice of one macroblock as a unit, from its start code to the next one, its bits "
          "(start code, slice header and macroblock, without stuffing) against its cycles".format(SINGLE_CASE))
    for name in names:
        spans = measured_spans(streams[name], runs[name])
        if name == SINGLE_CASE:
            worst = min(spans, key=lambda span: span.bits / span.cycles)
            over = [span for span in spans if span.cycles > span.bits]
            print("{:22s} {:4d} units  lowest {:.3f} bits per cycle ({}: {} bits in {} cycles)  {}".format(
                name, len(spans), worst.bits / worst.cycles, worst.label, worst.bits, worst.cycles,
                "FAIL" if over else "pass"))
            if over:
                failures.append("{}: {} of {} units took more cycles than bits".format(name, len(over), len(spans)))
        else:
            worst = min(spans, key=lambda span: span.codes / span.cycles)
            over = [span for span in spans if span.cycles > span.codes]
            print("{:22s} {:4d} slices lowest {:.3f} codes per cycle ({}: {} codes in {} cycles)  {}".format(
                name, len(spans), worst.codes / worst.cycles, worst.label, worst.codes, worst.cycles,
                "FAIL" if over else "pass"))
            if over:
                failures.append("{}: {} of {} slices took more cycles than codes".format(name, len(over), len(spans)))
    if options.owed:
        failures += judge_owed(names, streams, runs)
    for failure in failures:
        print("FAIL " + failure)
    print("CODE RATE {}".format("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def judge_owed(names, streams, runs):
    # the count behind release 2.3's hold, computed by the bench, must never reach the hold at a last code of a
    # full-row target slice, or the parser would stop there
    failures = []
    print("rows owed by release 2.3's count at the last codes of the measured spans: what the hold reads two cycles "
          "before each last code, the rows owed in the cycle of the last code, and the cycles in which the lane's own "
          "count differs from the bench's")
    for name in names:
        spans = measured_spans(streams[name], runs[name])
        if any(span.owed is None for span in spans):
            raise CheckError("{}: no rows-owed line for a measured span".format(name))
        codes = sum(span.owed[0] for span in spans)
        seen = max(span.owed[1] for span in spans)
        held = sum(span.owed[2] for span in spans)
        limit = spans[0].owed[3]
        owed = max(span.owed[4] for span in spans)
        differ = sum(span.owed[5] for span in spans)
        print("{:22s} {:6d} last codes  hold reads at most {:2d}, held above {} at {} of them, rows owed at most {:2d}, "
              "{} cycles differ from the lane's count  {}".format(name, codes, seen, limit, held, owed, differ,
                                                                 "FAIL" if held or differ else "pass"))
        if held:
            failures.append("{}: the hold would stop the parser at {} last codes".format(name, held))
        if differ:
            failures.append("{}: the lane's count differs from the bench's in {} cycles".format(name, differ))
    return failures


def table(options):
    names = case_names(options.cases)
    streams = {name: read_stream(options.cases, name) for name in names}
    runs = read_log(options.log, names)
    lines = []
    lines.append(f"Release {options.release} on the floor cases, one lane with its input full and its output never held.")
    lines.append("Per macroblock over the full-row target slices (first code of the first macroblock to the last "
                 "code of the last); floor_single per one-macroblock unit (start code to the next start code).")
    lines.append("")
    head = "{:22s} {:>6s} {:>6s} {:>6s} {:>7s} {:>7s} {:>7s}  {}".format(
        "case", "spans", "mbs", "codes", "bits", "cycles", "code/c", "met")
    lines.append(head)
    stall_rows = []
    activity_rows = []
    for name in names:
        spans = measured_spans(streams[name], runs[name])
        macroblocks = sum(span.macroblocks for span in spans)
        codes = sum(span.codes for span in spans)
        bits = sum(span.bits for span in spans)
        cycles = sum(span.cycles for span in spans)
        if name == SINGLE_CASE:
            met = all(span.cycles <= span.bits for span in spans)
        else:
            met = all(span.cycles <= span.codes for span in spans)
        lines.append("{:22s} {:6d} {:6d} {:6.2f} {:7.2f} {:7.2f} {:7.3f}  {}".format(
            name, len(spans), macroblocks, codes / macroblocks, bits / macroblocks, cycles / macroblocks,
            codes / cycles, "yes" if met else "no"))
        stalls = {}
        activity = {}
        for span in spans:
            for key, value in span.stalls.items():
                stalls[key] = stalls.get(key, 0) + value
            for key, value in span.activity.items():
                activity[key] = activity.get(key, 0) + value
        stall_rows.append((name, stalls, len(spans), macroblocks))
        activity_rows.append((name, activity, macroblocks))
    lines.append("")
    lines.append("Per unit of the target pictures, cycles from its start code to the next one, for slices those outside "
                 "the macroblock span (the span of a one-macroblock slice included), and the cycles without a code "
                 "by cause:")
    lines.append("{:22s} {:>8s} {:>8s} {:>8s}".format("case", "picture", "extension", "slice"))
    for name in names:
        lines += unit_rows(streams[name], runs[name])
    lines.append("")
    lines.append("Cycles without a code inside the spans, by cause (counts per case; floor_single over whole units):")
    keys = [key for key in stall_rows[0][1] if any(row[1].get(key) for row in stall_rows)]
    lines.append("{:22s} {}".format("case", " ".join("{:>9s}".format(key[:9]) for key in keys)))
    for name, stalls, _, _ in stall_rows:
        lines.append("{:22s} {}".format(name, " ".join("{:9d}".format(stalls.get(key, 0)) for key in keys)))
    lines.append("cause keys: " + ", ".join(keys))
    lines.append("")
    lines.append("Busy cycles per macroblock of each unit inside the spans (full-row cases):")
    keys = list(activity_rows[0][1])
    lines.append("{:22s} {}".format("case", " ".join("{:>9s}".format(key[:9]) for key in keys)))
    for name, activity, macroblocks in activity_rows:
        if name == SINGLE_CASE:
            continue
        lines.append("{:22s} {}".format(name, " ".join("{:9.2f}".format(activity.get(key, 0) / macroblocks)
                                                       for key in keys)))
    lines.append("activity keys: " + ", ".join(keys))
    lines.append("")
    lines.append("Header latency as the packer's assertion counts it (cycles after a macroblock's last code, at the output "
                 "fifo write that carries its header), over the whole case:")
    lines.append("{:22s} {:>8s} {:>10s}".format("case", "headers", "at most"))
    for name in names:
        run = runs[name]
        if run.latency < 0:
            raise CheckError("{}: no header latency line for {}".format(options.log, name))
        lines.append("{:22s} {:8d} {:10d}".format(name, run.headers, run.latency))
    text = "\n".join(lines) + "\n"
    options.out.write_text(text)
    print(text, end="")
    return 0


def unit_rows(stream, run):
    # the lane's switch marker (B1) at the program's first packet is no unit of the stream
    logged = [unit for unit in run.units if unit[0][1] != 0xB1]
    if [unit[0][1] for unit in logged] != [value for value, _ in stream.units]:
        raise CheckError("{}: the units in the log are not those of the stream".format(stream.name))
    spans = iter(run.slices)
    kinds = ("picture", "extension", "slice")
    totals = {kind: [] for kind in kinds}
    causes = {kind: {} for kind in kinds}
    for (values, stalls), (value, target) in zip(logged, stream.units):
        cycles = values[3] - values[2]
        if 0x01 <= value <= 0xAF:
            span = next(spans)[0]
            if span[2] >= 0:
                cycles -= span[3] - span[2] + 1
            kind = "slice"
        elif value == PICTURE_START:
            kind = "picture"
        elif value == EXTENSION_START:
            kind = "extension"
        else:
            continue
        if not target:
            continue
        totals[kind].append(cycles)
        for key, count in stalls.items():
            if key not in MACROBLOCK_CAUSES and count:
                causes[kind][key] = causes[kind].get(key, 0) + count
    rows = ["{:22s} {:>8s} {:>8s} {:>8s}".format(
        stream.name, *["{:.2f}".format(sum(totals[kind]) / len(totals[kind])) if totals[kind] else "-"
                       for kind in kinds])]
    for kind in kinds:
        if totals[kind]:
            rows.append("    {:9s} {}".format(kind, ", ".join("{} {:.2f}".format(key, value / len(totals[kind]))
                                                         for key, value in sorted(causes[kind].items()))))
    return rows


MACROBLOCK_CAUSES = {"out_stall", "decider_request", "decider_busy", "output_drain", "pack_behind", "window",
                     "macroblock_other"}


def write_cases(options):
    names = case_names(options.cases)
    if not names:
        raise CheckError("no floor case in {}".format(options.cases))
    options.out.write_text("".join("{} {}\n".format(name, options.cases / name / "input.hex") for name in names))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Code rate of the parser on the floor cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("cases", help="write the list of floor cases for the testbench")
    listing.add_argument("--cases", type=Path, default=Path("tests/cases"))
    listing.add_argument("--out", type=Path, required=True)
    judging = commands.add_parser("judge", help="check one code per cycle over every target slice")
    judging.add_argument("--cases", type=Path, default=Path("tests/cases"))
    judging.add_argument("--log", type=Path, required=True)
    judging.add_argument("--owed", action="store_true", help="also judge the rows owed at each last code")
    tabling = commands.add_parser("table", help="write the cycle table of a run with stall causes")
    tabling.add_argument("--cases", type=Path, default=Path("tests/cases"))
    tabling.add_argument("--log", type=Path, required=True)
    tabling.add_argument("--out", type=Path, required=True)
    tabling.add_argument("--release", default="2.0")
    options = parser.parse_args(argv)
    try:
        return {"cases": write_cases, "judge": judge, "table": table}[options.command](options)
    except CheckError as error:
        print("FAIL {}".format(error))
        print("CODE RATE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
