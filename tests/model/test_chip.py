import random

import pytest

from model import generate
from model.generate import packetize
from model.bronzite.chip import Beat, Chip, RegisterWrite, REGISTER_MAP, NUM_LANES, LANE_COUNTS
from model.bronzite.chip import REGISTER_CONTROL, CONTROL_INTERFACE_RESET
from model.bronzite.lane import ProgramState, START_CODE_PREFIX
from model.bronzite.rate import RateController
from model.bronzite.bits import bits_to_bytes
from model.bronzite.streams import StreamSpec, StreamWriter, PictureSpec
from model.bronzite.streams import picture_coding_extension, picture_header, sequence_extension, sequence_header

SEQUENCE_END = b"\x00\x00\x01\xb7"


def test_rate_arithmetic():
    rate = RateController()
    entry = rate.entries[5]
    entry.budget, entry.size, entry.base = 10, 4, 3

    assert rate.picture_start(5, 3) == (12, False)
    rate.unit_report(5, 500)
    assert entry.fullness == 500
    # drain 80, threshold 12 + (420 >> 6), emergency 420 + 80 > 256
    assert rate.picture_start(5, 3) == (18, True)
    assert entry.fullness == 420
    assert rate.picture_start(5, 2) == (17, False)
    assert rate.fullness_register(5) == 340 >> 6

    rate.unit_report(5, 1 << 30)
    assert entry.fullness == (1 << 24) - 1
    entry.base = 255
    assert rate.picture_start(5, 1)[0] == 4095

    idle = rate.entries[6]
    idle.base = 2
    rate.unit_report(6, 1000)
    assert idle.fullness == 0
    assert rate.picture_start(6, 3) == (8, False)


def packet(program, data, end=True):
    beats = [Beat(1, 0, program)]
    beats += [Beat(0, int(end and index == len(data) - 1), byte) for index, byte in enumerate(data)]
    return beats


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_dispatcher_errors(lanes):
    chip = Chip(lanes)
    chip.write_register(REGISTER_MAP + 9, lanes)
    beats = []
    beats += packet(0x41, SEQUENCE_END)
    beats += [Beat(0, 1, 0x12)]
    beats += [Beat(1, 1, 0x02)]
    beats += packet(9, SEQUENCE_END)
    beats += packet(1, SEQUENCE_END, end=False)
    beats += packet(5, b"\x00\x00")
    beats += packet(1, SEQUENCE_END)
    chip.run(beats)
    assert chip.counters()[:5] == [1, 3, 1, 0, 1]
    assert bytes(chip.outputs[1]) == SEQUENCE_END * 2


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_switch_marker_and_reserved_values(lanes):
    chip = Chip(lanes)
    beats = packet(0, b"\x00\x00\x01\xb2\x00\x00\x01\xb0\x11")
    beats += packet(lanes, b"\x00\x00\x01\xb1\x22" + SEQUENCE_END)
    beats += packet(0, b"\x33")
    beats += packet(0, SEQUENCE_END)
    chip.run(beats)
    assert bytes(chip.outputs[0]) == b"\x00\x00\x01\xb2\x00\x00\x01\xb6\x11" + SEQUENCE_END
    assert bytes(chip.outputs[lanes]) == b"\x00\x00\x01\xb6\x22" + SEQUENCE_END
    assert chip.counters()[2] == 1


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_move_keeps_output(lanes):
    spec = StreamSpec(width=64, height=32, gops=[(False, [PictureSpec(1), PictureSpec(2), PictureSpec(3)])])
    stream = StreamWriter(7, spec).stream()
    chunks = packetize(stream, random.Random(3))
    beats = [beat for chunk in chunks for beat in packet(1, chunk)]
    still = Chip(lanes).run(beats)
    middle = len(beats) // 2
    while not beats[middle].start:
        middle += 1
    moved = Chip(lanes).run(beats[:middle] + [RegisterWrite(REGISTER_MAP + 1, lanes - 1)] + beats[middle:])
    assert moved.moves_done == 1
    assert moved.outputs == still.outputs


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_register_reads(lanes):
    chip = Chip(lanes)
    assert chip.read_register(0x0000) == 0x4254
    assert chip.read_register(0x0001) == lanes
    assert chip.read_register(0x0002) == 1
    assert [chip.read_register(REGISTER_MAP + program) for program in (0, 5, 63)] == [0, 5 % lanes, 63 % lanes]
    chip.write_register(0x0200 + 4 * 7 + 0, 9)
    chip.write_register(0x0200 + 4 * 7 + 2, 0x1FF)
    chip.rate.unit_report(7, 0x1234)
    assert [chip.read_register(0x0200 + 4 * 7 + item) for item in range(4)] == [9, 0, 0xFF, 0x1234 >> 6]
    chip.events.converted = 70000
    assert chip.read_register(0x0015) == 0xFFFF
    chip.write_register(0x0015, 0)
    assert chip.read_register(0x0015) == 0
    assert chip.read_register(0x0300) == 0


def test_default_lane_count():
    assert NUM_LANES in LANE_COUNTS
    assert Chip().num_lanes == NUM_LANES
    assert Chip().map[:6] == [0, 1, 2, 0, 1, 2]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_cases_fit_every_lane_count(lanes):
    # the cases that depend on the lane count keep their purpose at 3, 4 and 5 lanes
    designs = {case.name: case for case in generate.cases(lanes)}
    free_lane = lanes - 1

    saturate = [program.number % lanes for program in designs["saturate"].programs]
    assert saturate == list(range(lanes))

    remap = [program.number % lanes for program in designs["remap"].programs]
    assert remap.count(1) == 1 and free_lane not in remap

    egress = [program.number % lanes for program in designs["egress"].programs]
    assert egress.count(0) == 1

    workload = {program.number % lanes for program in designs["workload"].programs}
    assert workload == set(range(lanes))

    mapped = [write.data for write in designs["errors"].config if write.address == REGISTER_MAP + 9]
    assert mapped and mapped[0] >= lanes


