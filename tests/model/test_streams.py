import random
import re

import pytest

from model import generate
from model.bronzite.lane import increment_code
from model.bronzite.streams import (FLOOR_PICTURE_TYPES, MacroblockWriter, Mix, PictureSpec, StreamSpec, StreamStats,
                                    StreamWriter)
from model.bronzite.syntax import (PICTURE_I, PICTURE_P, PICTURE_B, FRAME_PICTURE, TOP_FIELD, MOTION_FIELD, Picture,
                                   PictureCodingExtension, parse_slice)

# increment 1, then the type and the rest of the macroblock, with [01] for a free bit
SHORTEST = {
    PICTURE_I: "1" + "1" + "001" + "10" + "000" + "10" + "001" + "10" + "000" + "10" + ("00" + "10") * 2,
    PICTURE_P: "1" + "1" + "11" + "111" + "1[01]10" * 4,
    PICTURE_B: "1" + "10" + "1111",
}


def macroblock_writer(picture_type, structure=FRAME_PICTURE, frame_pred_frame_dct=1):
    extension = PictureCodingExtension(f_code=((1, 1), (1, 1)), picture_structure=structure,
                                       frame_pred_frame_dct=frame_pred_frame_dct)
    spec = PictureSpec(picture_type, structure, frame_pred_frame_dct=frame_pred_frame_dct)
    return MacroblockWriter(random.Random(1), Picture(picture_type, extension), spec, Mix(shortest=True),
                            StreamStats(), (64, 16), 0)


@pytest.mark.parametrize("picture_type", [PICTURE_I, PICTURE_P, PICTURE_B])
def test_shortest_macroblocks(picture_type):
    writer = macroblock_writer(picture_type)
    for column in range(4):
        bits = writer.macroblock(1, column == 0, column == 3)
        assert re.fullmatch(SHORTEST[picture_type], bits), bits
        writer.account(bits, 1, column == 0)


@pytest.mark.parametrize("structure, frame_pred_frame_dct", [(TOP_FIELD, 1), (FRAME_PICTURE, 0)])
def test_shortest_needs_frame_prediction(structure, frame_pred_frame_dct):
    writer = macroblock_writer(PICTURE_P, structure, frame_pred_frame_dct)
    with pytest.raises(ValueError):
        writer.macroblock(1, True, False)


