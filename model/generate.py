import argparse
import random
import sys
import textwrap
from dataclasses import dataclass, field, replace
from pathlib import Path

from model.bronzite.bits import bits_to_bytes, bytes_to_bits, unsigned
from model.bronzite.chip import Beat, RegisterWrite, run_case, expected_words, COUNTER_NAMES
from model.bronzite.chip import REGISTER_MAP, REGISTER_RATE, REGISTER_CONTROL, NUM_LANES, LANE_COUNTS
from model.bronzite.chip import CONTROL_INTERFACE_RESET
from model.bronzite.streams import FLOOR_PICTURE_TYPES, START_CODE_ZEROS, Mix, PictureSpec, StreamSpec, StreamWriter
from model.bronzite.syntax import PICTURE_I, PICTURE_P, PICTURE_B, TOP_FIELD, BOTTOM_FIELD, FRAME_PICTURE
from model.bronzite.streams import extension_of
from model.bronzite.syntax import Picture, parse_slice

PACKET_BYTES = 32
START_CODE_PREFIX = b"\x00\x00\x01"
SEQUENCE_END = START_CODE_PREFIX + b"\xb7"
CUT_USER_DATA = START_CODE_PREFIX + bytes([0xB2, 0x42, 0x54, 0x52, 0x24])
INTERFACE_RESET = RegisterWrite(REGISTER_CONTROL, CONTROL_INTERFACE_RESET | 1)

# codes that table B-15 leaves without an entry, less their last bit where it is free
INVALID_TABLE_ONE = ["000000010000", "000000010011", "000000010100", "000000011000", "000000011011",
                     "000000011101", "0000000010111", "0000000011000", "0000000011001", "0000000011010"]


@dataclass
class Program:
    number: int
    spec: StreamSpec
    seed: int
    faults: tuple = ()
    rate: tuple = None
    packet_bytes: int = PACKET_BYTES
    unit_cut: float = 0.5
    split_start_codes: bool = False
    end_at_slices: bool = False
    tail: bytes = b""


@dataclass
class Packet:
    program: int
    data: bytes


@dataclass
class Case:
    name: str
    summary: str
    programs: list
    order: str = "random"
    config: list = field(default_factory=list)
    seed: int = 1


# picture sequences in coding order

def frame(picture_type, **options):
    return PictureSpec(picture_type, FRAME_PICTURE, **options)


def field_pair(first_type, second_type, **options):
    return [PictureSpec(first_type, TOP_FIELD, **options), PictureSpec(second_type, BOTTOM_FIELD, **options)]


def frame_gop(closed=False, **options):
    pictures = [frame(PICTURE_I, **options), frame(PICTURE_P, **options),
                frame(PICTURE_B, backward_only=closed, **options),
                frame(PICTURE_B, backward_only=closed, **options),
                frame(PICTURE_P, **options), frame(PICTURE_B, **options)]
    if closed:
        pictures = [pictures[0], pictures[2], pictures[3], pictures[1], pictures[5], pictures[4]]
    return (closed, pictures)


def concealment_gop():
    # concealment vectors in I pictures only
    closed, pictures = frame_gop()
    return closed, [replace(pictures[0], concealment_motion_vectors=1)] + pictures[1:]


def missing_extension_gop():
    # the last P picture has no picture coding extension, so its slices are copied
    closed, pictures = concealment_gop()
    return closed, pictures + [frame(PICTURE_P, extension=False)]


def field_gop(closed=False, **options):
    pictures = (field_pair(PICTURE_I, PICTURE_P, **options)
                + field_pair(PICTURE_B, PICTURE_B, backward_only=closed, **options)
                + field_pair(PICTURE_P, PICTURE_P, **options)
                + field_pair(PICTURE_B, PICTURE_B, **options))
    return (closed, pictures)


TYPICAL = Mix(convertible=0.3, small_residual=0.7)


def typical_stream(width=96, height=64, gops=1, fields=False, **mix_options):
    mix = replace(TYPICAL, **mix_options)
    if fields:
        sequence = [field_gop(closed=index == 0, f_code=((3, 2), (3, 2))) for index in range(gops)]
    else:
        sequence = [frame_gop(closed=index == 0, f_code=((3, 3), (2, 2))) for index in range(gops)]
    return StreamSpec(width=width, height=height, gops=sequence, mix=mix, slices_per_row=1)


# packets and their order

def packetize(stream, rng, largest=PACKET_BYTES, unit_cut=0.5, forced=()):
    # packets of up to 32 bytes; about half of the units start a packet of their own.
    # A forced cut ends a packet inside a start code prefix, which the cut before a prefix would otherwise move.
    starts = set()
    index = stream.find(START_CODE_PREFIX)
    while index >= 0:
        starts.add(index)
        index = stream.find(START_CODE_PREFIX, index + 3)
    packets = []
    position = 0
    while position < len(stream):
        size = largest if rng.random() < 0.7 else rng.randint(1, largest)
        end = min(len(stream), position + size)
        for cut in range(position + 1, end):
            if cut in starts and rng.random() < unit_cut:
                end = cut
                break
        for start in range(end - 3, end):
            if start in starts:
                end = start if start > position else start + 4
                break
        for cut in forced:
            if position < cut <= end or (end < cut < end + 4 and cut - 2 in starts and cut - position <= largest):
                end = cut
                break
        packets.append(stream[position:end])
        position = end
    return packets


def schedule(packets, order, rng, lane_of):
    # per lane, a program may only take over at a packet that begins with a start code
    queues = {program: list(packets[program]) for program in packets}
    if order == "sequential":
        return [Packet(program, data) for program in sorted(queues) for data in queues[program]]
    if order == "rotation":
        # one packet of each program in turn; every program must have a lane of its own
        result = []
        while any(queues.values()):
            result += [Packet(program, queues[program].pop(0)) for program in sorted(queues) if queues[program]]
        return result

    lanes = {}
    for program in queues:
        lanes.setdefault(lane_of(program), []).append(program)
    current = {lane: None for lane in lanes}
    sent = {program: 0 for program in queues}

    paused = None
    resume_after = 0
    if order == "pause":
        paused = min(queues)
        resume_after = len(queues[paused]) // 3
        while queues[paused][resume_after][:3] == START_CODE_PREFIX:
            resume_after += 1

    def blocked(program):
        return (program == paused and sent[program] >= resume_after
                and any(queues[other] for other in queues if other != paused))

    def mid_unit(program):
        return program is not None and queues[program] and queues[program][0][:3] != START_CODE_PREFIX

    def choices(lane):
        if mid_unit(current[lane]):
            return [] if blocked(current[lane]) else [current[lane]]
        return [program for program in lanes[lane] if queues[program] and not blocked(program)]

    result = []
    while any(queues.values()):
        lane = rng.choice([lane for lane in sorted(lanes) if choices(lane)])
        candidates = choices(lane)
        if current[lane] in candidates and (len(candidates) == 1 or rng.random() < 0.6):
            program = current[lane]
        else:
            program = rng.choice(candidates)
        result.append(Packet(program, queues[program].pop(0)))
        sent[program] += 1
        current[lane] = program
    return result


def beats_of(packet):
    beats = [Beat(1, 0, packet.program)]
    for index, byte in enumerate(packet.data):
        last = index == len(packet.data) - 1
        beats.append(Beat(0, int(last), byte))
    return beats


def series(items):
    words = [str(item) for item in items]
    if len(words) < 2:
        return "".join(words)
    return "{} and {}".format(", ".join(words[:-1]), words[-1])


def number_word(value):
    return {3: "three", 4: "four", 5: "five"}[value]


def rate_writes(program, budget, size, base):
    address = REGISTER_RATE + 4 * program
    return [RegisterWrite(address, budget), RegisterWrite(address + 1, size), RegisterWrite(address + 2, base)]


# floor cases: 1920-wide pictures of two macroblock rows, a full-row slice per row, on lane 0 alone

FLOOR_WIDTH = 1920
FLOOR_HEIGHT = 32

FLOOR_CASES = [
    ("floor_p", "p_zero", 6, "P macroblocks with address increment 1, MC not coded and a zero vector (6 bits in "
     "4 codes), which the decider converts."),
    ("floor_b_backward", "b_backward", 6, "B macroblocks backward not coded with a zero vector (6 bits in 4 "
     "codes), which the decider converts."),
    ("floor_b_forward", "b_forward", 5, "B macroblocks forward not coded with a zero vector (7 bits in 4 codes), "
     "which the decider converts."),
    ("floor_b_interpolated", "b_interpolated", 5, "B macroblocks interpolated not coded with zero vectors (7 "
     "bits in 6 codes), which the decider converts."),
    ("floor_p_vector", "p_vector", 6, "P macroblocks MC not coded with a constant vertical vector of one half "
     "sample (6 bits in 4 codes after the first of each slice), which are never converted."),
    ("floor_b_alternate", "b_alternate", 6, "B macroblocks not coded with zero vectors, backward and forward in "
     "turn (6 and 7 bits in 4 codes), which are never converted."),
    ("floor_b_field", "b_field", 3, "B macroblocks interpolated not coded with field motion in pictures with "
     "frame_pred_frame_dct 0 (17 bits in 15 codes), which are never converted."),
    ("floor_mixed", "mixed", 6, "B macroblocks not coded in pairs, interpolated then backward, so that the "
     "second of each pair is converted and the next one is emitted after it."),
    ("floor_skip", "skip", 16, "P macroblocks of 6 bits after skip runs of 33 macroblocks (one escape) in even "
     "rows and of 66 (two escapes) in odd rows, the last run of each slice ending in its last column."),
    ("floor_single", "single", 8, "P pictures whose rows begin with seven slices of one macroblock each (44 to "
     "48 bits a unit), followed by a slice of two macroblocks for the rest of the row."),
]


