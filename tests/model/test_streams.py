import random
import re

import pytest

from model.bronzite.streams import MacroblockWriter, Mix, PictureSpec, StreamSpec, StreamStats, StreamWriter
from model.bronzite.syntax import (PICTURE_I, PICTURE_P, PICTURE_B, FRAME_PICTURE, TOP_FIELD, Picture,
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
