import pytest

from model.bronzite import lane
from model.bronzite.bits import bits_to_bytes
from model.bronzite.chip import Chip
from model.bronzite.check import CheckFailure, check_slice
from model.bronzite.lane import ProgramState, rewrite_slice
from model.bronzite.syntax import Picture, PictureCodingExtension

HEADER = "01000" + "0"

# macroblock_address_increment
INC1 = "1"
INC2 = "011"
INC3 = "010"

# motion_code
MV0 = "1"
MV_PLUS1 = "010"
MV_MINUS1 = "011"
MV_PLUS2 = "0010"
MV_MINUS2 = "0011"
MV_PLUS3 = "00010"

# P macroblock_type
P_MC_CODED = "1"
P_NO_MC_CODED = "01"
P_MC_NOT_CODED = "001"
P_MC_CODED_QUANT = "00010"
P_NO_MC_CODED_QUANT = "00001"

# B macroblock_type
B_BACKWARD_NOT_CODED = "010"
B_FORWARD_NOT_CODED = "0010"

# coded_block_pattern 32 (block 0 alone), and a block of one coefficient (run 0, level 1)
ONE_BLOCK_PATTERN = "1010"
ONE_COEFFICIENT = "10" + "10"
TWO_COEFFICIENTS = "10" + "110" + "10"


def picture(picture_type, structure=3, frame_pred_frame_dct=1, f_code=((1, 1), (1, 1))):
    extension = PictureCodingExtension(f_code=f_code, picture_structure=structure,
                                       frame_pred_frame_dct=frame_pred_frame_dct)
    return Picture(picture_type, extension)


def rewrite(slice_picture, macroblocks, threshold=0, emergency=False):
    payload = bits_to_bytes(HEADER + "".join(macroblocks))
    result = rewrite_slice(0x01, payload, slice_picture, threshold, emergency)
    check_slice(payload, result.output[4:], slice_picture, emergency)
    return result


def expected(macroblocks):
    bits = HEADER + "".join(macroblocks)
    return b"\x00\x00\x01\x01" + bits_to_bytes(bits)


def test_p_frame_zero_vector_converted():
    # the second macroblock reconstructs to (0,0) from a (2,0) predictor
    first = INC1 + P_MC_NOT_CODED + MV_PLUS2 + MV0
    zero = INC1 + P_MC_NOT_CODED + MV_MINUS2 + MV0
    last = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    result = rewrite(picture(2), [first, zero, last])
    assert result.converted == 1
    assert result.output == expected([first, INC2 + P_MC_NOT_CODED + MV_PLUS1 + MV0])


def test_p_field_same_parity_only():
    # top field: a zero vector from the top field converts, from the bottom field it does not
    same = INC1 + P_MC_NOT_CODED + "01" + "0" + MV0 + MV0
    opposite = INC1 + P_MC_NOT_CODED + "01" + "1" + MV0 + MV0
    result = rewrite(picture(2, structure=1), [same, same, opposite, same])
    assert result.converted == 1
    assert result.output == expected([same, INC2 + opposite[1:], same])


def test_threshold_first_last_and_intra():
    no_mc_small = INC1 + P_NO_MC_CODED + ONE_BLOCK_PATTERN + ONE_COEFFICIENT
    no_mc_large = INC1 + P_NO_MC_CODED + ONE_BLOCK_PATTERN + TWO_COEFFICIENTS
    intra = INC1 + "00011" + ("100" + "10") * 4 + ("00" + "10") * 2
    macroblocks = [no_mc_small, no_mc_small, no_mc_large, intra, no_mc_small]
    result = rewrite(picture(2), macroblocks, threshold=8)
    assert result.converted == 1
    assert result.output == expected([no_mc_small, INC2 + no_mc_large[1:], intra, no_mc_small])
    assert rewrite(picture(2), macroblocks, threshold=7).converted == 0


def test_b_equal_vectors_converted():
    # a B skip keeps the (3,1) predictor, so the next differential is copied unchanged
    forward = INC1 + B_FORWARD_NOT_CODED + MV_PLUS3 + MV_PLUS1
    repeat = INC1 + B_FORWARD_NOT_CODED + MV0 + MV0
    moved = INC1 + B_FORWARD_NOT_CODED + MV_PLUS1 + MV0
    backward = INC1 + B_BACKWARD_NOT_CODED + MV0 + MV0
    result = rewrite(picture(3), [forward, repeat, moved, backward, backward, backward])
    assert result.converted == 2
    assert result.output == expected([forward, INC2 + moved[1:], backward, INC2 + backward[1:]])