def floor_case(name, kind, count, summary, seed):
    # one I picture, a P anchor of two macroblocks a slice ahead of B targets, then the target pictures
    field_motion = kind == "b_field"
    options = dict(f_code=((1, 1), (1, 1)))
    pictures = [frame(PICTURE_I, frame_pred_frame_dct=1, floor="intra", **options)]
    target_type = FLOOR_PICTURE_TYPES[kind]
    if target_type == PICTURE_B:
        pictures.append(frame(PICTURE_P, frame_pred_frame_dct=1, floor="anchor", **options))
    pictures += [frame(target_type, frame_pred_frame_dct=int(not field_motion), floor=kind,
                       single_slices=7 if kind == "single" else 0, **options)] * count
    spec = StreamSpec(width=FLOOR_WIDTH, height=FLOOR_HEIGHT, progressive=not field_motion, slices_per_row=1,
                      gops=[(False, pictures)], mix=Mix(skip=0.0, shortest=True))
    anchors = "an I and a P picture" if target_type == PICTURE_B else "an I picture"
    text = "Program 0 on lane 0 alone, {} of 1920x32 ahead of {} {} pictures. {}".format(
        anchors, count, "B" if target_type == PICTURE_B else "P", summary)
    return Case(name, text, [Program(0, spec, seed, rate=(0, 0, 0))], order="sequential", seed=seed)


# the cases

