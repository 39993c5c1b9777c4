#!/usr/bin/env python3
"""Output bytes of two lane builds on the test cases with the input stopped at random points."""

import argparse
import pathlib
import random
import re
import sys


def read_beats(path):
    return [int(line, 16) for line in path.read_text().split()]


def split_at(beats, stops, rng, hold_low, hold_high):
    """End the packet at each stop beat, open another of the same program behind it, and list the holds."""
    out = []
    holds = []
    program = None
    for index, word in enumerate(beats):
        start = bool(word & 0x200)
        end = bool(word & 0x100)
        # A packet that a start beat cuts ends at its last stream byte, as the dispatcher ends it for the lane. The
        # lane takes only whole packets and drops the bytes of a word that no end beat finishes.
        if start and out and not (out[-1] & 0x300):
            out[-1] |= 0x100
        if start:
            program = word & 0xFF
        if index in stops and not start and program is not None:
            holds.append((len(out), rng.randint(hold_low, hold_high)))
            if end or index + 1 == len(beats):
                out.append(word)
            else:
                out.append(word | 0x100)
                out.append(0x200 | program)
            continue
        out.append(word)
    return out, holds


def targeted_stops(beats):
    """Beats after which a stop cuts a code short: the three bytes ahead of each start code prefix (00 00 01) of a
    program and its first two bytes, and byte 8 of a slice where the first seven bits of an 11-bit increment end
    (bytes 8 and 9 of the slice 01 and 1xxxxxxx after a start of 0000, as in split_increment)."""
    streams = {}
    program = None
    for index, word in enumerate(beats):
        if word & 0x200:
            program = word & 0xFF
            continue
        streams.setdefault(program, []).append((index, word & 0xFF))
    stops = set()
    for stream in streams.values():
        data = [byte for _, byte in stream]
        for at in range(len(data) - 2):
            if data[at] == 0 and data[at + 1] == 0 and data[at + 2] == 1:
                stops.update(stream[near][0] for near in range(max(at - 3, 0), at + 2))
                if (at + 9 < len(data) and 0x01 <= data[at + 3] <= 0xAF and data[at + 8] & 0x7F == 0x01
                        and data[at + 9] & 0x80):
                    stops.add(stream[at + 8][0])
    return stops


def prepare(args):
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    total = 0
    for case in sorted(pathlib.Path(args.cases).iterdir()):
        source = case / "input.hex"
        if not source.is_file():
            continue
        beats = read_beats(source)
        if args.targeted:
            stops = targeted_stops(beats)
        else:
            count = max(1, int(len(beats) * args.share))
            stops = set(rng.sample(range(len(beats)), min(count, len(beats))))
        split, holds = split_at(beats, stops, rng, args.hold_low, args.hold_high)
        (out / f"{case.name}.beats").write_text("".join(f"{word:03x}\n" for word in split))
        (out / f"{case.name}.stops").write_text("".join(f"{beat << 12 | cycles:08x}\n" for beat, cycles in holds))
        lines.append(f"{case.name} {out / (case.name + '.beats')} {len(split)} {out / (case.name + '.stops')} {len(holds)}\n")
        total += len(holds)
    (out / "cases.txt").write_text("".join(lines))
    print(f"{len(lines)} cases, {total} stops")


def read_log(path):
    outputs = {}
    ends = {}
    latency = []
    errors = []
    current = ""
    pattern_out = re.compile(r"^OUT (\S+) (\d\d) ([0-9a-f]{2})$")
    pattern_end = re.compile(r"^END (\S+) (\d+) cycles (\d+) of (\d+) beats (\d+) stops$")
    pattern_latency = re.compile(r"^LATENCY (\S+) (\d+) kind (\d) stopped (\d)$")
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = pattern_out.match(line)
        if match:
            outputs.setdefault(match.group(1), []).append(match.group(2) + match.group(3))
            continue
        match = pattern_end.match(line)
        if match:
            ends[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4, 5))
            continue
        match = pattern_latency.match(line)
        if match:
            latency.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4) == "1"))
            continue
        if line.startswith("CASE "):
            current = line.split()[1]
            continue
        if line.startswith(("IDLE ", "STOP ")):
            continue
        if "error" in line.lower():
            errors.append(f"{current}: {line.rsplit(': ', 1)[-1]}")
    return outputs, ends, latency, errors


def lane_streams(entries):
    """Output bytes of each program from a lane's output beats, whose packets begin with the program byte."""
    streams = {}
    program = None
    for entry in entries:
        if entry[0] == "1":
            program = int(entry[2:], 16)
        else:
            streams.setdefault(program, bytearray()).append(int(entry[2:], 16))
    return streams


