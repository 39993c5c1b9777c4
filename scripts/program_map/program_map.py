#!/usr/bin/env python3
import argparse
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.generate import FLOOR_CASES, build, floor_case, write_case  # noqa: E402

LANES = 3
PROGRAMS = 64
PACKET_BYTES = 32
IF_CLK_NS = 20.0
LINK_MBPS = 8 * 1000 / IF_CLK_NS
REGISTER_MAP = 0x0100
FLOOR_MBPS = 140.0

# long streams of the three slowest floor kinds, written by the model's generator with each floor case's seed and
# more target pictures, so that the anchors take under a tenth of the bytes
STREAM_PICTURES = {"b_field": 24, "b_interpolated": 56, "mixed": 48}
BUSY_CASES = ["floor_b_field"]
OTHER_CASES = ["floor_b_interpolated", "floor_mixed", "floor_b_field"]
TOTAL_STREAM_BYTES = 280000

# the window opens once every lane has had time to fill, and closes before the first lane runs dry
WARM_UP_SHARE = 1 / 16

# all that the chip holds between its pins and one lane's parser (ingress FIFO, input buffer, prefetch FIFO,
# window), as the floor run of the testbench reference counts it
HELD_BYTES = 300
SEGMENTS = 4

SIMULATOR_NOTE = re.compile(r"^\S+:\d+: warning: ")


class CheckError(Exception):
    pass


@dataclass
class Program:
    number: int
    case: str
    lane: int
    stream: bytes
    expected: list


def case_stream(folder):
    # the stream bytes of program 0, the only program of a floor case, and its output bytes
    stream = bytearray()
    program = None
    for line in (folder / "input.hex").read_text().split():
        word = int(line, 16)
        if word >> 9 & 1:
            program = word & 0xFF
        elif program == 0:
            stream.append(word & 0xFF)
        else:
            raise CheckError("{}: a beat of program {}".format(folder.name, program))
    expected = []
    for line in (folder / "expected.hex").read_text().split():
        word = int(line, 16)
        if word >> 8 != 0:
            raise CheckError("{}: output of program {}".format(folder.name, word >> 8))
        expected.append(word & 0xFF)
    return bytes(stream), expected


def lane_shares(busy_share):
    other = (1.0 - busy_share) / (LANES - 1)
    return [busy_share] + [other] * (LANES - 1)


def assign(cases, shares):
    # programs go to the lane furthest below its share of the bytes so far, each lane taking its cases in turn
    streams = {name: case_stream(cases / name) for name in sorted(set(BUSY_CASES + OTHER_CASES))}
    lists = [BUSY_CASES] + [OTHER_CASES[lane:] + OTHER_CASES[:lane] for lane in range(LANES - 1)]
    taken = [0] * LANES
    lane_bytes = [0] * LANES
    programs = []
    number = 0
    while sum(lane_bytes) < TOTAL_STREAM_BYTES:
        total = sum(lane_bytes) or 1
        lane = min(range(LANES), key=lambda index: (lane_bytes[index] / total - shares[index], index))
        name = lists[lane][taken[lane] % len(lists[lane])]
        taken[lane] += 1
        stream, expected = streams[name]
        programs.append(Program(number, name, lane, stream, expected))
        lane_bytes[lane] += len(stream)
        number += 1
    if number > PROGRAMS:
        raise CheckError("{} programs, more than the chip has".format(number))
    return programs


def lane_packets(programs):
    # each lane's programs one after another, so a lane changes program only at a sequence header
    packets = [[] for _ in range(LANES)]
    for program in programs:
        for start in range(0, len(program.stream), PACKET_BYTES):
            packets[program.lane].append((program.number, program.stream[start:start + PACKET_BYTES]))
    return packets


def paced_order(packets, shares):
    # each packet goes to the lane furthest behind its share of the stream bytes sent, so every lane gets its share
    # evenly and no burst of a lane is longer than a packet
    sent = [0] * LANES
    position = [0] * LANES
    order = []
    while any(position[lane] < len(packets[lane]) for lane in range(LANES)):
        open_lanes = [lane for lane in range(LANES) if position[lane] < len(packets[lane])]
        lane = min(open_lanes, key=lambda index: (sent[index] / shares[index], index))
        order.append(lane)
        sent[lane] += len(packets[lane][position[lane]][1])
        position[lane] += 1
    return order


def random_order(packets, shares, rng):
    # each packet's lane drawn on its own, with the lane's share as its chance
    position = [0] * LANES
    order = []
    while any(position[lane] < len(packets[lane]) for lane in range(LANES)):
        open_lanes = [lane for lane in range(LANES) if position[lane] < len(packets[lane])]
        lane = rng.choices(open_lanes, weights=[shares[index] for index in open_lanes])[0]
        order.append(lane)
        position[lane] += 1
    return order