def cases(lanes=NUM_LANES):
    result = []

    workload_programs = []
    for number in range(8):
        fields = number % 4 == 3
        spec = typical_stream(width=48 + 16 * (number % 3), height=32 if fields else 48, fields=fields)
        workload_programs.append(Program(number, spec, 100 + number, rate=(0, 0, 2 + number)))
    result.append(Case("workload", "Eight programs over {} lanes, packets in random lane order.".format(
        number_word(lanes)), workload_programs, seed=11))

    saturate_programs = [Program(number, typical_stream(width=64, height=32, fields=number == 2), 200 + number,
                                 rate=(0, 0, 4)) for number in range(lanes)]
    result.append(Case("saturate", "One program per lane, every packet of lane 0 first, then lane {}.".format(
        series(range(1, lanes))), saturate_programs, order="sequential", seed=12))

    # program 0 alone on lane 0, every macroblock in the shortest codes, so that the floor run saturates that lane
    floor_pictures = [frame(picture_type, frame_pred_frame_dct=1, f_code=((1, 1), (1, 1)))
                      for picture_type in [PICTURE_I, PICTURE_P] + [PICTURE_B] * 34]
    floor_spec = StreamSpec(width=720, height=48, progressive=True, slices_per_row=1, gops=[(False, floor_pictures)],
                            mix=Mix(skip=0.0, shortest=True))
    result.append(Case("floor", "Program 0 on lane 0 alone, an I, a P and 34 B pictures of 720x48 in which every "
                       "macroblock takes the shortest code of each element.",
                       [Program(0, floor_spec, 1500, rate=(0, 0, 0))], order="sequential", seed=25))

    for index, (name, kind, count, summary) in enumerate(FLOOR_CASES):
        result.append(floor_case(name, kind, count, summary, 2500 + index))

    split_pictures = [frame(PICTURE_I, frame_pred_frame_dct=1, floor="intra", f_code=((1, 1), (1, 1)))]
    split_pictures += [frame(PICTURE_P, frame_pred_frame_dct=1, floor="split", f_code=((1, 1), (1, 1)))] * 4
    split_spec = StreamSpec(width=FLOOR_WIDTH, height=FLOOR_HEIGHT, progressive=True, slices_per_row=1,
                            gops=[(False, split_pictures)], mix=Mix(skip=0.0, shortest=True))
    result.append(Case("split_increment", "Program 0 on lane 0 alone, an I picture of 1920x32 ahead of 4 P "
                       "pictures of shortest macroblocks with a full-row slice per row. The fifth increment of "
                       "each slice is an 11-bit code of 26 to 33 whose first seven bits end slice byte 8.",
                       [Program(0, split_spec, 2600, rate=(0, 0, 0))], order="sequential", seed=2600))

    # damaged slices, each cut by the next slice's start code: the increment of 26 to 33 after its first 8, 9 or 10
    # bits, where the first seven end slice byte 8, and the second macroblock, which follows a skip and so codes its
    # vertical vector of one half sample in full at f_code 5, right after its vertical motion code, so that its 4-bit
    # residual would run 1 bit into the start code prefix
    cut_pictures = [frame(PICTURE_I, frame_pred_frame_dct=1, floor="intra", f_code=((1, 1), (1, 1)))]
    cut_pictures += [frame(PICTURE_P, frame_pred_frame_dct=1, floor="split", f_code=((1, 1), (1, 1)), cut=(4, bits))
                     for bits in (8, 9, 10, 8, 9, 10)]
    cut_spec = StreamSpec(width=FLOOR_WIDTH, height=FLOOR_HEIGHT, progressive=True, slices_per_row=1,
                          gops=[(False, cut_pictures)], mix=Mix(skip=0.0, shortest=True))
    result.append(Case("cut_increment", "Program 0 on lane 0 alone, an I picture of 1920x32 ahead of 6 P pictures as "
                       "in split_increment, whose first slice is cut by the next start code after the first 8, 9 or "
                       "10 bits of its 11-bit increment.", [Program(0, cut_spec, 2601, rate=(0, 0, 0))],
                       order="sequential", seed=2601))

    residual_pictures = [frame(PICTURE_I, frame_pred_frame_dct=1, floor="intra", f_code=((1, 1), (1, 1)))]
    residual_pictures += [frame(PICTURE_P, frame_pred_frame_dct=1, floor="vector_split", f_code=((1, 5), (1, 1)),
                                cut=(1, 11))] * 6
    residual_spec = StreamSpec(width=FLOOR_WIDTH, height=FLOOR_HEIGHT, progressive=True, slices_per_row=1,
                               gops=[(False, residual_pictures)], mix=Mix(skip=0.0, shortest=True))
    result.append(Case("cut_residual", "Program 0 on lane 0 alone, an I picture of 1920x32 ahead of 6 P pictures "
                       "with a vertical f_code of 5 and the increments of split_increment, whose second macroblock follows "
                       "a skip and codes a vertical vector of one half sample. The first slice of each is cut by the "
                       "next start code right after that macroblock's vertical motion code, 3 bits before the "
                       "prefix, so that its 4-bit residual would run into it.",
                       [Program(0, residual_spec, 2602, rate=(0, 0, 0))], order="sequential", seed=2602))

    streams_programs = [
        Program(0, StreamSpec(width=96, height=32, gops=[frame_gop(f_code=((8, 5), (7, 5)))],
                              mix=replace(TYPICAL, worst_case=0.05, quant=0.45, convertible=0.4,
                                          field_motion=0.35, escape=0.08)), 300, rate=(0, 0, 8)),
        Program(1, StreamSpec(width=96, height=64, gops=[field_gop(f_code=((5, 4), (6, 4)))],
                              mix=replace(TYPICAL, opposite_parity=0.4, motion_16x8=0.25, quant=0.45,
                                          convertible=0.4, coefficients=1.5, decoy=0.3)), 301, rate=(0, 0, 8)),
        Program(2, StreamSpec(width=80, height=32, gops=[(False, [frame(PICTURE_I), frame(PICTURE_P),
                                                                   frame(PICTURE_P)]
                                                          + field_pair(PICTURE_P, PICTURE_P))],
                              mix=replace(TYPICAL, dual_prime=0.35, motion_16x8=0.3, zero_vector=0.5,
                                          not_coded=0.4, coefficients=1.5, decoy=0.3, quant=0.45)), 302,
                rate=(0, 0, 8)),
        Program(3, StreamSpec(width=720, height=16, progressive=True, first_column_escape=True,
                              gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1, intra_vlc_format=1,
                                                   concealment_motion_vectors=1, intra_dc_precision=2,
                                                   q_scale_type=1, alternate_scan=1, sweep=True),
                                             frame(PICTURE_P, frame_pred_frame_dct=1, intra_dc_precision=2,
                                                   sweep=True),
                                             frame(PICTURE_B, frame_pred_frame_dct=1, intra_dc_precision=1,
                                                   sweep=True),
                                             frame(PICTURE_P, frame_pred_frame_dct=1, intra_dc_precision=3,
                                                   single_slices=33)])],
                              mix=replace(TYPICAL, skip=0.35, skip_run=20, convertible=0.5, not_coded=0.5,
                                          coefficients=1.0)), 303, rate=(0, 0, 3)),
        Program(4, StreamSpec(width=96, height=64, slices_per_row=1, gops=[(False, [frame(PICTURE_I)] + field_pair(PICTURE_P, PICTURE_P)
                                                          + [frame(PICTURE_P)] + field_pair(PICTURE_P, PICTURE_P))],
                              mix=replace(TYPICAL, quant=0.5, convertible=0.45, not_coded=0.45, decoy=0.3,
                                          coefficients=1.0, motion_16x8=0.3)), 304, rate=(0, 0, 8)),
    ]
    result.append(Case("streams", "Syntax coverage: frame and field pictures, escapes, worst-case macroblocks, "
                       "four-vector B, quantiser moves, equal-vector B and field P conversions, dual prime, 16x8, "
                       "every address increment from 1 to 33 and every code of tables B-14 and B-15.",
                       streams_programs, seed=13))

    emergency_programs = [
        Program(0, StreamSpec(width=64, height=32, gops=[frame_gop(closed=True), frame_gop(closed=True)]),
                400, rate=(1, 4, 2)),
        Program(1, StreamSpec(width=48, height=32, gops=[field_gop(closed=True)]), 401, rate=(2, 3, 0)),
        Program(2, StreamSpec(width=48, height=32, progressive=True,
                              gops=[frame_gop(closed=True, frame_pred_frame_dct=1)]), 402, rate=(1, 1, 0)),
        Program(3, typical_stream(width=48, height=32), 403, rate=(0, 0, 2)),
    ]
    result.append(Case("emergency", "Emergency B pictures inside closed GOPs, in frame and field pictures. Program 3 has none.",
                       emergency_programs, seed=14))

    # program 1 alone on lane 1 and the last lane free, so that program 1 can move there
    free_lane = lanes - 1
    remap_numbers = [0, 1] + [number for number in range(2, 4 * lanes) if number % lanes not in (1, free_lane)][:2]
    remap_programs = [Program(number, typical_stream(width=64, height=32, fields=index == 2), 500 + number,
                              rate=(0, 0, 3)) for index, number in enumerate(remap_numbers)]
    result.append(Case("remap", "Programs {} on lanes {}, so lane {} is free for a move.".format(
        series(remap_numbers), series(sorted({number % lanes for number in remap_numbers})), free_lane),
        remap_programs, seed=15))

    # program 0 alone on lane 0, so that its pause leaves the lane without input
    egress_numbers = [0] + [number for number in range(1, 4 * lanes) if number % lanes][:4]
    egress_programs = [Program(number, typical_stream(width=48, height=32), 600 + number, rate=(0, 0, 2))
                       for number in egress_numbers]
    result.append(Case("egress", "Program 0 stops a third of the way in, mid-unit, until the others are done.",
                       egress_programs, order="pause", seed=16))

    result.append(Case("reset", "Programs 0 to 3, the traffic before a reset.",
                       [Program(number, typical_stream(width=48, height=32), 700 + number, rate=(0, 0, 2))
                        for number in range(4)], seed=17))
    result.append(Case("reset_second", "Programs 8 to 11, the traffic after a reset.",
                       [Program(number, typical_stream(width=48, height=32), 800 + number, rate=(0, 0, 2))
                        for number in range(8, 12)], seed=18))

    result.append(Case("cut_prefix", "Program 0 on lane 0 alone, a sequence of one I picture and a user data unit, "
                       "whose packet ends in the next start code prefix without an end beat. An interface soft "
                       "reset cuts that packet, and the next packet begins a new sequence of one I picture.",
                       [Program(0, StreamSpec(width=48, height=32, gops=[(True, [frame(PICTURE_I)])], mix=TYPICAL,
                                              slices_per_row=1), 1600, rate=(0, 0, 2))],
                       order="sequential", seed=26))

    # program 0 at RATE_BASE 255 without a budget, so that the new lane's rewriting of its P slices shows, and a
    # picture of program {lanes} on the same lane after the cut
    cut_header_options = dict(frame_pred_frame_dct=1, f_code=((2, 2), (1, 1)))
    cut_header_spec = StreamSpec(width=64, height=80, progressive=True, slices_per_row=1,
                                 gops=[(False, [frame(PICTURE_I, floor="intra", **cut_header_options),
                                                frame(PICTURE_P, **cut_header_options)])],
                                 mix=replace(TYPICAL, convertible=0.8))
    follower_spec = StreamSpec(width=16, height=16, progressive=True,
                               gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1)])])
    result.append(Case(CUT_HEADER_CASE, "Program 0 on lane 0 at RATE_BASE 255 without a budget, an I and a P "
                       "picture of 64x80. The packet of the second P slice ends after the first byte of its 15-bit "
                       "header without an end beat. An interface soft reset cuts that packet, and the next packets "
                       "hold the picture's three other slices and the sequence end code. Program {} then sends a "
                       "picture of 16x16 on lane 0.".format(lanes),
                       [Program(0, cut_header_spec, 1700, rate=(0, 0, 255)), Program(lanes, follower_spec, 1701)],
                       order="sequential", seed=27))

    # every slice header with intra_slice_flag 1, and half of the P slices cut inside their extra_bit_slice steps
    cut_extra_spec = StreamSpec(width=48, height=16 * 2 * len(CUT_EXTRA_PLAN), progressive=True, slices_per_row=1,
                                gops=[(False, [frame(PICTURE_I, floor="intra", **cut_header_options),
                                               frame(PICTURE_P, **cut_header_options)])],
                                mix=replace(TYPICAL, convertible=0.9, not_coded=0.8))
    result.append(Case(CUT_EXTRA_CASE, "Program 0 on lane 0 alone at RATE_BASE 255 without a budget, an I and a P "
                       "picture of 48x320 with a slice a row, every slice header with intra_slice_flag 1 and up to 7 "
                       "extra_information_slice bytes. Each even P slice holds only header bits up to the next "
                       "slice's start code, which begins at an extra_bit_slice on a byte boundary, inside the nine "
                       "bits of an extra_bit_slice of 1 and its byte at each of the eight bit phases, or right after "
                       "a whole header of one extra byte. The odd P slices are whole.",
                       [Program(0, cut_extra_spec, 1806, rate=(0, 0, 255))], order="sequential", seed=28))

    # programs 0 and {lanes} share lane 0 and programs 1 and {lanes + 1} share lane 1, so that program 0 can leave
    # lane 0 after switches there and open again on lane 1 after switches there
    reopen_programs = [Program(0, typical_stream(width=48, height=32, gops=2), 1400, rate=(0, 0, 2))]
    reopen_programs += [Program(number, typical_stream(width=32, height=32), 1400 + number, rate=(0, 0, 2))
                        for number in (lanes, 1, lanes + 1)]
    result.append(Case("reopen", "Programs 0 and {} on lane 0, programs 1 and {} on lane 1.".format(lanes, lanes + 1),
                       reopen_programs, seed=24))

    # Program 0 shares lane 0 with programs 1 and 2 and stops after a P slice of zero-vector macroblocks without
    # residual, so that the decider holds its last macroblock until the bits after it arrive. Each of the other
    # two can move off the lane at its packet after its sequence header, the second while program 0 pauses just
    # after such a macroblock in the middle of the next slice, 9 bytes after its start code.
    move_options = dict(frame_pred_frame_dct=1, f_code=((1, 1), (1, 1)))
    move_spec = StreamSpec(width=320, height=32, progressive=True, slices_per_row=1,
                           gops=[(False, [frame(PICTURE_I, floor="intra", **move_options),
                                          frame(PICTURE_P, floor="p_zero", **move_options)])],
                           mix=Mix(skip=0.0, shortest=True))
    mover_spec = replace(move_spec, width=48, height=16,
                         gops=[(False, [frame(PICTURE_I, floor="intra", **move_options)])])
    move_programs = [Program(0, move_spec, 1600, rate=(0, 0, 0))]
    move_programs += [Program(number, mover_spec, 1600 + number, rate=(0, 0, 0)) for number in (1, 2)]
    result.append(Case(HELD_MOVE_CASE, "Programs 0, 1 and 2 on lane 0. Programs 1 and 2 send a sequence header "
                       "each, program 0 an I picture and the first slice of a P picture of zero-vector macroblocks "
                       "without residual, program 1 the rest of its stream, program 0 the rest of its own and "
                       "program 2 the rest of its stream.", move_programs, order="held_move",
                       config=[RegisterWrite(REGISTER_MAP + number, 0) for number in range(3)], seed=26))

    errors_programs = [
        Program(1, typical_stream(width=64, height=32), 901, faults=("vlc", "coefficients", "escape_level"),
                rate=(0, 0, 2)),
        Program(2, StreamSpec(width=64, height=32, gops=[missing_extension_gop()]), 902,
                faults=("marker", "escape_level_min", "start_code"), rate=(0, 0, 2)),
        Program(3, replace(typical_stream(width=48, height=32), emulate_reserved=True), 903, rate=(0, 0, 2)),
        Program(4, StreamSpec(width=48, height=32, slices_per_row=1,
                              gops=[(False, [frame(PICTURE_I, intra_vlc_format=1)] * 6 + [frame(PICTURE_I)])],
                              mix=replace(Mix(), coefficients=0.5)), 904,
                faults=tuple("code_one:" + code for code in INVALID_TABLE_ONE)
                + ("code_zero:" + "0" * 12, "run_overflow"),
                rate=(0, 0, 2)),
        Program(9, StreamSpec(width=32, height=32, gops=[(False, [frame(PICTURE_I)])]), 909),
        Program(2 * lanes + 2, StreamSpec(width=64, height=32, progressive=True, slices_per_row=1,
                                      gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1),
                                                     frame(PICTURE_P, frame_pred_frame_dct=1, f_code=((2, 1), (1, 1)))])]),
                905, faults=("false_prefix",), rate=(0, 0, 2)),
        Program(2 * lanes, StreamSpec(width=64, height=16, progressive=True, slices_per_row=1,
                                      gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1)])]),
                2906, faults=("start_code",), rate=(0, 0, 2), tail=START_CODE_PREFIX),
    ]
    result.append(Case("errors", "Header, framing, switch, map and syntax errors, and reserved start codes.",
                       errors_programs, config=[RegisterWrite(REGISTER_MAP + 9, lanes), RegisterWrite(REGISTER_MAP + 3, 2)],
                       seed=19))

    # program 0 copies long residuals on lane 0 while two small programs on the same lane send
    # short packets, each a whole unit, so that switch markers and input words crowd the lane's SRAM port
    crowd = [lanes, 2 * lanes]
    burst_programs = [Program(0, StreamSpec(width=48, height=32, gops=[frame_gop(closed=True)],
                                            mix=replace(TYPICAL, coefficients=6.0, blocks=4.0, worst_case=0.04,
                                                        not_coded=0.05, skip=0.05)), 1200, rate=(0, 0, 2))]
    burst_programs += [Program(number, StreamSpec(width=16, height=16, progressive=True,
                                                  gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1)]
                                                         + [frame(PICTURE_P, frame_pred_frame_dct=1)] * 3)] * 2),
                               1201 + index, rate=(0, 0, 2), packet_bytes=8, unit_cut=1.0)
                       for index, number in enumerate(crowd)]
    result.append(Case("burst", "Program 0 with long residuals on lane 0, and programs {} on the same lane in "
                       "packets of at most 8 bytes that each begin a unit.".format(series(crowd)),
                       burst_programs, seed=22))

    # program 0 ends slices in an uncoded macroblock with an 11-bit vertical motion code, and where
    # 5 or 6 stuffing bits follow, its packet ends inside the next start code after the two zero bytes
    tail_spec = StreamSpec(width=96, height=48, progressive=True, slices_per_row=2,
                           gops=[(False, [frame(PICTURE_I, frame_pred_frame_dct=1)]
                                  + [frame(PICTURE_P, frame_pred_frame_dct=1, f_code=((2, 1), (1, 1)))] * 6)],
                           mix=replace(TYPICAL, long_last=1.0))
    tail_programs = [Program(0, tail_spec, 1300, rate=(0, 0, 2), split_start_codes=True)]
    tail_programs += [Program(number, typical_stream(width=48, height=32), 1300 + number, rate=(0, 0, 2),
                              packet_bytes=4) for number in range(1, lanes)]
    result.append(Case("start_tail", "Program 0 on lane 0 ends packets after the two zero bytes of a start "
                       "code that follows a slice's last code by 21 or 22 zero bits, and each other lane carries "
                       "one program, sent in turn packet by packet.", tail_programs, order="rotation", seed=23))

    rate_settings = [(0, 0, 0), (0, 0, 10), (4, 6, 2), (6, 400, 0), (10, 3, 5), (2, 0, 20)]
    rate_programs = []
    for number, setting in enumerate(rate_settings):
        seed = 1000 if number < 4 else 1000 + number
        gops = 2 if number < 4 else 1
        rate_programs.append(Program(number, typical_stream(width=48, height=16, gops=gops), seed, rate=setting))
    disabled_programs = [Program(0, typical_stream(width=48, height=32), 1100, rate=(0, 0, 20)),
                         Program(1, typical_stream(width=48, height=32), 1101, rate=(1, 1, 0))]
    result.append(Case("disabled", "Conversion disabled, so every stream leaves unchanged although program 1 "
                       "would have emergency pictures.", disabled_programs,
                       config=[RegisterWrite(REGISTER_CONTROL, 0)], seed=21))

    result.append(Case("rate", "Programs 0 to 3 carry one stream under four rate settings, and programs 4 and 5 carry others.",
                       rate_programs, seed=20))
    return result


