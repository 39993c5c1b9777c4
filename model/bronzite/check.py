from dataclasses import dataclass
from typing import Optional

from .bits import bytes_to_bits
from .predict import Predictors, Prediction
from .syntax import parse_slice


class CheckFailure(AssertionError):
    pass


@dataclass
class DecodedMacroblock:
    address: int
    skipped: bool
    intra: bool
    prediction: Optional[Prediction]
    dc: Optional[tuple] = None
    quantiser: Optional[int] = None
    residual: Optional[str] = None


def decode_slice(payload, picture):
    # what a decoder reconstructs for each macroblock address of one slice,
    # counted from the slice's first macroblock.
    parse = parse_slice(payload, picture)
    bits = bytes_to_bits(payload)
    predictors = Predictors(picture)
    quantiser = parse.quantiser_scale_code
    decoded = []
    address = -1
    for index, mb in enumerate(parse.macroblocks):
        if index == 0:
            address = 0
        else:
            for _ in range(mb.increment - 1):
                address += 1
                decoded.append(DecodedMacroblock(address, True, False, predictors.skip()))
            address += 1
        if mb.mb_type.quant:
            quantiser = mb.quantiser_scale_code
        prediction, dc = predictors.decode_macroblock(mb)
        residual = None
        if mb.residual_start is not None:
            residual = bits[mb.residual_start:mb.end]
        decoded.append(DecodedMacroblock(address, False, mb.mb_type.intra, prediction, dc,
                                         quantiser if residual is not None else None, residual))
    return parse, decoded


def backward_zero(picture):
    if picture.field_picture:
        return Prediction("field", (None, ((picture.parity, (0, 0)),)))
    return Prediction("frame", (None, ((None, (0, 0)),)))


def check_slice(input_payload, output_payload, picture, emergency):
    # every emitted macroblock must predict as in the input, and every skipped one
    # must reproduce the input's prediction through the decoder's skip rules.
    input_parse, source = decode_slice(input_payload, picture)
    output_parse, result = decode_slice(output_payload, picture)

    def fail(message):
        raise CheckFailure("slice of picture type {}: {}".format(picture.picture_coding_type, message))

    if output_payload.find(b"\x00\x00\x01") >= 0:
        fail("output holds a start code")

    # a slice that ends before its first macroblock keeps its header bits, as far as they go, and zero padding
    if not input_parse.macroblocks:
        header = bytes_to_bits(input_payload)[:input_parse.header_end]
        if bytes_to_bits(output_payload) != header + "0" * (-len(header) % 8):
            fail("output {} of a slice without macroblocks, header bits {}".format(output_payload.hex(), header))
        return

    if output_parse.fault:
        fail("output does not parse ({})".format(output_parse.fault))
    if input_parse.fault is None and source and (not result or result[-1].address != source[-1].address):
        fail("output covers {} macroblocks, input {}".format(len(result), len(source)))
    if len(result) > len(source):
        fail("output has more macroblocks than the input")

    if emergency:
        expected = backward_zero(picture)
        for entry in result:
            if entry.prediction != expected or entry.residual is not None:
                fail("emergency macroblock {} predicts {}".format(entry.address, entry.prediction))
        return

    for entry, original in zip(result, source):
        if entry.address != original.address:
            fail("address {} against {}".format(entry.address, original.address))
        if entry.prediction != original.prediction:
            fail("macroblock {} predicts {} instead of {}".format(
                entry.address, entry.prediction, original.prediction))
        if entry.skipped:
            if original.intra:
                fail("intra macroblock {} skipped".format(entry.address))
            continue
        if original.skipped:
            fail("skipped macroblock {} coded".format(entry.address))
        if entry.dc != original.dc:
            fail("macroblock {} DC {} instead of {}".format(entry.address, entry.dc, original.dc))
        if entry.residual != original.residual or entry.quantiser != original.quantiser:
            fail("macroblock {} residual or quantiser differs".format(entry.address))