def test_field_dual_prime_never_converted():
    frame = INC1 + P_MC_NOT_CODED + "10" + MV0 + MV0
    field = INC1 + P_MC_NOT_CODED + "01" + "0" + MV0 + MV0 + "1" + MV0 + MV0
    dual = INC1 + P_MC_NOT_CODED + "11" + MV0 + "0" + MV0 + "0"
    result = rewrite(picture(2, frame_pred_frame_dct=0), [frame, field, dual, frame, frame])
    assert result.converted == 1
    assert result.output == expected([frame, field, dual, INC2 + frame[1:]])


def test_16x8_never_converted():
    field = INC1 + P_MC_NOT_CODED + "01" + "1" + MV0 + MV0
    sixteen = INC1 + P_MC_NOT_CODED + "10" + "1" + MV0 + MV0 + "1" + MV0 + MV0
    result = rewrite(picture(2, structure=2), [field, sixteen, field, field])
    assert result.converted == 1
    assert result.output == expected([field, sixteen, INC2 + field[1:]])


def test_quantiser_move():
    first = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    quant_16 = INC1 + P_NO_MC_CODED_QUANT + "10000" + ONE_BLOCK_PATTERN + ONE_COEFFICIENT
    not_coded = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    coded_tail = MV0 + MV0 + "1101" + ONE_COEFFICIENT
    coded = INC1 + P_MC_CODED + coded_tail
    quant_20 = INC1 + P_NO_MC_CODED_QUANT + "10100" + ONE_BLOCK_PATTERN + ONE_COEFFICIENT
    own_quant = INC1 + P_MC_CODED_QUANT + "00100" + MV0 + MV0 + ONE_BLOCK_PATTERN + TWO_COEFFICIENTS
    quant_9 = INC1 + P_NO_MC_CODED_QUANT + "01001" + ONE_BLOCK_PATTERN + ONE_COEFFICIENT
    last = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    macroblocks = [first, quant_16, not_coded, coded, quant_20, own_quant, quant_9, last]
    result = rewrite(picture(2), macroblocks, threshold=8)
    assert result.converted == 3
    assert result.output == expected([
        first,
        INC2 + not_coded[1:],
        INC1 + P_MC_CODED_QUANT + "10000" + coded_tail,
        INC2 + own_quant[1:],
        INC2 + last[1:],
    ])
    assert result.features["quantiser moved"] == 1
    assert result.features["quantiser replaced by own"] == 1
    assert result.features["quantiser dropped at slice end"] == 1


def test_increment_escape_reinserted():
    zero = INC1 + P_MC_NOT_CODED + MV0 + MV0
    result = rewrite(picture(2), [zero] * 42)
    assert result.converted == 40
    assert result.output == expected([zero, "00000001000" + "0000111" + zero[1:]])


def test_emergency_frame_and_field():
    forward = INC1 + B_FORWARD_NOT_CODED + "10" + MV_PLUS1 + MV0
    backward_frame = B_BACKWARD_NOT_CODED + "10" + MV0 + MV0
    result = rewrite(picture(3, frame_pred_frame_dct=0), [forward] * 4, emergency=True)
    assert result.converted == 2
    assert result.output == expected([INC1 + backward_frame, INC3 + backward_frame])

    field_forward = INC1 + B_FORWARD_NOT_CODED + "01" + "0" + MV_PLUS1 + MV0
    backward_bottom = B_BACKWARD_NOT_CODED + "01" + "1" + MV0 + MV0
    result = rewrite(picture(3, structure=2), [field_forward] * 3, emergency=True)
    assert result.output == expected([INC1 + backward_bottom, INC2 + backward_bottom])

    backward_progressive = B_BACKWARD_NOT_CODED + MV0 + MV0
    result = rewrite(picture(3), [INC3 + B_FORWARD_NOT_CODED + MV_PLUS1 + MV0], emergency=True)
    assert result.output == expected([INC3 + backward_progressive])