# directed cases of the header latency runs, in their own folder, which the sign-off bench does not read

DIRECTED_FOLDER = "latency"

DIRECTED_CASES = [
    ("cut_tail", 4, True, "The first slice of each P picture holds four kept macroblocks. In the first and "
     "third picture one with 12 escape coefficients follows, cut by the next start code three bits into its eighth "
     "escape, after five of its tail words. In the second and fourth one of six tail words (7 escape "
     "coefficients) follows, and then one cut after the first bit of its macroblock type. The second slice holds "
     "120 kept macroblocks. Every slice ends its packet."),
    ("owed_rows", 2, False, "Kept macroblocks in pairs, one of 2 to 5 tail words (2 to 6 escape coefficients) "
     "and one of 4 codes, so that the rows of the first are owed at the second one's last code. Every sixth pair "
     "begins with 30 tail words (40 escape coefficients), which hold the parser while input beats wait."),
    ("long_increment", 3, False, "Each slice begins with a macroblock of 45 tail words (60 escape coefficients), "
     "then 91 converted macroblocks, so that the next kept one is rewritten with increment 92 (two escapes and an "
     "11-bit code), and two more kept ones."),
    ("stuffing_end", 4, True, "Converted macroblocks. The second slice skips 12 macroblocks once, and ends in a "
     "kept macroblock with the vertical vector -1 and a last one with a zero vector, whose motion code '010' ends "
     "one bit past a byte boundary, so that seven stuffing zeros follow it. Every slice ends its packet there, "
     "ahead of the next start code."),
]