def model_streams(beats_path):
    """The reference model's output for a lane that takes every beat as it comes: no dispatcher, so neither a close
    nor a switch error, and the rate table at its reset values, as the bench serves the lane."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
    from model.bronzite.chip import Chip

    chip = Chip(1, check_slices=False)
    lane = chip.lanes[0]
    program = None
    data = bytearray()
    for word in read_beats(pathlib.Path(beats_path)):
        if word & 0x200:
            if data:
                lane.packet(program, bytes(data))
            program = word & 0x3F
            data = bytearray()
        else:
            data.append(word & 0xFF)
    if data:
        lane.packet(program, bytes(data))
    return chip.outputs


def compare_model(case, beats_path, entries, stops):
    expected = model_streams(beats_path)
    got = lane_streams(entries)
    for program in sorted(set(expected) | set(got)):
        first = bytes(expected.get(program, b""))
        second = bytes(got.get(program, b""))
        if first != second:
            index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
            print(f"FAIL {case}: program {program} differs from the model at byte {index} ({len(first)} and "
                  f"{len(second)} bytes)")
            return 1
    print(f"PASS {case}: {sum(len(data) for data in got.values())} output bytes equal to the model's, {stops} stops")
    return 0


def compare(args):
    lines = [line.split() for line in pathlib.Path(args.cases_file).read_text().splitlines() if line.strip()]
    cases = [fields[0] for fields in lines]
    beats_paths = {fields[0]: fields[1] for fields in lines}
    before, before_ends, _, before_errors = read_log(args.before)
    after, after_ends, latency, after_errors = read_log(args.after)
    for name, errors in (("release 2.0", before_errors), ("release 2.1", after_errors)):
        for text in sorted(set(errors)):
            print(f"note: the {name} run reported '{text}' {errors.count(text)} times")
    failures = 0
    stops = 0
    for case in cases:
        for name, ends in (("release 2.0", before_ends), ("release 2.1", after_ends)):
            if case not in ends:
                print(f"FAIL {case}: the {name} run did not reach its end")
                failures += 1
            elif ends[case][1] != ends[case][2]:
                print(f"FAIL {case}: the {name} run took {ends[case][1]} of {ends[case][2]} beats")
                failures += 1
        if case not in before_ends or case not in after_ends:
            continue
        stops += after_ends[case][3]
        if case in args.model:
            failures += compare_model(case, beats_paths[case], after.get(case, []), after_ends[case][3])
            continue
        first = before.get(case, [])
        second = after.get(case, [])
        if first != second:
            index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
            print(f"FAIL {case}: output differs at byte {index} ({len(first)} and {len(second)} bytes)")
            failures += 1
        else:
            print(f"PASS {case}: {len(first)} output bytes equal, {after_ends[case][3]} stops")
    kinds = ("decided at once, from the last code", "decided once the bits after the last code arrived",
             "held candidates, from the deciding bits")
    for kind, text in enumerate(kinds):
        values = [value for _, value, was, stopped in latency if was == kind and stopped]
        if values:
            print(f"header latency with fewer than 24 bits after the last code, {text}: {len(values)} headers, "
                  f"at most {max(values)} cycles")
    if failures or not cases:
        print(f"INPUT STOPS FAIL {failures} of {len(cases)} cases")
        return 1
    print(f"INPUT STOPS PASS {len(cases)} cases, {stops} stops, output bytes equal")
    return 0


def idle(args):
    cases = [line.split()[0] for line in pathlib.Path(args.cases_file).read_text().splitlines() if line.strip()]
    pattern_idle = re.compile(r"^IDLE (\S+) judged (\d+) failed (\d+) slowest (\d+)$")
    pattern_stop = re.compile(r"^STOP (\S+) beat (\d+) cycles (\d+) quiet (\d+) parser (\S+) decider (\S+) (.*)$")
    summaries = {}
    stops = []
    for line in pathlib.Path(args.log).read_text(errors="replace").splitlines():
        match = pattern_idle.match(line)
        if match:
            summaries[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
            continue
        match = pattern_stop.match(line)
        if match:
            stops.append(match.groups())
    failures = 0
    for case in cases:
        if case not in summaries:
            print(f"FAIL {case}: the run did not reach its end")
            failures += 1
        elif summaries[case][1]:
            print(f"FAIL {case}: st_idle stayed low in {summaries[case][1]} of {summaries[case][0]} quiet stops")
            failures += 1
        elif summaries[case][0] == 0:
            print(f"PASS {case}: no quiet stop")
        else:
            print(f"PASS {case}: st_idle rose in all {summaries[case][0]} quiet stops, at most "
                  f"{summaries[case][2]} cycles after the lane fell quiet")
    waits = {}
    for case, beat, cycles, quiet, parser, decider, terms in stops:
        print(f"stop {case} beat {beat}: {cycles} cycles, quiet from cycle {quiet}, parser {parser}, "
              f"decider {decider}, {terms}")
        waits[(parser, decider)] = waits.get((parser, decider), 0) + 1
    for (parser, decider), count in sorted(waits.items(), key=lambda item: -item[1]):
        print(f"waits with st_idle low: parser {parser}, decider {decider}: {count} stops")
    if failures or not cases:
        print(f"INPUT STOPS IDLE FAIL {failures} of {len(cases)} cases, {len(stops)} stops with st_idle low")
        return 1
    judged = sum(summary[0] for summary in summaries.values())
    if judged == 0:
        print(f"INPUT STOPS IDLE PASS {len(cases)} cases, no stop long enough for the lane to fall quiet")
        return 0
    slowest = max(summary[2] for summary in summaries.values())
    print(f"INPUT STOPS IDLE PASS {len(cases)} cases, {judged} quiet stops, st_idle at most {slowest} cycles after "
          f"the lane fell quiet")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare")
    making.add_argument("--cases", default="tests/cases")
    making.add_argument("--out", required=True)
    making.add_argument("--seed", type=int, default=1)
    making.add_argument("--share", type=float, default=0.05, help="share of beats followed by a stop")
    making.add_argument("--hold-low", type=int, default=40)
    making.add_argument("--hold-high", type=int, default=400)
    making.add_argument("--targeted", action="store_true",
                        help="stop around every start code prefix and inside every split 11-bit increment")
    judging = commands.add_parser("compare")
    judging.add_argument("--cases-file", required=True)
    judging.add_argument("--before", required=True)
    judging.add_argument("--after", required=True)
    judging.add_argument("--model", action="append", default=[], metavar="CASE",
                         help="compare the newer run of CASE with the reference model instead of the older run")
    waiting = commands.add_parser("idle")
    waiting.add_argument("--cases-file", required=True)
    waiting.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "idle":
        return idle(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