def test_syntax_error_ends_slice():
    # the converted macroblock is pending when the fault is found, so it is lost too
    first = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    zero = INC1 + P_MC_NOT_CODED + MV_MINUS1 + MV0
    broken = INC1 + "000000" + "1111"
    result = rewrite(picture(2), [first, zero, broken])
    assert result.fault == "vlc"
    assert result.converted == 1
    assert result.output == expected([first])


# slice headers that the next start code cuts: quantiser_scale_code 14 or 27, and where the header is 15 bits long,
# intra_slice_flag 1, intra_slice 0 and reserved_bits 1100100
QUANTISER_14 = "01110"
INTRA_SLICE_27 = "11011" + "1" + "0" + "1100100"


@pytest.mark.parametrize("header, output", [
    ("", ""),
    (QUANTISER_14 + "1" + "0" + "0", "74"),
    (INTRA_SLICE_27 + "1" + "0", "dd92"),
    (INTRA_SLICE_27 + "1" + "11100010" + "1", "dd93c5"),
    (INTRA_SLICE_27 + "1" + "11100010" + "1" + "01100010", "dd93c562"),
    (INTRA_SLICE_27 + "0" + "1", "dd90"),
    (QUANTISER_14 + "0" + "10", "70"),
    (QUANTISER_14 + "0" + "00", "70"),
])
def test_cut_header_keeps_its_bits(header, output):
    # the header's bits up to the cut and zero padding leave, and the slice counts as a syntax error
    payload = bits_to_bytes(header)
    result = rewrite_slice(0x1F, payload, picture(2), 1020, False)
    check_slice(payload, result.output[4:], picture(2), False)
    assert result.output == b"\x00\x00\x01\x1f" + bytes.fromhex(output)
    assert (result.macroblocks, result.converted) == (0, 0)
    assert result.fault is not None


def test_check_refuses_zeros_after_cut_header():
    # the slice of release 2.4's parser, whose header step took a zero byte of the next start code
    with pytest.raises(CheckFailure):
        check_slice(bytes.fromhex("dd93c562"), bytes.fromhex("dd93c56200"), picture(2), False)


def test_resume_record_round_trip():
    state = ProgramState(3, PictureCodingExtension(((7, 5), (6, 4)), 2, 2, 1, 0, 1, 1, 1, 0), True, 120,
                         True, 4095)
    word = state.record()
    assert word >> 50 == 0
    assert ProgramState.from_record(word) == state


def test_check_catches_wrong_b_rewrite(monkeypatch):
    # a lane that converted B macroblocks on direction alone would change the prediction
    forward = INC1 + B_FORWARD_NOT_CODED + MV_PLUS3 + MV_PLUS1
    other = INC1 + B_FORWARD_NOT_CODED + MV_PLUS1 + MV0
    monkeypatch.setattr(lane, "convertible", lambda picture, predictors, mb, prediction, state, threshold:
                        state is not None and prediction.directions == state.directions)
    with pytest.raises(CheckFailure):
        rewrite(picture(3), [forward, other, forward])


def test_wrong_expectation_fails():
    # the increment of the macroblock after a conversion must change
    first = INC1 + P_MC_NOT_CODED + MV_PLUS2 + MV0
    zero = INC1 + P_MC_NOT_CODED + MV_MINUS2 + MV0
    last = INC1 + P_MC_NOT_CODED + MV_PLUS1 + MV0
    result = rewrite(picture(2), [first, zero, last])
    with pytest.raises(AssertionError):
        assert result.output == expected([first, last])


@pytest.mark.parametrize("closed", [False, True])
def test_cut_start_code_before_marker(closed):
    # the packet ends inside the next start code, as after a cut at the ingress
    sequence_header = b"\x00\x00\x01\xb3\x14\x00\xf0"
    sequence_end = b"\x00\x00\x01\xb7"
    chip = Chip()
    lane_one = chip.lanes[1]
    lane_one.packet(1, sequence_header + b"\x00\x00\x01")
    if closed:
        lane_one.close()
        assert lane_one.open is None
    lane_one.packet(4, sequence_end)

    marker = b"\xb0\x00\x00\x01" + (b"\xb0\x00\x00\x01" if closed else b"") + b"\xb1\x04"
    assert bytes(lane_one.stream).endswith(sequence_header + b"\x00\x00\x01" + marker + sequence_end)
    assert bytes(chip.outputs[1]) == sequence_header
    assert bytes(chip.outputs[4]) == sequence_end
    assert ProgramState.from_record(chip.resume[1]).mb_width == 20