def directed_cases():
    result = []
    for index, (plan, count, end_at_slices, summary) in enumerate(DIRECTED_CASES):
        options = dict(f_code=((1, 1), (1, 1)))
        pictures = [frame(PICTURE_I, frame_pred_frame_dct=1, floor="intra", **options)]
        plans = [plan, "cut_after"] * (count // 2) if plan == "cut_tail" else [plan] * count
        pictures += [frame(PICTURE_P, frame_pred_frame_dct=1, floor="directed", plan=name, **options) for name in plans]
        spec = StreamSpec(width=FLOOR_WIDTH, height=FLOOR_HEIGHT, progressive=True, slices_per_row=1,
                          gops=[(False, pictures)], mix=Mix(skip=0.0, shortest=True))
        text = "Program 0 on lane 0 alone, an I picture of 1920x32 ahead of {} P pictures. {}".format(count, summary)
        seed = 2700 + index
        result.append(Case(plan, text, [Program(0, spec, seed, rate=(0, 0, 0), end_at_slices=end_at_slices)],
                           order="sequential", seed=seed))
    return result


def inject_errors(packets):
    # header, framing and switch errors between packets of the errors case
    items = [[beat for beat in beats_of(packet)] for packet in packets]
    count = len(items)

    def insert(position, beats):
        items.insert(position, beats)

    insert(count // 6, [Beat(1, 0, 0x43), Beat(0, 0, 0x00), Beat(0, 0, 0x00), Beat(0, 1, 0x01)])
    insert(count // 5, [Beat(1, 0, 0x80), Beat(0, 1, 0x12)])
    insert(count // 4, [Beat(0, 0, 0x5A)])
    insert(count // 3, [Beat(1, 1, 0x02)])
    insert(count // 2, [Beat(1, 0, 13), Beat(0, 0, 0xAA), Beat(0, 0, 0xBB), Beat(0, 1, 0xCC)])
    insert(count // 2 + 3, [Beat(1, 0, 5), Beat(0, 0, 0x00), Beat(0, 1, 0x00)])
    for position in range(2 * count // 3, len(items) - 1):
        beats = items[position]
        if len(beats) > 2 and beats[0].start and beats[0].data < 64 and items[position + 1][0].start:
            beats[-1] = Beat(0, 0, beats[-1].data)
            break
    return [beat for beats in items for beat in beats]


# the case of held moves: a program stopped with a conversion candidate held on its lane, and moves off that lane

HELD_MOVE_CASE = "zero_vector_move"


def held_move_picture(case, stream):
    # The start of the staying program's second P slice, and the end of the macroblock nearest its middle that ends
    # on a byte boundary. A cut that leaves less than a word of the slice after its start code would stop the parser
    # at the quantiser code instead, with no macroblock decided.
    stay = min(program.number for program in case.programs)
    spec = next(program.spec for program in case.programs if program.number == stay)
    picture = Picture(PICTURE_P, extension_of(spec.gops[0][1][1]))
    pictures = [index for index in range(len(stream)) if stream.startswith(START_CODE_PREFIX + b"\x00", index)]
    slices = [index for index in range(pictures[1], len(stream))
              if stream.startswith(START_CODE_PREFIX, index) and 0x01 <= stream[index + 3] <= 0xAF]
    payload = stream[slices[1] + 4:stream.index(START_CODE_PREFIX, slices[1] + 4)]
    macroblocks = parse_slice(payload, picture).macroblocks
    aligned = [index for index in range(1, len(macroblocks) - 1)
               if macroblocks[index].end % 8 == 0 and macroblocks[index].end > 32]
    middle = min(aligned, key=lambda index: abs(2 * index + 1 - len(macroblocks)))
    return stay, [slices[1], slices[1] + 4 + macroblocks[middle].end // 8], middle


def held_move_packets(case, streams, rng):
    # Both other programs' sequence headers, the staying program up to the end of its first P slice, the rest of
    # the first other program, the staying program up to the cut and on to its end, and the rest of the second
    # other program. The staying program's stream after the cut begins with a packet that runs to the end of the
    # slice, its last packet that begins inside a unit.
    stay, cuts, _ = held_move_picture(case, streams[min(streams)])
    first, second = sorted(number for number in streams if number != stay)
    headers = {number: streams[number].index(START_CODE_PREFIX, 4) for number in (first, second)}
    tail = streams[stay][cuts[1]:]
    order = [Packet(number, streams[number][:headers[number]]) for number in (first, second)]
    order += [Packet(stay, data) for data in packetize(streams[stay][:cuts[0]], rng)]
    order += [Packet(first, data) for data in packetize(streams[first][headers[first]:], rng)]
    order += [Packet(stay, data) for data in packetize(streams[stay][cuts[0]:cuts[1]], rng)]
    order += [Packet(stay, tail[:tail.index(START_CODE_PREFIX)])]
    order += [Packet(stay, data) for data in packetize(tail[tail.index(START_CODE_PREFIX):], rng)]
    order += [Packet(second, data) for data in packetize(streams[second][headers[second]:], rng)]
    return order


def held_move_replay(order, stay, lanes):
    # The testbench's order: each other program moves to the last lane at its second packet, and the staying
    # program's last packet that begins inside a unit, with the rest of that program, waits until the second
    # program has moved and sent the rest of its stream.
    seconds = [index for index, packet in enumerate(order)
               if packet.program != stay and [other.program for other in order[:index + 1]].count(packet.program) == 2]
    paused = max(index for index, packet in enumerate(order[:seconds[1]])
                 if packet.program == stay and packet.data[:3] != START_CODE_PREFIX)
    if not seconds[0] < paused or any(packet.program != stay for packet in order[paused:seconds[1]]):
        raise RuntimeError("held move: the staying program does not pause between the two moves")
    items = []
    for part, move in ((order[:seconds[0]], None), (order[seconds[0]:paused], order[seconds[0]].program),
                       (order[seconds[1]:], order[seconds[1]].program), (order[paused:seconds[1]], None)):
        if move is not None:
            items.append(RegisterWrite(REGISTER_MAP + move, lanes - 1))
        items += [beat for packet in part for beat in beats_of(packet)]
    return items


def check_held_move(case, config, beats, chip, streams):
    # Each moving program has more to send after its sequence header than the chip holds ahead of the
    # dispatcher, and the testbench's order with both moves gives the output of the file order. The staying
    # program stops behind conversion candidates: the last macroblock of its first P slice, emitted once the slice
    # ends, and the converted one in the middle of its second.
    stay, _, middle = held_move_picture(case, streams[min(streams)])
    order = []
    for beat in beats:
        if beat.start:
            order.append(Packet(beat.data, b""))
        else:
            order[-1].data += bytes([beat.data])
    for number in streams:
        if number != stay and len(streams[number]) - streams[number].index(START_CODE_PREFIX, 4) < 32:
            raise RuntimeError("{}: program {} has too little to send after its move".format(case.name, number))
    moved = run_case(config, held_move_replay(order, stay, chip.num_lanes), chip.num_lanes, True)
    if moved.outputs != chip.outputs or moved.counters() != chip.counters():
        raise RuntimeError("{}: the moves change the output".format(case.name))
    if moved.moves_done != len(streams) - 1:
        raise RuntimeError("{}: {} moves of {}".format(case.name, moved.moves_done, len(streams) - 1))
    slices = [record for record in chip.slices if record.program == stay and record.picture_coding_type == PICTURE_P]
    actions = [[decision.action for decision in record.decisions] for record in slices]
    if actions[0][-2:] != ["converted", "emitted"] or actions[1][middle] != "converted":
        raise RuntimeError("{}: program {} does not stop behind conversion candidates".format(case.name, stay))


def build(case, lanes=NUM_LANES, check_slices=True):
    if case.name == "cut_prefix":
        return build_cut_prefix(case, lanes, check_slices)
    if case.name == CUT_HEADER_CASE:
        return build_cut_header(case, lanes, check_slices)
    if case.name == CUT_EXTRA_CASE:
        return build_cut_extra(case, lanes, check_slices)
    rng = random.Random(case.seed)
    streams = {}
    stats = {}
    for program in case.programs:
        writer = StreamWriter(program.seed, program.spec)
        streams[program.number] = writer.stream(program.faults) + program.tail
        stats[program.number] = writer.stats
        # cut slices come from the picture specifications, not from the program's faults
        if len([fault for fault in writer.stats.faults if fault != "cut"]) != len(program.faults):
            raise RuntimeError("{}: program {} placed faults {} of {}".format(
                case.name, program.number, writer.stats.faults, program.faults))

    config = list(case.config)
    for program in case.programs:
        if program.rate is not None:
            config += rate_writes(program.number, *program.rate)

    if case.order == "held_move":
        beats = [beat for packet in held_move_packets(case, streams, rng) for beat in beats_of(packet)]
        return config, beats, run_case(config, beats, lanes, check_slices), stats, streams

    mapping = [number % lanes for number in range(64)]
    for write in config:
        if REGISTER_MAP <= write.address < REGISTER_MAP + 64:
            mapping[write.address - REGISTER_MAP] = write.data
    packets = {}
    for program in case.programs:
        forced = [point + 2 for point in stats[program.number].split_points] if program.split_start_codes else []
        if program.end_at_slices:
            forced = list(stats[program.number].end_points)
        packets[program.number] = packetize(streams[program.number], rng, program.packet_bytes, program.unit_cut,
                                            forced)
    order = schedule(packets, case.order, rng, lambda number: mapping[number] % lanes)
    if case.name == "errors":
        beats = inject_errors(order)
    else:
        beats = [beat for packet in order for beat in beats_of(packet)]

    chip = run_case(config, beats, lanes, check_slices)
    return config, beats, chip, stats, streams


# The first sequence loses its sequence end code and ends in a user data unit and a bare prefix, in a packet
# without an end beat. The interface soft reset is a register write between the beats, so input.hex holds none
# of it, and a run places the reset at the start beat behind the packet without an end beat.
def build_cut_prefix(case, lanes, check_slices):
    rng = random.Random(case.seed)
    program = case.programs[0]
    writer = StreamWriter(program.seed, program.spec)
    head = writer.stream()[:-len(SEQUENCE_END)]
    tail = CUT_USER_DATA + START_CODE_PREFIX
    second = writer.stream()
    first_packets = packetize(head, rng, program.packet_bytes, program.unit_cut) + [tail]
    second_packets = packetize(second, rng, program.packet_bytes, program.unit_cut)

    first_beats = [beat for data in first_packets for beat in beats_of(Packet(program.number, data))]
    first_beats[-1] = replace(first_beats[-1], end=0)
    second_beats = [beat for data in second_packets for beat in beats_of(Packet(program.number, data))]
    beats = first_beats + second_beats

    config = rate_writes(program.number, *program.rate)
    chip = run_case(config, first_beats + [INTERFACE_RESET] + second_beats, lanes, check_slices)
    return config, beats, chip, {program.number: writer.stats}, {program.number: head + tail + second}


def check_cut_prefix(config, beats, chip):
    # sent without the reset, the start beat cuts the packet as a framing error and the output is the same
    cut = next(index for index in range(1, len(beats)) if beats[index].start and not beats[index - 1].end)
    framing = run_case(config, beats, chip.num_lanes, False)
    if framing.outputs != chip.outputs:
        raise RuntimeError("cut_prefix: the output differs when a start beat cuts the packet")
    counts = chip.counters()
    counts[1] += 1
    if framing.counters() != counts:
        raise RuntimeError("cut_prefix: counters {} with a start beat, {} with the reset".format(
            framing.counters(), chip.counters()))

    # the second sequence header leaves whole, behind the user data unit
    program = beats[0].data
    header = bytes(beat.data for beat in beats[cut + 1:cut + 13])
    if bytes(chip.outputs[program]).find(CUT_USER_DATA + header) < 0:
        raise RuntimeError("cut_prefix: the sequence header after the reset does not follow the user data unit")

    # without the close beat the prefix takes the sequence header into a picture start code
    unclosed = run_case(config, beats[:cut] + [INTERFACE_RESET] + beats[cut:], chip.num_lanes, False,
                        close_cut=False)
    if bytes(unclosed.outputs[program]).find(CUT_USER_DATA + START_CODE_PREFIX + header) < 0:
        raise RuntimeError("cut_prefix: the case does not show the swallowed sequence header without the close beat")


# The second slice of the P picture keeps its start code and the first byte of a 15-bit header (quantiser_scale_code
# 14, intra_slice_flag 1, intra_slice 0 and the first reserved bit) in a packet without an end beat, and the rest of
# that slice is never sent. As in cut_prefix, the interface soft reset is a register write between the beats, and so
# is the map write that then moves program 0 to the next lane, so input.hex holds neither.
CUT_HEADER_CASE = "cut_header"
CUT_HEADER_BYTE = unsigned(14, 5) + "1" + "0" + "0"


def cut_header_parts(stream):
    # the stream ahead of the second slice of its last picture, that slice's start code, and the stream from the
    # third slice on
    picture = stream.rindex(START_CODE_PREFIX + b"\x00")
    slices = [index for index in range(picture, len(stream))
              if stream.startswith(START_CODE_PREFIX, index) and 0x01 <= stream[index + 3] <= 0xAF]
    return stream[:slices[1]], stream[slices[1]:slices[1] + 4], stream[slices[2]:]


def cut_header_move(program, lanes):
    return RegisterWrite(REGISTER_MAP + program, (program + 1) % lanes)


def build_cut_header(case, lanes, check_slices):
    rng = random.Random(case.seed)
    program, follower = case.programs
    writer = StreamWriter(program.seed, program.spec)
    head, start, rest = cut_header_parts(writer.stream())
    cut = start + bits_to_bytes(CUT_HEADER_BYTE)
    writer.stats.faults.append("cut")
    follower_writer = StreamWriter(follower.seed, follower.spec)
    follower_stream = follower_writer.stream()

    def packet_beats(number, packets):
        return [beat for data in packets for beat in beats_of(Packet(number, data))]

    # every packet after the cut begins a unit, so the first of them takes the new lane
    first_beats = packet_beats(program.number, packetize(head, rng, program.packet_bytes, program.unit_cut))
    cut_beats = packet_beats(program.number, [cut])
    cut_beats[-1] = replace(cut_beats[-1], end=0)
    rest_beats = packet_beats(program.number, packetize(rest, rng, program.packet_bytes, 1.0))
    follower_beats = packet_beats(follower.number, packetize(follower_stream, rng, follower.packet_bytes,
                                                             follower.unit_cut))
    beats = first_beats + cut_beats + rest_beats + follower_beats

    config = rate_writes(program.number, *program.rate)
    items = first_beats + cut_beats + [INTERFACE_RESET, cut_header_move(program.number, lanes)]
    chip = run_case(config, items + rest_beats + follower_beats, lanes, check_slices)
    stats = {program.number: writer.stats, follower.number: follower_writer.stats}
    return config, beats, chip, stats, {program.number: head + cut + rest, follower.number: follower_stream}


def check_cut_header(config, beats, chip, streams):
    # sent without the reset, the start beat cuts the packet as a framing error and the output is the same
    program = beats[0].data
    cut = next(index for index in range(1, len(beats)) if beats[index].start and not beats[index - 1].end)
    move = cut_header_move(program, chip.num_lanes)
    framing = run_case(config, beats[:cut + 1] + [move] + beats[cut + 1:], chip.num_lanes, False)
    counts = chip.counters()
    counts[1] += 1
    if framing.outputs != chip.outputs or framing.counters() != counts:
        raise RuntimeError("cut_header: counters {} with a start beat, {} with the reset".format(
            framing.counters(), chip.counters()))

    # the move happens once, and the output is the same without it
    staying = run_case(config, beats[:cut] + [INTERFACE_RESET] + beats[cut:], chip.num_lanes, False)
    if (chip.moves_done, framing.moves_done, staying.moves_done) != (1, 1, 0):
        raise RuntimeError("cut_header: {} and {} moves".format(chip.moves_done, framing.moves_done))
    if staying.outputs != chip.outputs or staying.counters() != chip.counters():
        raise RuntimeError("cut_header: the move changes the output")

    # the cut slice leaves as its start code and header byte, right ahead of the next slice
    head, start, rest = cut_header_parts(streams[program])
    if bytes(chip.outputs[program]).find(start + bits_to_bytes(CUT_HEADER_BYTE) + rest[:4]) < 0:
        raise RuntimeError("cut_header: the cut slice does not leave as its start code and header byte")

    # every later slice of the picture converts a macroblock, so the new lane must rewrite it
    slices = [record for record in chip.slices if record.program == program and record.picture_coding_type == PICTURE_P]
    if [record.fault for record in slices] != [None, "start_code", None, None, None]:
        raise RuntimeError("cut_header: P slices with faults {}".format([record.fault for record in slices]))
    if any(record.converted == 0 for record in slices[2:]):
        raise RuntimeError("cut_header: a later slice converts no macroblock")


# Each even slice of the P picture keeps its header up to the next slice's start code, which begins on a byte
# boundary inside the header's extra_bit_slice steps, and loses its macroblocks. The steps are 9 bits long and the
# first begins 14 bits in, so after k extra bytes the next extra_bit_slice stands at bit phase (6 + k) mod 8.
# A "boundary" cut puts the start code where an extra_bit_slice would begin, an "inside" cut puts it inside the nine
# bits of an extra_bit_slice of 1 and its byte, and an "ended" slice has a whole header whose extra_bit_slice of 0
# is the last bit before the start code.
CUT_EXTRA_CASE = "cut_extra"
CUT_EXTRA_PLAN = [("boundary", 2)] + [("inside", count) for count in range(8)] + [("ended", 1)]


def extra_phase(count):
    return (14 + 9 * count) % 8


def extra_header(quantiser, intra_slice, extras):
    # the header up to its last extra_bit_slice, with intra_slice_flag 1 and reserved_bits 0
    steps = "".join("1" + unsigned(value, 8) for value in extras)
    return unsigned(quantiser, 5) + "1" + str(intra_slice) + "0" * 7 + steps


def cut_extra_header(quantiser, kind, count, rng):
    extras = [rng.randint(1, 255) for _ in range(count + 1)]
    bits = extra_header(quantiser, 0, extras[:count])
    if kind == "inside":
        bits += ("1" + unsigned(extras[count], 8))[:8 - extra_phase(count)]
    elif kind == "ended":
        bits += "0"
    if len(bits) % 8:
        raise RuntimeError("cut_extra: a {} cut after {} extra bytes ends {} bits past a byte boundary".format(
            kind, count, len(bits) % 8))
    return bits


def stream_units(stream):
    starts = [index for index in range(len(stream) - 3) if stream.startswith(START_CODE_PREFIX, index)]
    return [(stream[index + 3], stream[index + 4:end]) for index, end in zip(starts, starts[1:] + [len(stream)])]


def cut_extra_stream(program):
    # the writer's stream with every slice header replaced, and the macroblocks of each cut slice dropped
    rng = random.Random(program.seed)
    writer = StreamWriter(program.seed, program.spec)
    pictures = [picture for _, sequence in program.spec.gops for picture in sequence]
    output = bytearray()
    number = -1
    row = 0
    for value, payload in stream_units(writer.stream()):
        if value == 0x00:
            number += 1
            row = 0
        if not 0x01 <= value <= 0xAF:
            output += START_CODE_PREFIX + bytes([value]) + payload
            continue

        picture_spec = pictures[number]
        picture = Picture(picture_spec.picture_coding_type, extension_of(picture_spec))
        parse = parse_slice(payload, picture)
        if parse.fault:
            raise RuntimeError("cut_extra: the writer's slice {:02x} has fault {}".format(value, parse.fault))
        intra = picture_spec.picture_coding_type == PICTURE_I
        if not intra and row % 2 == 0:
            kind, count = CUT_EXTRA_PLAN[row // 2]
            bits = cut_extra_header(parse.quantiser_scale_code, kind, count, rng)
            writer.stats.macroblocks -= len(parse.macroblocks)
            writer.stats.faults.append("cut")
        else:
            count = row % 3 if intra else (row // 2) % 8
            extras = [rng.randint(1, 255) for _ in range(count)]
            body = bytes_to_bits(payload)[parse.header_end:parse.macroblocks[-1].end]
            bits = extra_header(parse.quantiser_scale_code, int(intra), extras) + "0" + body
        if START_CODE_ZEROS in bits:
            raise RuntimeError("cut_extra: slice {:02x} holds 23 zeros".format(value))
        output += START_CODE_PREFIX + bytes([value]) + bits_to_bytes(bits)
        row += 1
    return writer.stats, bytes(output)


def build_cut_extra(case, lanes, check_slices):
    rng = random.Random(case.seed)
    program = case.programs[0]
    stats, stream = cut_extra_stream(program)
    packets = packetize(stream, rng, program.packet_bytes, program.unit_cut)
    beats = [beat for data in packets for beat in beats_of(Packet(program.number, data))]
    config = rate_writes(program.number, *program.rate)
    chip = run_case(config, beats, lanes, check_slices)
    return config, beats, chip, {program.number: stats}, {program.number: stream}


def check_cut_extra(config, beats, chip, streams):
    # the plan gives every bit phase once inside an extra step, and a byte boundary at an extra_bit_slice
    phases = sorted(extra_phase(count) for kind, count in CUT_EXTRA_PLAN if kind == "inside")
    boundary = [extra_phase(count) for kind, count in CUT_EXTRA_PLAN if kind == "boundary"]
    if phases != list(range(8)) or boundary != [0]:
        raise RuntimeError("cut_extra: cuts at phases {} and {}".format(phases, boundary))

    # each cut slice leaves as it came, its header bits right ahead of the next slice's start code
    program = beats[0].data
    output = bytes(chip.outputs[program])
    units = stream_units(streams[program])
    pictures = [index for index, (value, _) in enumerate(units) if value == 0x00]
    slices = [unit for unit in units[pictures[1]:] if 0x01 <= unit[0] <= 0xAF]
    for value, payload in slices[0::2]:
        if output.find(START_CODE_PREFIX + bytes([value]) + payload + START_CODE_PREFIX) < 0:
            raise RuntimeError("cut_extra: the cut slice {:02x} does not leave as its header bytes".format(value))

    # every whole P slice converts a macroblock, at the case's threshold and at the reset threshold of 0
    reset_rates = run_case([], beats, chip.num_lanes, False)
    for run, name in ((chip, "RATE_BASE 255"), (reset_rates, "RATE_BASE 0")):
        records = [record for record in run.slices if record.program == program
                   and record.picture_coding_type == PICTURE_P]
        if [record.fault is None for record in records] != [False, True] * len(CUT_EXTRA_PLAN):
            raise RuntimeError("cut_extra: P slices with faults {}".format([record.fault for record in records]))
        if any(record.converted == 0 for record in records[1::2]):
            raise RuntimeError("cut_extra: a whole P slice converts no macroblock at {}".format(name))

def self_checks(case, config, beats, chip, stats, streams):
    # conditions that each case is built to meet
    counts = dict(zip(COUNTER_NAMES, chip.counters()))
    faults = sum(len(stat.faults) for stat in stats.values())
    if counts["ERR_SYNTAX"] != faults:
        raise RuntimeError("{}: {} syntax errors for {} faults".format(case.name, counts["ERR_SYNTAX"], faults))
    if case.name == "errors":
        expected = {"ERR_HEADER": 2, "ERR_FRAMING": 3, "ERR_SWITCH": 2}
        for name, value in expected.items():
            if counts[name] != value:
                raise RuntimeError("errors: {} is {}, expected {}".format(name, counts[name], value))
        if counts["ERR_MAP"] == 0:
            raise RuntimeError("errors: no map error")
    elif any(counts[name] for name in COUNTER_NAMES[:5] if name != "ERR_SYNTAX"):
        raise RuntimeError("{}: unexpected errors {}".format(case.name, counts))
    if case.name == "emergency" and counts["EMERGENCIES"] == 0:
        raise RuntimeError("emergency: no emergency picture")
    if case.name == "remap":
        check_remap(config, beats, chip)
    if case.name == "cut_prefix":
        check_cut_prefix(config, beats, chip)
    if case.name == CUT_HEADER_CASE:
        check_cut_header(config, beats, chip, streams)
    if case.name == CUT_EXTRA_CASE:
        check_cut_extra(config, beats, chip, streams)
    if case.name == HELD_MOVE_CASE:
        check_held_move(case, config, beats, chip, streams)
    if case.name == "egress" and any(chip.map[number] == 0 for number in chip.outputs if number != 0):
        raise RuntimeError("egress: lane 0 carries more than program 0")
    if case.name == "disabled":
        if any(chip.counters()) or any(bytes(chip.outputs[number]) != stream for number, stream in streams.items()):
            raise RuntimeError("disabled: a stream was changed")
    if case.name == "streams":
        missing = [name for name in STREAMS_FEATURES if chip.features[name] == 0]
        if missing:
            raise RuntimeError("streams: no {}".format(", ".join(missing)))
        if sum(stat.worst_case for stat in stats.values()) < 2:
            raise RuntimeError("streams: fewer than two worst-case macroblocks")


STREAMS_FEATURES = [
    "P frame converted", "P field converted", "B frame converted", "B field converted",
    "B converted with nonzero vector", "P opposite parity kept", "dual kept without residual",
    "16x8 kept without residual", "four-vector B", "increment escape out", "converted with quantiser",
    "quantiser moved", "quantiser kept over uncoded", "quantiser replaced by own",
]


def check_remap(config, beats, chip):
    # moving program 1 to the free last lane in mid-picture must not change any output
    free_lane = chip.num_lanes - 1
    if any(chip.map[number] in (1, free_lane) for number in chip.outputs if number != 1):
        raise RuntimeError("remap: program 1 does not have lane 1 alone, or lane {} is in use".format(free_lane))
    starts = [index for index, beat in enumerate(beats) if beat.start and beat.data == 1]
    moved = list(beats)
    moved.insert(starts[len(starts) // 2], RegisterWrite(REGISTER_MAP + 1, chip.num_lanes - 1))
    other = run_case(config, moved, chip.num_lanes, True)
    if other.outputs != chip.outputs or other.counters() != chip.counters():
        raise RuntimeError("remap: a move changed the output")
    if other.moves_done != 1:
        raise RuntimeError("remap: the move did not happen")


def write_case(folder, config, beats, chip):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "input.hex").write_text("".join("{:03x}\n".format(beat.word()) for beat in beats))
    (folder / "config.hex").write_text("".join("{:08x}\n".format(write.word()) for write in config))
    (folder / "expected.hex").write_text("".join("{:04x}\n".format(word) for word in expected_words(chip.outputs)))
    (folder / "counts.hex").write_text("".join("{:04x}\n".format(value) for value in chip.counters()))
    (folder / "fullness.hex").write_text("".join("{:04x}\n".format(chip.rate.fullness_register(program))
                                                 for program in range(64)))


README_HEAD = """Test cases
==========

The case folders are written by the stream generator of the reference model
for a chip built with NUM_LANES = {lanes}, and must not be edited by hand.
Regenerate them from the repository root with::

    python3 -m model.generate --out tests/cases

The generator uses fixed seeds, so a rerun gives identical files. The option
``--lanes`` writes the cases for a chip built with 3, 4 or 5 lanes. The output
of each program does not depend on the lane count, but the packet order, the
map error and the programs of ``saturate``, ``remap`` and ``egress`` do. Each
case folder holds these files, one value per line in hexadecimal:

================  =============================================================
file              content
================  =============================================================
``input.hex``     input beats, ``start << 9 | end << 8 | data``
``config.hex``    register writes before traffic, ``address << 16 | data``
``expected.hex``  output stream bytes, ``program << 8 | byte``, grouped by
                  program in ascending order, in stream order
``counts.hex``    expected registers 0x0010 to 0x0016 after the run
``fullness.hex``  expected RATE_FULLNESS of programs 0 to 63 after the run
================  =============================================================

The counts assume that the counters start at zero, as they do after
``rst_n``. The map is the reset map (program p on lane p mod {lanes}) unless
``config.hex`` writes it.

Cases
-----

"""

README_NOTES = """
Floor cases
-----------

The cases whose names begin with ``floor_`` hold the shortest legal
macroblocks of release 2.1's cycle budget, one kind in each case, in pictures
of 1920x32 with one slice per macroblock row (except ``floor_single``). Every
target macroblock is not coded, has no quantiser and uses f_code 1, and every
slice has quantiser scale code 8 and no extra information. The anchors come
first and are as short as the syntax allows: an I picture of intra
macroblocks of 30 bits in 14 codes (900 bytes), and ahead of B targets a P
picture whose slices hold only their first and last macroblock. Only the
target pictures belong in a measured window.

========================  ========  ======  ======  ==============  =========
case                      pictures  slices  bytes   macroblock      converted
========================  ========  ======  ======  ==============  =========
{floor_rows}========================  ========  ======  ======  ==============  =========

The columns give the target pictures alone: their number, slices and stream
bytes from the first target picture's start code to the sequence end code,
and the bits and codes of each target macroblock with increment 1. The first
macroblock of a ``floor_p_vector`` slice is 8 bits long, because it codes the
vertical vector of +1 half sample (upper row) or -1 (lower row), which keeps
every prediction inside the picture. ``floor_b_field`` is an interlaced
sequence whose B pictures have frame_pred_frame_dct 0, and its macroblocks
select the top field for the first vector of each direction and the bottom
field for the second. A ``floor_skip`` macroblock after a run of 33 or 66
skipped macroblocks is 17 or 28 bits long, with one or two escapes, and the
run to the last column ends on an increment of 17 or 52. ``floor_single``
begins each row with slices of one macroblock in columns 0 to 6, whose
increments of 1 to 7 make units of 44 to 48 bits, and a slice of two
macroblocks (columns 7 and 119) ends the row. The first and last macroblock
of a slice are never converted.

The floor cases alone are rewritten with
``python3 -m model.generate --out tests/cases --only NAME ...``, which leaves
this file as it is.

Notes on single cases
---------------------

``saturate``
  Program k is on lane k, so every lane is loaded alone in turn. Every program
  of the case can also be mapped onto one lane at a time, so that each lane in
  turn carries the whole load.

``floor``
  Every macroblock takes the shortest code of each element, as the generator
  writes with ``Mix(shortest=True)``: address increment 1, no quantiser and
  zero motion vector differentials. An I macroblock is intra with DC sizes 1
  and 0 and no AC coefficient (30 bits in 14 codes), a P macroblock is MC coded
  with pattern 60 and one coefficient of level 1 in each block (23 bits in 13
  codes), and a B macroblock is interpolated and not coded (7 bits in 6 codes).
  The case alone is rewritten with
  ``python3 -m model.generate --out tests/cases --only floor``.

``remap``
  Lane {free_lane} carries no program, so program 1 can be moved from lane 1 to lane
  {free_lane} at any time. Lane 1 carries program 1 alone, so the move closes a unit
  that is open on a lane which gets no other program. The output of every
  program is the same whether or not the move happens.

``egress``
  Lane 0 carries program 0 alone and receives no input while program 0 is
  paused, so its unit stays open while the other lanes fill the output.

``reset`` and ``reset_second``
  The two cases use disjoint programs. Send ``reset``, apply the reset
  under traffic, then apply ``config.hex`` of ``reset_second`` and send its
  input. Only the output of programs 8 to 11 can be compared after the reset,
  and ``counts.hex`` of ``reset_second`` holds its own events alone, so the
  counters should be cleared once the reset has ended.

``cut_prefix``
  The packet without an end beat ends in the bare prefix 00 00 01 behind the
  user data unit, and the next packet begins with the second sequence
  header. Send the beats up to that packet's last byte, let them reach the
  dispatcher and the output drain, write CONTROL = 0x0201 and send the rest
  once the reset has ended. The expected files hold that run, in which the
  dispatcher follows the cut packet with a close beat, so the prefix closes
  the unit and the sequence header leaves whole. Sent without the reset, the
  start beat cuts the packet instead, and the output is the same with one
  more ERR_FRAMING.

``cut_header``
  The packet without an end beat holds the second P slice's start code and
  the first byte of its header, 74, whose intra_slice_flag makes the header
  15 bits long. Send the beats up to that packet's last byte and let them
  reach the dispatcher, write CONTROL = 0x0201, and once the reset has ended
  move program 0 to lane 1 and send the rest of its beats. Every one of its
  packets after the cut begins with a start code, so the first takes the new
  lane. Program {lanes} then sends its picture on lane 0. The expected files hold
  that run. The cut slice leaves as 00 00 01 02 74 and counts a syntax error,
  and lane 1 rewrites the three later slices with the state of the P picture,
  which the close beat wrote back to the resume record. Sent without the
  reset, the start beat cuts the packet instead, and the output is the same
  with one more ERR_FRAMING. The output is also the same without the move.

``cut_extra``
  The ten even P slices are cut in their headers by the next slice's start
  code, which the stream itself holds, so no reset or start beat is needed.
  Slice 01 keeps 32 bits (two extra bytes), and the start code begins where
  its next extra_bit_slice would, so that bit is the first zero of the start
  code. Slices 03 to 11 keep 0 to 7 whole extra bytes, then the
  extra_bit_slice of 1 at bit phase 6, 7 and 0 to 5 and the bits of its byte
  up to the byte boundary, 16 to 80 header bits in all. Slice 13 has a whole
  24-bit header of one extra byte whose extra_bit_slice of 0 is the last bit
  before the start code. Each of them leaves exactly as it came and counts
  a syntax error. The whole slices have 0 to 7 extra bytes (I slices 0 to 2),
  and every whole P slice converts at least one macroblock at RATE_BASE 255
  and also with the rate table at its reset values, so a lane must rewrite
  it in either setting.

``burst``
  Programs {lanes} and {crowd_last} share lane 0 with program 0. Their packets hold at most 8
  bytes and each of their units begins a packet, so a switch marker and a program word
  go before the words of almost every unit while program 0's residual words are copied.

``start_tail``
  Program 0 is in P pictures with a vertical f_code of 1, and the last macroblock of
  each of its slices is uncoded with an 11-bit vertical motion code. Where 5 or 6
  stuffing bits follow it, the packet ends after the two zero bytes of the next start
  code, so 21 or 22 zero bits stand behind the last code. The rest of the start code
  follows one packet of each other program later.

``zero_vector_move``
  The remap run moves programs 1 and 2 off lane 0 at their second packets,
  each of which begins with a start code. Program 0 pauses after its packet
  that ends with its eleventh macroblock in its second P slice, 9 bytes after
  the slice's start code, until program 2 has moved and sent the rest of its
  stream. With less than a word of the slice in the lane, the parser would
  wait at the quantiser code and no macroblock would be decided. The output is
  the same with and without the moves and the pause.

``errors``
  Map entry 9 points at lane {lanes}, one past the last lane, so every packet of
  program 9 is dropped. The input also holds two packets with a nonzero header
  bit 7 or 6, a stray byte outside a packet, a packet that has no stream byte, a
  packet whose end flag is missing, and two packets of programs 13 and 5 that do
  not begin with a start code on a lane open for another program. Programs 1
  and 2 carry six macroblock faults (a code with no table entry, a block of more
  than 64 coefficients, escape levels of 0 and -2048, a concealment marker bit
  of 0, and a slice that ends inside a macroblock). Program 4 carries eleven
  coefficient codes without a table entry, one for each gap that table B-15
  leaves and the run of twelve zeros of table B-14, and a block that passes
  position 63 only through a run of 15. Program 2 ends with a P
  picture without a picture coding extension, whose slices are copied
  unchanged. Program 3 carries input start codes with the values B0 and B1,
  which leave the chip as B6. Program 3 is mapped to lane 2, so that program
  {tail_program} has lane 0 alone. Its only slice ends inside a macroblock just before
  the sequence end code, and a start code prefix with nothing after it ends its
  input, so lane 0 reads the value B7 with exactly 32 bits in its window and no
  more input behind them. Program {false_program} on lane 2 has one P picture slice in
  which an uncoded macroblock ends on a vertical motion code of +12, three bits
  into a byte, and 21 zero bits and a one that starts a byte follow it. That is
  no start code, although the run of zeros is 26 bits long.

Directed latency cases
----------------------

The folder ``latency`` holds the directed cases of the header latency runs,
with a README of its own. The generator writes them with ``--directed``, and
only those runs read them.

Floorplan check input
---------------------

The folder ``flow`` is not written by the generator. It holds
``rotated_macro.def``, a lane placement written by hand in which the 512x32
SRAM is placed with orientation S. It is the deliberately bad input of the
floorplan check, which must reject it.
"""


def summary_row(case, config, beats, chip, stats):
    counts = dict(zip(COUNTER_NAMES, chip.counters()))
    macroblocks = sum(stat.macroblocks for stat in stats.values())
    return [case.name, str(len(case.programs)), str(sum(1 for beat in beats if not beat.start)),
            str(sum(len(output) for output in chip.outputs.values())), str(macroblocks),
            str(counts["CONVERTED"]), str(counts["EMERGENCIES"]), str(counts["ERR_SYNTAX"])]


FLOOR_MACROBLOCK_TEXT = {
    "p_zero": "6 in 4", "b_backward": "6 in 4", "b_forward": "7 in 4", "b_interpolated": "7 in 6",
    "p_vector": "6 in 4", "b_alternate": "6 or 7 in 4", "b_field": "17 in 15", "mixed": "7 in 6, 6 in 4",
    "skip": "6 in 4", "single": "6 in 4",
}


def floor_row(case, chip, stream):
    # the target pictures follow one anchor, or two ahead of B targets
    kind = case.programs[0].spec.gops[0][1][-1].floor
    anchors = 2 if FLOOR_PICTURE_TYPES[kind] == PICTURE_B else 1
    pictures = [index for index in range(len(stream)) if stream.startswith(START_CODE_PREFIX + b"\x00", index)]
    start = pictures[anchors]
    end = stream.rindex(START_CODE_PREFIX + b"\xb7")
    slices = sum(1 for index in range(start, end) if stream.startswith(START_CODE_PREFIX, index)
                 and 0x01 <= stream[index + 3] <= 0xAF)
    target = FLOOR_PICTURE_TYPES[kind]
    converted = sum(record.converted for record in chip.slices if record.picture_coding_type == target)
    return [case.name, str(len(pictures) - anchors), str(slices), str(end - start), FLOOR_MACROBLOCK_TEXT[kind],
            str(converted)]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", default="tests/cases", help="folder for the case folders")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--no-check", action="store_true", help="skip the decoder check of every slice")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=NUM_LANES,
                        help="NUM_LANES of the chip (default %(default)s)")
    parser.add_argument("--directed", action="store_true",
                        help="write only the directed cases of the header latency runs, into OUT/" + DIRECTED_FOLDER)
    options = parser.parse_args(argv)
    if options.directed:
        return write_directed(Path(options.out) / DIRECTED_FOLDER, options.lanes, not options.no_check)

    out = Path(options.out)
    rows = [["case", "programs", "stream bytes in", "bytes out", "macroblocks", "converted",
             "emergencies", "syntax errors"]]
    descriptions = []
    floor_rows = []
    for case in cases(options.lanes):
        if options.only and case.name not in options.only:
            continue
        config, beats, chip, stats, streams = build(case, options.lanes, not options.no_check)
        self_checks(case, config, beats, chip, stats, streams)
        write_case(out / case.name, config, beats, chip)
        rows.append(summary_row(case, config, beats, chip, stats))
        if case.name.startswith("floor_"):
            floor_rows.append(floor_row(case, chip, streams[0]))
        summary = textwrap.fill(case.summary, 78, initial_indent="  ", subsequent_indent="  ")
        descriptions.append("``{}``\n{}\n".format(case.name, summary))
        print("{:14s} {}".format(case.name, " ".join(rows[-1][1:])))
    if not options.only:
        head = README_HEAD.format(lanes=options.lanes)
        widths = [24, 8, 6, 6, 14, 9]
        floor_text = "".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n"
                             for row in floor_rows)
        notes = README_NOTES.format(floor_rows=floor_text, lanes=options.lanes, free_lane=options.lanes - 1, crowd_last=2 * options.lanes,
                                    tail_program=2 * options.lanes, false_program=2 * options.lanes + 2)
        text = head + "\n".join(descriptions) + "\n" + table(rows) + notes
        (out / "README.rst").write_text(text)
    return 0


DIRECTED_README = """Directed cases of the header latency runs
=========================================

These cases are written by the stream generator of the reference model and
must not be edited by hand. Only the header latency runs read them, so the
sign-off bench and the input-stop comparison do not. Regenerate them from the
repository root with::

    python3 -m model.generate --out tests/cases --directed

Each folder holds the files of the other cases. Program 0 is alone on lane 0
in 1920x32 pictures with one full-row slice per row, quantiser scale code 8
and f_code 1. A kept macroblock has a vertical vector of one half sample (+1
in the upper row, -1 in the lower), so it is never converted, and a converted
one is MC not coded with a zero vector.

"""


def write_directed(out, lanes, check):
    descriptions = []
    rows = [["case", "programs", "stream bytes in", "bytes out", "macroblocks", "converted",
             "emergencies", "syntax errors"]]
    for case in directed_cases():
        config, beats, chip, stats, streams = build(case, lanes, check)
        self_checks(case, config, beats, chip, stats, streams)
        write_case(out / case.name, config, beats, chip)
        rows.append(summary_row(case, config, beats, chip, stats))
        summary = textwrap.fill(case.summary, 78, initial_indent="  ", subsequent_indent="  ")
        descriptions.append("``{}``\n{}\n".format(case.name, summary))
        print("{:14s} {}".format(case.name, " ".join(rows[-1][1:])))
    (out / "README.rst").write_text(DIRECTED_README + "\n".join(descriptions) + "\n" + table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