def write_inputs(options):
    shares = lane_shares(options.share)
    programs = assign(options.cases, shares)
    packets = lane_packets(programs)
    if options.order == "paced":
        order = paced_order(packets, shares)
    else:
        order = random_order(packets, shares, random.Random(options.seed))

    # beats: lane << 10 | start << 9 | end << 8 | data
    beats = []
    position = [0] * LANES
    exhausted = None
    for lane in order:
        number, data = packets[lane][position[lane]]
        position[lane] += 1
        beats.append(lane << 10 | 1 << 9 | number)
        beats += [lane << 10 | int(index == len(data) - 1) << 8 | byte for index, byte in enumerate(data)]
        if exhausted is None and position[lane] == len(packets[lane]):
            exhausted = len(beats) - 1
    first = int(len(beats) * WARM_UP_SHARE)
    last = exhausted
    if last - first < 16 * HELD_BYTES:
        raise CheckError("a window of {} beats is too short".format(last - first))

    out = options.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "beats.hex").write_text("".join("{:03x}\n".format(word) for word in beats))
    writes = [(REGISTER_MAP + program.number, program.lane) for program in programs
              if program.lane != program.number % LANES]
    (out / "config.hex").write_text("".join("{:08x}\n".format(address << 16 | data) for address, data in writes))
    (out / "expected.hex").write_text("".join("{:04x}\n".format(program.number << 8 | byte)
                                              for program in programs for byte in program.expected))
    lines = ["order {}".format(options.order), "seed {}".format(options.seed),
             "busy share {:.4f}".format(options.share), "beats {}".format(len(beats)),
             "window {} {}".format(first, last)]
    for lane in range(LANES):
        names = [program.case for program in programs if program.lane == lane]
        lines.append("lane {} programs {} stream bytes {} cases {}".format(
            lane, len(names), sum(len(program.stream) for program in programs if program.lane == lane),
            ",".join(sorted(set(names)))))
    (out / "plan.txt").write_text("\n".join(lines) + "\n")
    expected = sum(len(program.expected) for program in programs)
    marks = [first + (last - first) * index // SEGMENTS for index in range(SEGMENTS + 1)]
    (out / "run.txt").write_text("{} {} {} {} {} {} {} {}\n".format(
        options.name, out / "beats.hex", len(beats), out / "config.hex", len(writes), out / "expected.hex", expected,
        " ".join(str(mark) for mark in marks)))
    return 0


def write_streams(options):
    for index, (name, kind, _, summary) in enumerate(FLOOR_CASES):
        if kind in STREAM_PICTURES:
            case = floor_case(name, kind, STREAM_PICTURES[kind], summary, 2500 + index)
            config, beats, chip, _, _ = build(case)
            write_case(options.out / name, config, beats, chip)
    return 0


@dataclass
class Segment:
    first_ns: float
    last_ns: float
    beats: int
    stream_bytes: int
    ready_low: int

    def mbps(self):
        return 8 * 1000 * self.beats / (self.last_ns - self.first_ns)


@dataclass
class Result:
    name: str
    beats: int = 0
    segments: list = field(default_factory=list)
    lane_bytes: tuple = ()
    compared: int = 0
    mismatches: int = 0
    missing: int = 0
    taken: int = 0
    ended: bool = False


def read_log(path):
    if not path.is_file():
        raise CheckError("no simulation log {}".format(path))
    results = {}
    current = None
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if SIMULATOR_NOTE.match(line) or not words:
            continue
        if words[0] != "PROGRAM_MAP" or len(words) < 2:
            raise CheckError("{}:{}: unparsed line: {}".format(path, number, line))
        try:
            kind = words[1]
            if kind == "RUN":
                current = Result(words[2], beats=int(words[3]))
                results[current.name] = current
            elif kind == "SEGMENT":
                if int(words[2]) != len(current.segments) or len(words) != 8:
                    raise ValueError(line)
                current.segments.append(Segment(float(words[3]), float(words[4]), *map(int, words[5:8])))
            elif kind == "LANES":
                current.lane_bytes = tuple(int(word) for word in words[2:])
                if len(current.lane_bytes) != LANES:
                    raise ValueError(line)
            elif kind == "END":
                if words[2] != current.name:
                    raise ValueError(line)
                current.taken, current.compared, current.mismatches, current.missing = map(int, words[3:7])
                current.ended = True
            elif kind == "DONE":
                done = True
            elif kind == "FAIL":
                raise CheckError("{}:{}: {}".format(path, number, line))
            else:
                raise ValueError(line)
        except (ValueError, IndexError, AttributeError):
            raise CheckError("{}:{}: unparsed line: {}".format(path, number, line))
    if not done:
        raise CheckError("{}: the simulation did not finish".format(path))
    return results


def read_plan(folder):
    plan = {}
    for line in (folder / "plan.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "window":
            plan["window"] = (int(words[1]), int(words[2]))
        elif words[:2] == ["busy", "share"]:
            plan["share"] = float(words[2])
        elif words[0] in ("order", "seed", "beats"):
            plan[words[0]] = words[1]
    return plan


def judge(options):
    results = read_log(options.log)
    failures = []
    for spec in options.run:
        name, folder, verdict = spec.split(":")
        plan = read_plan(Path(folder))
        result = results.get(name)
        if result is None or not result.ended or len(result.segments) != SEGMENTS:
            raise CheckError("run {} did not reach its end".format(name))
        first, last = plan["window"]
        segments = result.segments
        beats = sum(segment.beats for segment in segments)
        if beats != last - first:
            raise CheckError("{}: {} beats in the window, {} planned".format(name, beats, last - first))
        window = Segment(segments[0].first_ns, segments[-1].last_ns, beats,
                         sum(segment.stream_bytes for segment in segments),
                         sum(segment.ready_low for segment in segments))
        span_ns = window.last_ns - window.first_ns
        mbps = window.mbps()
        parts = [segment.mbps() for segment in segments]
        tolerance = HELD_BYTES / beats
        print("{}: {} order, seed {}, busiest lane {:.1%} of the stream, offered {:.1f} Mb/s".format(
            name, plan["order"], plan["seed"], plan["share"], LINK_MBPS))
        print("  window: beats {} to {} of {}, {:.1f} us, {} beats, {} stream bytes, {:.0f} times the {} bytes that "
              "the chip holds for one lane".format(first, last, plan["beats"], span_ns / 1000, beats,
                                                  window.stream_bytes, beats / HELD_BYTES, HELD_BYTES))
        print("  input rate {:.1f} Mb/s of packets, {:.1f} Mb/s of stream".format(
            mbps, 8 * 1000 * window.stream_bytes / span_ns))
        print("  quarters of the window: {} Mb/s, spread {:.1f} Mb/s".format(
            ", ".join("{:.1f}".format(part) for part in parts), max(parts) - min(parts)))
        for lane, count in enumerate(result.lane_bytes):
            lane_mbps = 8 * 1000 * count / span_ns
            print("  lane {}: {:.1%} of the stream, {:.1f} Mb/s, {:.1%} of the floor rate".format(
                lane, count / window.stream_bytes, lane_mbps, lane_mbps / FLOOR_MBPS))
        edges = beats + window.ready_low
        print("  in_ready low at {} of {} if_clk edges ({:.2%}, {:.1f} us)".format(
            window.ready_low, edges, window.ready_low / edges, window.ready_low * IF_CLK_NS / 1000))
        print("  output: {} bytes compared, {} wrong, {} missing".format(
            result.compared, result.mismatches, result.missing))
        print("FIGURE {} {:.1f}".format(options.figure.get(name, name), mbps))
        if result.taken != result.beats or result.beats != int(plan["beats"]):
            failures.append("{}: {} of {} beats taken".format(name, result.taken, plan["beats"]))
        if result.mismatches or result.missing or result.compared == 0:
            failures.append("{}: {} wrong and {} missing output bytes".format(name, result.mismatches, result.missing))
        floor = LINK_MBPS * (1 - tolerance)
        if verdict == "full":
            print("  must reach {:.1f} Mb/s, the offered rate less {} refused beats in {}".format(
                floor, HELD_BYTES, beats))
            if mbps < floor:
                failures.append("{}: {:.1f} Mb/s, under the {:.1f} Mb/s required".format(name, mbps, floor))
        elif verdict == "measure":
            print("  measured, {} the offered rate".format("under" if window.ready_low else "at"))
        else:
            raise CheckError("unknown verdict {}".format(verdict))
    for failure in failures:
        print("FAIL " + failure)
    print("PROGRAM MAP {}".format("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Input rate of the chip with floor streams at the map limit.")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("streams", help="write the long floor streams and their output")
    writing.add_argument("--out", type=Path, required=True)
    inputs = commands.add_parser("inputs", help="write the beats, map and expected output of one run")
    inputs.add_argument("--cases", type=Path, required=True, help="the folder that streams wrote")
    inputs.add_argument("--name", required=True)
    inputs.add_argument("--order", choices=("paced", "random"), required=True)
    inputs.add_argument("--share", type=float, required=True, help="the busiest lane's share of the stream")
    inputs.add_argument("--seed", type=int, default=1)
    inputs.add_argument("--out", type=Path, required=True)
    judging = commands.add_parser("judge", help="print the rates of each run and check them")
    judging.add_argument("--log", type=Path, required=True)
    judging.add_argument("--run", action="append", required=True, help="NAME:FOLDER:full|measure")
    judging.add_argument("--figure", action="append", default=[], help="NAME:FIGURE")
    options = parser.parse_args(argv)
    try:
        if options.command == "streams":
            return write_streams(options)
        if options.command == "inputs":
            return write_inputs(options)
        options.figure = dict(item.split(":") for item in options.figure)
        return judge(options)
    except CheckError as error:
        print("FAIL {}".format(error))
        print("PROGRAM MAP FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