# sequence headers of 720x576 (45 macroblocks a row) and 352x288 (22)
WIDE_HEADER = bytes.fromhex("000001b32d02403511bdb9c8")
NARROW_HEADER = bytes.fromhex("000001b31601203511bdb9c8")
USER_DATA = b"\x00\x00\x01\xb2\x12\x34"
INTERFACE_RESET = RegisterWrite(REGISTER_CONTROL, CONTROL_INTERFACE_RESET | 1)


@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("close_cut", [True, False])
def test_cut_prefix_after_interface_reset(lanes, close_cut):
    chip = Chip(lanes, close_cut=close_cut)
    chip.run(packet(0, WIDE_HEADER + USER_DATA + START_CODE_PREFIX, end=False) + [INTERFACE_RESET])

    # the close beat writes the resume record of the first sequence and frees the lane
    record = ProgramState.from_record(chip.resume[0])
    assert (record.mb_width, chip.open[0]) == ((45, None) if close_cut else (0, 0))

    chip.run(packet(0, NARROW_HEADER + SEQUENCE_END))
    output = bytes(chip.outputs[0])
    if close_cut:
        assert output == WIDE_HEADER + USER_DATA + NARROW_HEADER + SEQUENCE_END
    else:
        assert output == WIDE_HEADER + USER_DATA + START_CODE_PREFIX + NARROW_HEADER + SEQUENCE_END
    assert chip.counters()[:5] == [0, 0, 0, 0, 0]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_cut_prefix_after_start_beat(lanes):
    first = packet(0, WIDE_HEADER + USER_DATA + START_CODE_PREFIX, end=False)
    second = packet(0, NARROW_HEADER + SEQUENCE_END)
    framing = Chip(lanes).run(first + second)
    reset = Chip(lanes).run(first + [INTERFACE_RESET] + second)
    assert bytes(framing.outputs[0]) == WIDE_HEADER + USER_DATA + NARROW_HEADER + SEQUENCE_END
    assert framing.outputs == reset.outputs
    assert framing.counters()[:5] == [0, 1, 0, 0, 0]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("cut", ["start beat", "interface reset"])
def test_empty_cut_closes_open_unit(lanes, cut):
    # a packet cut before its first stream byte closes its program's open unit, so the next packet needs a start code
    chip = Chip(lanes)
    beats = packet(0, USER_DATA) + [Beat(1, 0, 0)]
    beats += packet(1, SEQUENCE_END) if cut == "start beat" else [INTERFACE_RESET]
    beats += packet(0, b"\x56") + packet(0, SEQUENCE_END)
    chip.run(beats)
    assert bytes(chip.outputs[0]) == USER_DATA + SEQUENCE_END
    assert chip.counters()[:5] == [0, int(cut == "start beat"), 1, 0, 0]
    assert chip.open[0] == 0


def test_empty_cut_leaves_other_program_open():
    # the close goes only where the cut packet's own program is open
    chip = Chip()
    chip.run(packet(0, USER_DATA) + [Beat(1, 0, 3), INTERFACE_RESET] + packet(0, b"\x56"))
    assert bytes(chip.outputs.get(0, b"")) == b""
    chip.run(packet(0, SEQUENCE_END))
    assert bytes(chip.outputs[0]) == USER_DATA + b"\x56" + SEQUENCE_END
    assert chip.counters()[:5] == [0, 0, 0, 0, 0]


# a P picture of 64x16 with frame_pred_frame_dct 1 and f_code 1, the first byte of a 15-bit slice header
# (quantiser_scale_code 14, intra_slice_flag 1), and three MC not coded macroblocks with the vectors +1, 0 and +1
P_PICTURE = (sequence_header(64, 16) + sequence_extension(True) + picture_header(0, 2)
             + picture_coding_extension(PictureSpec(2, f_code=((1, 1), (1, 1)), frame_pred_frame_dct=1), True))
CUT_SLICE = START_CODE_PREFIX + bytes([0x02, 0x74])
FIRST = "1" + "001" + "010" + "1"
ZERO = "1" + "001" + "011" + "1"


@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("cut", ["start beat", "interface reset"])
def test_cut_header_state_reaches_next_lane(lanes, cut):
    # the close after the cut slice writes the P picture's state back, so the new lane rewrites the next slice
    slice_three = START_CODE_PREFIX + b"\x03" + bits_to_bytes("01000" + "0" + FIRST + ZERO + FIRST)
    rewritten = START_CODE_PREFIX + b"\x03" + bits_to_bytes("01000" + "0" + FIRST + "011" + FIRST[1:])
    first = packet(0, P_PICTURE) + packet(0, CUT_SLICE, end=False)
    second = packet(0, slice_three + SEQUENCE_END)
    move = RegisterWrite(REGISTER_MAP, 1)
    if cut == "interface reset":
        items = first + [INTERFACE_RESET, move] + second
    else:
        items = first + second[:1] + [move] + second[1:]
    chip = Chip(lanes).run(items)

    record = ProgramState.from_record(chip.resume[0])
    assert (record.picture_coding_type, record.pce_valid) == (2, True)
    assert chip.moves_done == 1
    assert bytes(chip.outputs[0]) == P_PICTURE + CUT_SLICE + rewritten + SEQUENCE_END
    assert chip.counters() == [0, int(cut == "start beat"), 0, 1, 0, 1, 0]