def test_shortest_stream_parses():
    pictures = [PictureSpec(picture_type, frame_pred_frame_dct=1, f_code=((1, 1), (1, 1)))
                for picture_type in (PICTURE_I, PICTURE_P, PICTURE_B, PICTURE_B)]
    spec = StreamSpec(width=96, height=32, progressive=True, slices_per_row=1, gops=[(False, pictures)],
                      mix=Mix(skip=0.0, shortest=True))
    writer = StreamWriter(7, spec)
    stream = writer.stream()
    assert writer.stats.macroblocks == 4 * 2 * 6

    # every slice holds a full row of macroblocks of the shortest lengths
    units = stream.split(b"\x00\x00\x01")[1:]
    slices = [unit for unit in units if 0x01 <= unit[0] <= 0xAF]
    assert len(slices) == 8
    for index, unit in enumerate(slices):
        picture_type = pictures[index // 2].picture_coding_type
        extension = PictureCodingExtension(f_code=((1, 1), (1, 1)), frame_pred_frame_dct=1)
        parsed = parse_slice(unit[1:], Picture(picture_type, extension))
        assert parsed.fault is None
        assert len(parsed.macroblocks) == 6
        lengths = {len(re.sub(r"\[01\]", "0", SHORTEST[picture_type]))}
        assert {macroblock.end - macroblock.start for macroblock in parsed.macroblocks} == lengths


# floor cases

FLOOR = {name: kind for name, kind, _, _ in generate.FLOOR_CASES}


def floor_slices(name):
    case = next(case for case in generate.cases() if case.name == name)
    _, _, chip, _, _ = generate.build(case)
    target = FLOOR_PICTURE_TYPES[FLOOR[name]]
    return [record for record in chip.slices if record.picture_coding_type == target]


def codes_of(macroblock):
    # escapes, increment, type, motion type, and per vector its field select and two motion codes
    field_motion = macroblock.motion_type == MOTION_FIELD
    vectors = 2 if field_motion else 1
    directions = int(macroblock.mb_type.motion_forward) + int(macroblock.mb_type.motion_backward)
    return ((macroblock.increment - 1) // 33 + 2 + int(macroblock.motion_type is not None)
            + directions * vectors * (2 + int(field_motion)))


def columns(record):
    column = -1
    for decision in record.decisions:
        column += decision.macroblock.increment
        yield column, decision


# bits and codes of each target macroblock with increment 1, and whether the decider converts it
FLOOR_MACROBLOCKS = {
    "p_zero": lambda column: (6, 4, True),
    "b_backward": lambda column: (6, 4, True),
    "b_forward": lambda column: (7, 4, True),
    "b_interpolated": lambda column: (7, 6, True),
    "p_vector": lambda column: (8 if column == 0 else 6, 4, False),
    "b_alternate": lambda column: (6 if column % 2 == 0 else 7, 4, False),
    "b_field": lambda column: (17, 15, False),
    "mixed": lambda column: (7, 6, column % 2 == 1) if column // 2 % 2 == 0 else (6, 4, column % 2 == 1),
}


@pytest.mark.parametrize("name", sorted(name for name, kind in FLOOR.items() if kind in FLOOR_MACROBLOCKS))
def test_floor_full_rows(name):
    expected = FLOOR_MACROBLOCKS[FLOOR[name]]
    records = floor_slices(name)
    assert len(records) >= 6
    for record in records:
        assert record.fault is None and not record.emergency
        assert len(record.decisions) == 120
        assert record.decisions[0].macroblock.start == 6
        for column, decision in columns(record):
            macroblock = decision.macroblock
            bits, codes, converted = expected(column)
            assert macroblock.increment == 1
            assert (macroblock.end - macroblock.start, codes_of(macroblock)) == (bits, codes), (name, column)
            edge = column in (0, 119)
            assert (decision.action == "converted") == (converted and not edge), (name, column)


def test_floor_skip_runs():
    records = floor_slices("floor_skip")
    assert len(records) == 32
    escapes = 0
    for index, record in enumerate(records):
        increments = [decision.macroblock.increment for decision in record.decisions]
        assert increments == ([1, 34, 34, 34, 17] if index % 2 == 0 else [1, 67, 52])
        for column, decision in columns(record):
            macroblock = decision.macroblock
            escapes += (macroblock.increment - 1) // 33
            assert macroblock.end - macroblock.start == 5 + len(increment_code(macroblock.increment))
            assert codes_of(macroblock) == 4 + (macroblock.increment - 1) // 33
            assert (decision.action == "converted") == (column not in (0, 119))
    assert escapes == 16 * (3 + 3)


def test_floor_single_slices():
    records = floor_slices("floor_single")
    assert len(records) == 8 * 2 * 8
    units = 0
    for index, record in enumerate(records):
        column = index % 8
        first = record.decisions[0].macroblock
        assert first.increment == column + 1 and first.start == 6
        if column < 7:
            assert len(record.decisions) == 1 and record.decisions[0].action == "emitted"
            unit_bits = 32 + 6 + first.end - first.start
            assert unit_bits == 43 + len(increment_code(column + 1))
            assert 44 <= unit_bits <= 48
            units += 1
        else:
            assert [decision.macroblock.increment for decision in record.decisions] == [8, 112]
    assert units == 8 * 2 * 7


def test_floor_anchors_are_short():
    # an I picture of shortest intra macroblocks, and for B targets a P picture of two macroblocks a slice
    for name, kind in FLOOR.items():
        case = next(case for case in generate.cases() if case.name == name)
        pictures = case.programs[0].spec.gops[0][1]
        anchors = [picture for picture in pictures if picture.floor in ("intra", "anchor")]
        assert [picture.picture_coding_type for picture in anchors] == (
            [PICTURE_I, PICTURE_P] if FLOOR_PICTURE_TYPES[kind] == PICTURE_B else [PICTURE_I])
        assert all(picture.floor == kind for picture in pictures[len(anchors):])


@pytest.mark.parametrize("kind, picture_type, frame_pred_frame_dct", [
    ("b_backward", PICTURE_P, 1), ("p_zero", PICTURE_B, 1), ("b_field", PICTURE_B, 1), ("b_interpolated", PICTURE_B, 0)])
def test_floor_pattern_needs_its_picture(kind, picture_type, frame_pred_frame_dct):
    writer = macroblock_writer(picture_type, frame_pred_frame_dct=frame_pred_frame_dct)
    writer.spec.floor = kind
    with pytest.raises(ValueError):
        writer.macroblock(1, True, False)
