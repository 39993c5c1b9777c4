from dataclasses import dataclass, field
from typing import Optional

from .bits import BitReader, EndOfData
from . import vlc

PICTURE_I = 1
PICTURE_P = 2
PICTURE_B = 3

TOP_FIELD = 1
BOTTOM_FIELD = 2
FRAME_PICTURE = 3

# values of frame_motion_type and field_motion_type (tables 6-17 and 6-18)
MOTION_FIELD = 1
MOTION_FRAME_OR_16X8 = 2
MOTION_DUAL_PRIME = 3


class SyntaxFault(Exception):
    # kinds: vlc, coefficients, escape_level, marker, start_code

    def __init__(self, kind, detail=""):
        super().__init__("{} {}".format(kind, detail).strip())
        self.kind = kind


@dataclass
class SequenceHeader:
    horizontal_size: int
    vertical_size: int

    @property
    def mb_width(self):
        return (self.horizontal_size + 15) // 16


@dataclass
class PictureHeader:
    temporal_reference: int
    picture_coding_type: int


@dataclass
class PictureCodingExtension:
    f_code: tuple = ((15, 15), (15, 15))
    intra_dc_precision: int = 0
    picture_structure: int = FRAME_PICTURE
    top_field_first: int = 0
    frame_pred_frame_dct: int = 1
    concealment_motion_vectors: int = 0
    q_scale_type: int = 0
    intra_vlc_format: int = 0
    alternate_scan: int = 0


@dataclass
class Picture:
    # what the macroblock layer needs from the picture header and its coding extension
    picture_coding_type: int
    extension: PictureCodingExtension

    @property
    def field_picture(self):
        return self.extension.picture_structure != FRAME_PICTURE

    @property
    def parity(self):
        # motion_vertical_field_select value that names the current field
        return 1 if self.extension.picture_structure == BOTTOM_FIELD else 0


def parse_sequence_header(payload):
    reader = BitReader(payload)
    return SequenceHeader(reader.read_uint(12), reader.read_uint(12))


def parse_picture_header(payload):
    reader = BitReader(payload)
    temporal_reference = reader.read_uint(10)
    return PictureHeader(temporal_reference, reader.read_uint(3))


def extension_identifier(payload):
    return payload[0] >> 4 if payload else None


def parse_picture_coding_extension(payload):
    reader = BitReader(payload)
    reader.read(4)
    f_code = ((reader.read_uint(4), reader.read_uint(4)), (reader.read_uint(4), reader.read_uint(4)))
    extension = PictureCodingExtension(f_code=f_code)
    extension.intra_dc_precision = reader.read_uint(2)
    extension.picture_structure = reader.read_uint(2)
    extension.top_field_first = reader.read_uint(1)
    extension.frame_pred_frame_dct = reader.read_uint(1)
    extension.concealment_motion_vectors = reader.read_uint(1)
    extension.q_scale_type = reader.read_uint(1)
    extension.intra_vlc_format = reader.read_uint(1)
    extension.alternate_scan = reader.read_uint(1)
    return extension


def parse_slice_header(reader):
    # ISO/IEC 13818-2 6.2.4, without the vertical position extension and priority breakpoint
    quantiser_scale_code = reader.read_uint(5)
    if reader.peek(1) == "1":
        reader.read(1 + 1 + 7)
        while reader.peek(1) == "1":
            reader.read(1 + 8)
    reader.read(1)
    return quantiser_scale_code


@dataclass
class MotionVectorCode:
    field_select: Optional[int]
    motion_code: list
    motion_residual: list
    dmvector: list


@dataclass
class Block:
    dc_size: Optional[int] = None
    dc_differential: int = 0
    coefficients: list = field(default_factory=list)


@dataclass
class Macroblock:
    start: int
    increment: int
    type_start: int
    mb_type: vlc.MacroblockType
    motion_type: Optional[int]
    dct_type: Optional[int]
    modes_end: int
    quantiser_scale_code: Optional[int]
    tail_start: int
    residual_start: Optional[int]
    end: int = 0
    vectors: dict = field(default_factory=dict)
    coded_block_pattern: int = 0
    blocks: list = field(default_factory=list)

    @property
    def residual_bits(self):
        if self.residual_start is None:
            return 0
        return self.end - self.residual_start


def motion_layout(picture, mb_type, motion_type):
    # (motion_vector_count, field format, dual prime) per tables 6-17 and 6-18
    if picture.field_picture:
        if motion_type == MOTION_FRAME_OR_16X8:
            return 2, True, False
        return 1, True, motion_type == MOTION_DUAL_PRIME
    if motion_type == MOTION_FIELD:
        return 2, True, False
    if motion_type == MOTION_DUAL_PRIME:
        return 1, True, True
    return 1, False, False


def effective_motion_type(picture, mb_type, motion_type):
    # frame prediction is implied where frame_motion_type is absent in a frame picture
    if motion_type is not None:
        return motion_type
    if picture.field_picture:
        return MOTION_FIELD
    return MOTION_FRAME_OR_16X8


def parse_motion_vector(reader, picture, s, dual_prime):
    codes = []
    residuals = []
    dmvectors = []
    for t in range(2):
        f_code = picture.extension.f_code[s][t]
        motion_code = vlc.MOTION_CODE.decode(reader)
        residual = 0
        if f_code != 1 and motion_code != 0:
            residual = reader.read_uint(f_code - 1)
        codes.append(motion_code)
        residuals.append(residual)
        if dual_prime:
            dmvectors.append(vlc.DMVECTOR.decode(reader))
    return codes, residuals, dmvectors


def parse_motion_vectors(reader, picture, s, count, field_format, dual_prime):
    vectors = []
    for _ in range(count):
        field_select = None
        if count == 2 or (field_format and not dual_prime):
            field_select = reader.read_uint(1)
        codes, residuals, dmvectors = parse_motion_vector(reader, picture, s, dual_prime)
        vectors.append(MotionVectorCode(field_select, codes, residuals, dmvectors))
    return vectors


def parse_block(reader, picture, index, intra):
    block = Block()
    extension = picture.extension
    position = -1
    if intra:
        size_table = vlc.DC_SIZE_LUMINANCE if index < 4 else vlc.DC_SIZE_CHROMINANCE
        block.dc_size = size_table.decode(reader)
        if block.dc_size:
            raw = reader.read_uint(block.dc_size)
            if raw < (1 << (block.dc_size - 1)):
                raw = raw + 1 - (1 << block.dc_size)
            block.dc_differential = raw
        position = 0
    table = vlc.DCT_TABLE_ONE if intra and extension.intra_vlc_format else vlc.DCT_TABLE_ZERO
    first = not intra
    while True:
        entry = table.decode(reader, first)
        first = False
        if entry == vlc.END_OF_BLOCK:
            return block
        run, level, escaped = entry
        if escaped and (level == 0 or level == -2048):
            raise SyntaxFault("escape_level")
        position += run + 1
        if position > 63:
            raise SyntaxFault("coefficients")
        block.coefficients.append((run, level))


def parse_macroblock_modes(reader, picture):
    # ISO/IEC 13818-2 6.2.5.1 without spatial_temporal_weight_code
    table = vlc.MACROBLOCK_TYPE.get(picture.picture_coding_type)
    if table is None:
        raise vlc.VlcError("picture_coding_type")
    mb_type = table.decode(reader)

    motion_type = None
    if mb_type.motion_forward or mb_type.motion_backward:
        if picture.field_picture or not picture.extension.frame_pred_frame_dct:
            motion_type = reader.read_uint(2)
            if motion_type == 0:
                raise vlc.VlcError("motion_type")

    dct_type = None
    if (not picture.field_picture and not picture.extension.frame_pred_frame_dct
            and (mb_type.intra or mb_type.pattern)):
        dct_type = reader.read_uint(1)
    return mb_type, motion_type, dct_type


def parse_macroblock(reader, picture):
    # ISO/IEC 13818-2 6.2.5 for 4:2:0 main profile
    start = reader.position
    increment = 0
    while reader.peek(11) == "00000001000":
        reader.read(11)
        increment += 33
    code = vlc.ADDRESS_INCREMENT.decode(reader)
    if code == vlc.MACROBLOCK_ESCAPE:
        raise vlc.VlcError("B-1")
    increment += code

    extension = picture.extension
    type_start = reader.position
    mb_type, motion_type, dct_type = parse_macroblock_modes(reader, picture)
    modes_end = reader.position

    quantiser_scale_code = None
    if mb_type.quant:
        quantiser_scale_code = reader.read_uint(5)
    tail_start = reader.position

    mb = Macroblock(start, increment, type_start, mb_type, motion_type, dct_type, modes_end,
                    quantiser_scale_code, tail_start, None)

    concealment = mb_type.intra and extension.concealment_motion_vectors
    if concealment:
        count, field_format, dual_prime = 1, picture.field_picture, False
    else:
        count, field_format, dual_prime = motion_layout(
            picture, mb_type, effective_motion_type(picture, mb_type, motion_type))
    if mb_type.motion_forward or concealment:
        mb.vectors[0] = parse_motion_vectors(reader, picture, 0, count, field_format, dual_prime)
    if mb_type.motion_backward:
        mb.vectors[1] = parse_motion_vectors(reader, picture, 1, count, field_format, dual_prime)
    if concealment:
        if reader.read(1) != "1":
            raise SyntaxFault("marker")

    if mb_type.pattern:
        mb.residual_start = reader.position
        mb.coded_block_pattern = vlc.CODED_BLOCK_PATTERN.decode(reader)
    elif mb_type.intra:
        mb.residual_start = reader.position
        mb.coded_block_pattern = 63
    for index in range(6):
        if mb.coded_block_pattern & (1 << (5 - index)):
            mb.blocks.append(parse_block(reader, picture, index, mb_type.intra))
        else:
            mb.blocks.append(None)
    mb.end = reader.position
    if reader.overrun():
        raise SyntaxFault("start_code")
    return mb


def next_is_slice_end(reader):
    return reader.peek(23) == "0" * 23


@dataclass
class SliceParse:
    quantiser_scale_code: int
    header_end: int
    macroblocks: list
    fault: Optional[str] = None
    fault_start: Optional[int] = None


def parse_slice(payload, picture):
    # macroblocks up to the first one followed by 23 zero bits, or up to a fault.
    # a header that the next start code cuts ends at that start code
    reader = BitReader(payload)
    quantiser_scale_code = parse_slice_header(reader)
    if reader.overrun():
        return SliceParse(quantiser_scale_code, reader.limit, [], "start_code", reader.limit)
    result = SliceParse(quantiser_scale_code, reader.position, [])
    while True:
        start = reader.position
        try:
            mb = parse_macroblock(reader, picture)
        except SyntaxFault as fault:
            result.fault, result.fault_start = fault.kind, start
            return result
        except vlc.VlcError:
            kind = "start_code" if reader.overrun() else "vlc"
            result.fault, result.fault_start = kind, start
            return result
        except EndOfData:
            result.fault, result.fault_start = "start_code", start
            return result
        result.macroblocks.append(mb)
        if next_is_slice_end(reader):
            return result
