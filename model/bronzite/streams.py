import copy
import random
from dataclasses import dataclass, field

from .bits import BitReader, BitWriter, unsigned, bits_to_bytes
from . import vlc
from .lane import increment_code
from .predict import Predictors, encode_vector_component, is_single_vector_same_kind
from .syntax import (PICTURE_I, PICTURE_P, PICTURE_B, FRAME_PICTURE,
                     MOTION_FIELD, MOTION_FRAME_OR_16X8, MOTION_DUAL_PRIME, Picture,
                     PictureCodingExtension, parse_macroblock, motion_layout, effective_motion_type)

MACROBLOCK_BITS_MAX = 4608
BLOCK_FAULTS = ("escape_level", "escape_level_min", "coefficients", "run_overflow")
START_CODE_ZEROS = "0" * 23
FLOOR_QUANTISER = 8
FLOOR_PICTURE_TYPES = {"intra": PICTURE_I, "anchor": PICTURE_P, "p_zero": PICTURE_P, "p_vector": PICTURE_P,
                       "skip": PICTURE_P, "single": PICTURE_P, "split": PICTURE_P, "vector_split": PICTURE_P, "directed": PICTURE_P, "b_backward": PICTURE_B, "b_forward": PICTURE_B,
                       "b_interpolated": PICTURE_B, "b_alternate": PICTURE_B, "b_field": PICTURE_B,
                       "mixed": PICTURE_B}


@dataclass
class Mix:
    # probabilities and sizes that shape random macroblocks
    intra: float = 0.08
    skip: float = 0.15
    skip_run: int = 3
    convertible: float = 0.2
    quant: float = 0.1
    not_coded: float = 0.2
    field_motion: float = 0.2
    dual_prime: float = 0.0
    motion_16x8: float = 0.15
    opposite_parity: float = 0.3
    zero_vector: float = 0.2
    coefficients: float = 3.0
    blocks: float = 2.0
    escape: float = 0.03
    large_level: float = 0.05
    worst_case: float = 0.0
    small_residual: float = 0.5
    decoy: float = 0.0
    long_last: float = 0.0
    shortest: bool = False


@dataclass
class PictureSpec:
    picture_coding_type: int
    picture_structure: int = FRAME_PICTURE
    f_code: tuple = ((2, 2), (2, 2))
    intra_dc_precision: int = 0
    frame_pred_frame_dct: int = 0
    concealment_motion_vectors: int = 0
    q_scale_type: int = 0
    intra_vlc_format: int = 0
    alternate_scan: int = 0
    backward_only: bool = False
    extension: bool = True
    single_slices: int = 0
    cut: tuple = ()
    sweep: bool = False
    floor: str = ""
    plan: str = ""


@dataclass
class StreamSpec:
    width: int = 64
    height: int = 64
    progressive: bool = False
    gops: list = field(default_factory=list)
    mix: Mix = field(default_factory=Mix)
    slices_per_row: int = 2
    first_column_escape: bool = False
    emulate_reserved: bool = False


@dataclass
class StreamStats:
    pictures: int = 0
    slices: int = 0
    macroblocks: int = 0
    largest_macroblock: int = 0
    worst_case: int = 0
    escapes_increment: int = 0
    escapes_coefficient: int = 0
    faults: list = field(default_factory=list)
    split_points: list = field(default_factory=list)
    end_points: list = field(default_factory=list)


def start_code(value):
    return bytes([0, 0, 1, value])


def sequence_header(width, height):
    writer = BitWriter()
    writer.write_uint(width, 12)
    writer.write_uint(height, 12)
    writer.write_uint(2, 4)
    writer.write_uint(3, 4)
    writer.write_uint(15000, 18)
    writer.write("1")
    writer.write_uint(112, 10)
    writer.write("0")
    writer.write("0")
    writer.write("0")
    return start_code(0xB3) + writer.to_bytes()


def sequence_extension(progressive):
    writer = BitWriter()
    writer.write_uint(1, 4)
    writer.write_uint(0x48, 8)
    writer.write_uint(int(progressive), 1)
    writer.write_uint(1, 2)
    writer.write_uint(0, 2)
    writer.write_uint(0, 2)
    writer.write_uint(0, 12)
    writer.write("1")
    writer.write_uint(0, 8)
    writer.write("0")
    writer.write_uint(0, 2)
    writer.write_uint(0, 5)
    return start_code(0xB5) + writer.to_bytes()


def group_of_pictures(closed, picture_number):
    writer = BitWriter()
    writer.write("0")
    writer.write_uint(0, 5)
    writer.write_uint(picture_number // 1800, 6)
    writer.write("1")
    writer.write_uint((picture_number // 30) % 60, 6)
    writer.write_uint(picture_number % 30, 6)
    writer.write_uint(int(closed), 1)
    writer.write("0")
    return start_code(0xB8) + writer.to_bytes()


def picture_header(temporal_reference, picture_coding_type):
    writer = BitWriter()
    writer.write_uint(temporal_reference, 10)
    writer.write_uint(picture_coding_type, 3)
    writer.write_uint(0xFFFF, 16)
    if picture_coding_type in (PICTURE_P, PICTURE_B):
        writer.write("0")
        writer.write_uint(7, 3)
    if picture_coding_type == PICTURE_B:
        writer.write("0")
        writer.write_uint(7, 3)
    writer.write("0")
    return start_code(0x00) + writer.to_bytes()


def picture_coding_extension(spec, progressive):
    writer = BitWriter()
    writer.write_uint(8, 4)
    for s in range(2):
        for t in range(2):
            writer.write_uint(spec.f_code[s][t], 4)
    writer.write_uint(spec.intra_dc_precision, 2)
    writer.write_uint(spec.picture_structure, 2)
    writer.write_uint(int(spec.picture_structure == FRAME_PICTURE), 1)
    writer.write_uint(spec.frame_pred_frame_dct, 1)
    writer.write_uint(spec.concealment_motion_vectors, 1)
    writer.write_uint(spec.q_scale_type, 1)
    writer.write_uint(spec.intra_vlc_format, 1)
    writer.write_uint(spec.alternate_scan, 1)
    writer.write("0")
    writer.write_uint(int(progressive), 1)
    writer.write_uint(int(progressive), 1)
    writer.write("0")
    return start_code(0xB5) + writer.to_bytes()


def extension_of(spec):
    return PictureCodingExtension(
        f_code=spec.f_code, intra_dc_precision=spec.intra_dc_precision,
        picture_structure=spec.picture_structure, top_field_first=0,
        frame_pred_frame_dct=spec.frame_pred_frame_dct,
        concealment_motion_vectors=spec.concealment_motion_vectors,
        q_scale_type=spec.q_scale_type, intra_vlc_format=spec.intra_vlc_format,
        alternate_scan=spec.alternate_scan)


def block_inside(vector, left, top, height, plane_width, plane_height):
    # a 16-wide luma block at half-sample vector stays within its reference plane
    horizontal, vertical = vector
    x = left + (horizontal >> 1)
    y = top + (vertical >> 1)
    return (0 <= x <= plane_width - 16 - (horizontal & 1)
            and 0 <= y <= plane_height - height - (vertical & 1))


def dual_prime_vectors(picture, vector, dmvector):
    # opposite-parity vectors of dual prime (ISO/IEC 13818-2, 7.6.3.6), with the field they predict
    horizontal, vertical = vector
    if picture.field_picture:
        shift = -1 if picture.parity == 0 else 1
        return [(None, (((horizontal + (horizontal > 0)) >> 1) + dmvector[0],
                        ((vertical + (vertical > 0)) >> 1) + dmvector[1] + shift))]
    result = []
    scale = 1 if picture.extension.top_field_first else 3
    for parity, (factor, shift) in enumerate([(scale, -1), (4 - scale, 1)]):
        result.append((parity, (((horizontal * factor + (horizontal > 0)) >> 1) + dmvector[0],
                                ((vertical * factor + (vertical > 0)) >> 1) + dmvector[1] + shift)))
    return result


def prediction_inside(picture, prediction, column, row, width, height):
    # every luma block of the prediction lies within the reference frame or field
    if prediction is None or prediction.kind == "intra":
        return True
    left = 16 * column
    field_height = height // 2
    blocks = []
    for entry in prediction.vectors:
        if entry is None:
            continue
        if prediction.kind == "frame":
            blocks.append((entry[0][1], 16 * row, 16, height))
        elif prediction.kind == "field" and picture.field_picture:
            blocks.append((entry[0][1], 16 * row, 16, field_height))
        elif prediction.kind == "field":
            blocks += [(vector, 8 * row, 8, field_height) for _, vector in entry]
        elif prediction.kind == "16x8":
            blocks += [(vector, 16 * row + 8 * part, 8, field_height) for part, (_, vector) in enumerate(entry)]
        elif picture.field_picture:
            vector = entry[0][1]
            blocks.append((vector, 16 * row, 16, field_height))
            blocks += [(derived, 16 * row, 16, field_height)
                       for _, derived in dual_prime_vectors(picture, vector, prediction.dmvector)]
        else:
            vector = entry[0][1]
            blocks.append((vector, 8 * row, 8, field_height))
            blocks += [(derived, 8 * row, 8, field_height)
                       for _, derived in dual_prime_vectors(picture, vector, prediction.dmvector)]
    return all(block_inside(vector, left, top, block_height, width, plane_height)
               for vector, top, block_height, plane_height in blocks)


class MacroblockWriter:
    # random, syntax-legal macroblocks for one slice, written against the
    # predictors that a decoder holds at each point.

    def __init__(self, rng, picture, spec, mix, stats, size, row):
        self.rng = rng
        self.picture = picture
        self.spec = spec
        self.mix = mix
        self.stats = stats
        self.width, self.height = size
        self.row = row
        self.predictors = Predictors(picture)
        self.skip_state = None
        self.after_worst = 0
        self.sweep = None
        self.sweep_used = {}
        self.final_code_length = 0
        self.forced_code = None
        self.column = 0
        self.cut_at = None

    def chance(self, probability):
        return self.rng.random() < probability

    # macroblock type and motion type

    def choose_type(self, convertible):
        picture_type = self.picture.picture_coding_type
        mix = self.mix
        if picture_type == PICTURE_I:
            return vlc.MacroblockType(self.chance(mix.quant), False, False, False, True)
        if not convertible and self.after_worst == 0 and self.chance(mix.intra):
            return vlc.MacroblockType(self.chance(mix.quant), False, False, False, True)
        pattern = not self.chance(mix.not_coded)
        if picture_type == PICTURE_P:
            forward = not (pattern and self.chance(0.25))
            quant = pattern and self.chance(mix.quant)
            return vlc.MacroblockType(quant, forward, False, pattern, False)
        if convertible and self.skip_state is not None:
            forward, backward = self.skip_state.directions
        elif self.spec.backward_only:
            forward, backward = False, True
        else:
            forward, backward = self.rng.choice([(True, False), (False, True), (True, True)])
        quant = pattern and self.chance(mix.quant)
        return vlc.MacroblockType(quant, forward, backward, pattern, False)

    def fault_type(self):
        picture_type = self.picture.picture_coding_type
        if picture_type == PICTURE_I:
            return vlc.MacroblockType(False, False, False, False, True)
        if picture_type == PICTURE_P:
            return vlc.MacroblockType(False, True, False, True, False)
        if self.spec.backward_only:
            return vlc.MacroblockType(False, False, True, True, False)
        return vlc.MacroblockType(False, True, True, True, False)

    def worst_type(self):
        picture_type = self.picture.picture_coding_type
        if picture_type == PICTURE_I or self.chance(0.3):
            return vlc.MacroblockType(False, False, False, False, True)
        if picture_type == PICTURE_P:
            return vlc.MacroblockType(False, True, False, True, False)
        if self.spec.backward_only:
            return vlc.MacroblockType(False, False, True, True, False)
        return vlc.MacroblockType(False, True, True, True, False)

    def choose_motion_type(self, mb_type, convertible):
        picture = self.picture
        mix = self.mix
        if not (mb_type.motion_forward or mb_type.motion_backward):
            return None
        if not picture.field_picture and picture.extension.frame_pred_frame_dct:
            return None
        dual_allowed = (self.picture.picture_coding_type == PICTURE_P and not mb_type.motion_backward)
        if convertible:
            return MOTION_FIELD if picture.field_picture else MOTION_FRAME_OR_16X8
        if dual_allowed and self.chance(mix.dual_prime):
            return MOTION_DUAL_PRIME
        if picture.field_picture:
            return MOTION_FRAME_OR_16X8 if self.chance(mix.motion_16x8) else MOTION_FIELD
        return MOTION_FIELD if self.chance(mix.field_motion) else MOTION_FRAME_OR_16X8

    # motion vectors

    def vector_range(self, s, t):
        f = 1 << (self.picture.extension.f_code[s][t] - 1)
        return -16 * f, 16 * f - 1

    def random_vector(self, s, field_in_frame):
        vector = []
        for t in range(2):
            low, high = self.vector_range(s, t)
            if self.chance(0.3):
                value = self.rng.randint(low, high)
            else:
                value = self.rng.randint(max(low, -12), min(high, 12))
            vector.append(value)
        return tuple(vector)

    def decoy_motion_type(self):
        # a P prediction with zero vectors that a skip cannot reproduce
        if self.picture.field_picture:
            return self.rng.choice([MOTION_FIELD, MOTION_FRAME_OR_16X8, MOTION_DUAL_PRIME])
        if self.picture.extension.frame_pred_frame_dct:
            return None
        return self.rng.choice([MOTION_FIELD, MOTION_DUAL_PRIME])

    def long_vertical(self, prediction):
        # a vertical vector whose motion code is 11 bits long, for f_code 1
        code = self.forced_code
        if code is None:
            code = self.rng.choice([-16, -15, -14, -13, -12, -11, 11, 12, 13, 14, 15])
        return (prediction + code + 16) % 32 - 16

    def write_vectors(self, writer, mb_type, motion_type, s, convertible, decoy=False, long_last=False):
        picture = self.picture
        concealment = mb_type.intra
        if concealment:
            count, field_format, dual_prime = 1, picture.field_picture, False
        else:
            count, field_format, dual_prime = motion_layout(
                picture, mb_type, effective_motion_type(picture, mb_type, motion_type))
        field_in_frame = field_format and not picture.field_picture
        for r in range(count):
            if count == 2 or (field_format and not dual_prime):
                if decoy and picture.field_picture and count == 1:
                    select = 1 - picture.parity
                elif convertible or (picture.field_picture and count == 1 and not self.chance(self.mix.opposite_parity)):
                    select = picture.parity
                else:
                    select = self.rng.randint(0, 1)
                writer.write(str(select))
            if decoy:
                target = (0, 0)
            elif convertible:
                if picture.picture_coding_type == PICTURE_P:
                    target = (0, 0)
                else:
                    target = self.skip_state.vectors[s][0][1]
            elif self.chance(self.mix.zero_vector):
                target = (0, 0)
            else:
                target = self.random_vector(s, field_in_frame)
            for t in range(2):
                f_code = picture.extension.f_code[s][t]
                prediction = self.predictors.vector_prediction(r, s, t, field_in_frame)
                value = target[t]
                if long_last and t == 1 and f_code == 1:
                    value = self.long_vertical(prediction)
                motion_code, residual = encode_vector_component(f_code, value, prediction)
                writer.write(vlc.MOTION_CODE.encode(motion_code))
                if long_last and t == 1 and f_code == 1:
                    self.final_code_length = len(vlc.MOTION_CODE.encode(motion_code))
                if f_code != 1 and motion_code != 0:
                    writer.write(unsigned(residual, f_code - 1))
                if dual_prime:
                    writer.write(vlc.DMVECTOR.encode(0 if decoy else self.rng.choice([0, 0, 1, -1])))

    # residual

    def random_level(self):
        if self.chance(self.mix.large_level):
            return self.rng.choice([-1, 1]) * self.rng.randint(4, 40)
        return self.rng.choice([-1, 1]) * self.rng.choice([1, 1, 1, 2, 2, 3])

    def coefficient_code(self, table, run, level, first, force_escape=False):
        escape = force_escape or not table.has_code(run, level)
        if escape:
            self.stats.escapes_coefficient += 1
        return table.encode(run, level, first=first, escape=escape)

    def write_block(self, writer, index, intra, fault=None):
        picture = self.picture
        table = vlc.DCT_TABLE_ONE if intra and picture.extension.intra_vlc_format else vlc.DCT_TABLE_ZERO
        start = writer.length
        position = -1
        if intra:
            size_table = vlc.DC_SIZE_LUMINANCE if index < 4 else vlc.DC_SIZE_CHROMINANCE
            size = self.rng.choice([0, 1, 2, 3, 3, 4, 5, 6, 7, 8, 9])
            writer.write(size_table.encode(size))
            if size:
                writer.write(unsigned(self.rng.randint(0, (1 << size) - 1), size))
            position = 0
        if fault == "run_overflow":
            # a block that passes position 63 only through the run of its last code
            for _ in range(48 - position):
                writer.write(table.encode(0, 1))
            writer.write(table.encode(15, 1))
            writer.write(table.encode_end_of_block())
            return
        first = not intra
        count = max(1, int(self.rng.expovariate(1.0 / self.mix.coefficients)) + (0 if intra else 1))
        if intra and (self.after_worst > 0 or self.chance(0.3)):
            count = 0
        if self.sweep is not None and fault is None:
            position, first = self.write_sweep(writer, table, position, first)
        for _ in range(count):
            if position >= 63:
                break
            run = min(int(self.rng.expovariate(0.4)), 62 - position)
            if self.chance(self.mix.escape):
                level = self.rng.choice([-1, 1]) * self.rng.randint(1, 2047)
                writer.write(self.coefficient_code(table, run, level, first, force_escape=True))
            else:
                writer.write(self.coefficient_code(table, run, self.random_level(), first))
            position += run + 1
            first = False
        if first:
            writer.write(self.coefficient_code(table, 0, 1, True))
        if fault is not None and fault.startswith("code"):
            # a code with no table entry, then a sign bit and an end of block, so that
            # a decoder that took the code for a coefficient would finish the slice cleanly
            writer.write(fault.split(":")[1] + "0")
        if fault == "escape_level":
            writer.write(table.escape + unsigned(1, 6) + unsigned(0, 12))
        elif fault == "escape_level_min":
            writer.write(table.escape + unsigned(1, 6) + unsigned(-2048, 12))
        elif fault == "coefficients":
            for _ in range(65 - max(position, 0)):
                writer.write(self.coefficient_code(table, 0, 1, False))
        writer.write(table.encode_end_of_block())

    def write_sweep(self, writer, table, position, first):
        # the next unused entries of the table, a few per block
        queue = self.sweep[table.name]
        used = self.sweep_used.get(table.name, 0)
        written = 0
        if first and table.first_coefficient and used < len(queue):
            writer.write(table.encode(0, self.rng.choice([-1, 1]), first=True))
            position += 1
            first = False
        while used < len(queue) and written < 8:
            run, level = queue[used]
            if position + run + 1 > 62:
                break
            sign = self.rng.choice([-1, 1])
            writer.write(table.encode(run, sign * level, first=first))
            position += run + 1
            first = False
            used += 1
            written += 1
        self.sweep_used[table.name] = used
        return position, first

    def choose_pattern(self, small):
        if small:
            return 1 << self.rng.randint(0, 5)
        count = min(6, max(1, int(self.rng.expovariate(1.0 / self.mix.blocks)) + 1))
        pattern = 0
        for index in self.rng.sample(range(6), count):
            pattern |= 1 << index
        return pattern

    # one macroblock

    def macroblock(self, increment, first, last, fault=None):
        picture = self.picture
        mix = self.mix
        self.sweep_used = {}
        if self.spec.floor:
            return self.floor_macroblock(increment)
        if mix.shortest:
            return self.shortest_macroblock(increment)
        worst = not fault and self.after_worst == 0 and self.chance(mix.worst_case)
        convertible = (not first and not last and not worst and not fault
                       and picture.picture_coding_type != PICTURE_I and self.chance(mix.convertible))
        if convertible and picture.picture_coding_type == PICTURE_B and self.skip_state is None:
            convertible = False
        decoy = (not first and not last and not worst and not fault and not convertible
                 and picture.picture_coding_type == PICTURE_P and self.decoy_motion_type() is not None
                 and self.chance(mix.decoy))
        # the slice ends in an uncoded macroblock whose vertical motion code is its last code
        long_last = (mix.long_last > 0 and last and not first and not worst and not fault
                     and picture.picture_coding_type == PICTURE_P and self.chance(mix.long_last))
        self.final_code_length = 0
        self.forced_code = None
        # a vertical code of +12 ends in five zeros, which the run of zeros behind this macroblock continues
        if fault == "false_prefix":
            long_last = True
            self.forced_code = 12

        writer = BitWriter()
        writer.write(increment_code(increment))
        if increment > 33:
            self.stats.escapes_increment += 1
        if decoy or long_last:
            mb_type = vlc.MacroblockType(False, True, False, False, False)
        elif fault:
            mb_type = self.fault_type()
        elif worst:
            mb_type = self.worst_type()
        else:
            mb_type = self.choose_type(convertible)
        table = vlc.MACROBLOCK_TYPE[picture.picture_coding_type]
        if fault == "vlc":
            writer.write("00" if picture.picture_coding_type == PICTURE_I else "000000")
            writer.write("1" * 16)
            return writer.bits()
        writer.write(table.encode(mb_type))
        motion_type = self.decoy_motion_type() if decoy else self.choose_motion_type(mb_type, convertible)
        if motion_type is not None:
            writer.write(unsigned(motion_type, 2))
        if (not picture.field_picture and not picture.extension.frame_pred_frame_dct
                and (mb_type.intra or mb_type.pattern)):
            writer.write(str(self.rng.randint(0, 1)))
        if mb_type.quant:
            writer.write(unsigned(self.rng.randint(1, 31), 5))
        concealment = mb_type.intra and picture.extension.concealment_motion_vectors
        if mb_type.motion_forward or concealment:
            self.write_vectors(writer, mb_type, motion_type, 0, convertible, decoy, long_last)
        if mb_type.motion_backward:
            self.write_vectors(writer, mb_type, motion_type, 1, convertible)
        if concealment:
            writer.write("0" if fault == "marker" else "1")

        small = (convertible and self.chance(mix.small_residual)) or self.after_worst > 0
        if mb_type.pattern or mb_type.intra:
            pattern = 63 if (mb_type.intra or worst) else self.choose_pattern(small)
            if mb_type.pattern:
                writer.write(vlc.CODED_BLOCK_PATTERN.encode(pattern))
            blocks = [index for index in range(6) if pattern & (1 << (5 - index))]
            if worst:
                self.write_worst_blocks(writer, mb_type.intra)
            else:
                block_fault = None
                if fault in BLOCK_FAULTS or (fault or "").startswith("code"):
                    block_fault = fault
                for number, index in enumerate(blocks):
                    if small and not mb_type.intra:
                        self.write_small_block(writer)
                    else:
                        self.write_block(writer, index, mb_type.intra,
                                         fault=block_fault if number == len(blocks) - 1 else None)
        if worst:
            self.after_worst = 3
        elif self.after_worst > 0:
            self.after_worst -= 1
        return writer.bits()

    def shortest_macroblock(self, increment):
        # the shortest code of every element: I intra, P MC coded and B interpolated not coded, no quantiser,
        # zero vector differentials, pattern 60 with one coefficient a block, intra blocks with DC alone
        picture = self.picture
        picture_type = picture.picture_coding_type
        if picture.field_picture or not picture.extension.frame_pred_frame_dct:
            raise ValueError("the shortest codes need frame pictures with frame_pred_frame_dct")
        if picture_type == PICTURE_I:
            mb_type = vlc.MacroblockType(False, False, False, False, True)
        elif picture_type == PICTURE_P:
            mb_type = vlc.MacroblockType(False, True, False, True, False)
        else:
            mb_type = vlc.MacroblockType(False, True, True, False, False)
        writer = BitWriter()
        writer.write(increment_code(increment))
        writer.write(vlc.MACROBLOCK_TYPE[picture_type].encode(mb_type))
        vectors = int(mb_type.motion_forward) + int(mb_type.motion_backward)
        writer.write(vlc.MOTION_CODE.encode(0) * 2 * vectors)
        if mb_type.intra:
            table = vlc.DCT_TABLE_ONE if picture.extension.intra_vlc_format else vlc.DCT_TABLE_ZERO
            # luma differentials of +1 and -1 in turn leave the DC predictor where it was
            for index in range(6):
                if index < 4:
                    writer.write(vlc.DC_SIZE_LUMINANCE.encode(1) + str(1 - index % 2))
                else:
                    writer.write(vlc.DC_SIZE_CHROMINANCE.encode(0))
                writer.write(table.encode_end_of_block())
        elif mb_type.pattern:
            writer.write(vlc.CODED_BLOCK_PATTERN.encode(60))
            for _ in range(4):
                self.write_small_block(writer)
        return writer.bits()

    def floor_directions(self):
        # (forward, backward) of a floor macroblock in this column
        kind = self.spec.floor
        column = self.column
        if FLOOR_PICTURE_TYPES[kind] == PICTURE_P:
            return True, False
        if kind == "b_backward":
            return False, True
        if kind == "b_forward":
            return True, False
        if kind in ("b_interpolated", "b_field"):
            return True, True
        if kind == "b_alternate":
            return column % 2 == 1, column % 2 == 0
        if kind == "mixed":
            # pairs of equal predictions, so that the second of each pair is converted and the next emitted
            return (True, True) if column // 2 % 2 == 0 else (False, True)

    def floor_target(self):
        # a vertical half-sample vector stays inside the picture on every row but the last
        if self.spec.floor not in ("p_vector", "vector_split", "directed"):
            return (0, 0)
        return (0, 1) if 16 * (self.row + 1) < self.height else (0, -1)

    def floor_macroblock(self, increment):
        # not coded, no quantiser, every vector differential zero except where the vector is set
        picture = self.picture
        field_motion = self.spec.floor == "b_field"
        if picture.field_picture or picture.extension.frame_pred_frame_dct == int(field_motion):
            raise ValueError("floor pattern {} in the wrong picture".format(self.spec.floor))
        if picture.picture_coding_type != FLOOR_PICTURE_TYPES[self.spec.floor]:
            raise ValueError("floor pattern {} in the wrong picture type".format(self.spec.floor))
        if self.spec.floor == "intra":
            return self.shortest_macroblock(increment)
        forward, backward = self.floor_directions()
        mb_type = vlc.MacroblockType(False, forward, backward, False, False)
        writer = BitWriter()
        writer.write(increment_code(increment))
        writer.write(vlc.MACROBLOCK_TYPE[picture.picture_coding_type].encode(mb_type))
        if field_motion:
            writer.write(unsigned(MOTION_FIELD, 2))
        target = self.floor_target()
        # the macroblocks skipped ahead of this one act on the predictors before its vectors are coded
        predictors = copy.deepcopy(self.predictors)
        for _ in range(increment - 1):
            predictors.skip()
        for s, used in enumerate((forward, backward)):
            if not used:
                continue
            for r in range(2 if field_motion else 1):
                if field_motion:
                    writer.write(str(r))
                for t in range(2):
                    f_code = picture.extension.f_code[s][t]
                    prediction = predictors.vector_prediction(r, s, t, field_motion)
                    motion_code, residual = encode_vector_component(f_code, target[t], prediction)
                    writer.write(vlc.MOTION_CODE.encode(motion_code))
                    if f_code != 1 and motion_code != 0:
                        writer.write(unsigned(residual, f_code - 1))
        return writer.bits()

    def directed_macroblock(self, increment, kind):
        # P macroblocks of the header latency runs: "zero" is converted where the slice allows, "vector" and
        # "coded:N" keep a vertical vector of one half sample and are never converted, and "coded:N" carries N
        # escape coefficients over its four luminance blocks. "cut:N:K" is coded:N cut three bits into its escape K,
        # and "head:B" is a vector macroblock cut after its first B bits.
        picture = self.picture
        fields = kind.split(":")
        coded = fields[0] in ("coded", "cut")
        mb_type = vlc.MacroblockType(False, True, False, coded, False)
        writer = BitWriter()
        writer.write(increment_code(increment))
        writer.write(vlc.MACROBLOCK_TYPE[PICTURE_P].encode(mb_type))
        target = (0, 0) if fields[0] == "zero" else self.floor_target()
        predictors = copy.deepcopy(self.predictors)
        for _ in range(increment - 1):
            predictors.skip()
        for t in range(2):
            f_code = picture.extension.f_code[0][t]
            prediction = predictors.vector_prediction(0, 0, t, False)
            motion_code, residual = encode_vector_component(f_code, target[t], prediction)
            writer.write(vlc.MOTION_CODE.encode(motion_code))
            if f_code != 1 and motion_code != 0:
                writer.write(unsigned(residual, f_code - 1))
        self.cut_at = int(fields[1]) if fields[0] == "head" else None
        if coded:
            escapes = int(fields[1])
            writer.write(vlc.CODED_BLOCK_PATTERN.encode(60))
            table = vlc.DCT_TABLE_ZERO
            written = 0
            for block in range(4):
                count = escapes // 4 + (1 if block < escapes % 4 else 0)
                for index in range(count):
                    if fields[0] == "cut" and written == int(fields[2]):
                        self.cut_at = writer.length + 3
                    level = self.rng.choice([-1, 1]) * self.rng.randint(41, 2047)
                    writer.write(table.encode(0, level, first=index == 0, escape=True))
                    self.stats.escapes_coefficient += 1
                    written += 1
                if count == 0:
                    writer.write(table.encode(0, 1, first=True))
                writer.write(table.encode_end_of_block())
        return writer.bits()

    def write_worst_blocks(self, writer, intra):
        # escapes round robin over the six blocks, then short codes, so that the
        # macroblock is exactly 4,608 bits long.
        table = vlc.DCT_TABLE_ONE if intra and self.picture.extension.intra_vlc_format else vlc.DCT_TABLE_ZERO
        blocks = []
        for index in range(6):
            head = ""
            if intra:
                size_table = vlc.DC_SIZE_LUMINANCE if index < 4 else vlc.DC_SIZE_CHROMINANCE
                head = size_table.encode(8) + unsigned(self.rng.randint(1, 254), 8)
            blocks.append({"head": head, "codes": [], "position": 0 if intra else -1})
        eob = len(table.encode_end_of_block())

        def total():
            return writer.length + sum(len(block["head"]) + sum(map(len, block["codes"])) + eob
                                       for block in blocks)

        filling = True
        while filling:
            filling = False
            for block in blocks:
                run = self.rng.randint(0, 1)
                level = self.rng.choice([-1, 1]) * self.rng.randint(41, 2047)
                code = table.encode(run, level, first=not block["codes"] and not intra, escape=True)
                if block["position"] + run + 1 <= 60 and total() + len(code) <= MACROBLOCK_BITS_MAX - 3:
                    block["codes"].append(code)
                    block["position"] += run + 1
                    self.stats.escapes_coefficient += 1
                    filling = True
        short = [(0, 1), (1, 1), (0, 2) if table is vlc.DCT_TABLE_ZERO else (0, 3)]
        remainder = MACROBLOCK_BITS_MAX - total()
        index = 0
        while remainder > 0:
            length = 3 if remainder == 3 or remainder >= 6 else remainder
            run, level = short[length - 3]
            block = blocks[index % 6]
            index += 1
            if block["position"] + run + 1 > 63 or not (intra or block["codes"]):
                continue
            block["codes"].append(table.encode(run, level))
            block["position"] += run + 1
            remainder -= length
        for block in blocks:
            writer.write(block["head"])
            for code in block["codes"]:
                writer.write(code)
            writer.write(table.encode_end_of_block())

    def write_small_block(self, writer):
        writer.write(vlc.DCT_TABLE_ZERO.encode(0, self.rng.choice([-1, 1]), first=True))
        writer.write(vlc.DCT_TABLE_ZERO.encode_end_of_block())

    def inside(self, bits, increment, first, column):
        # the new macroblock predicts only from inside the reference picture
        predictors = copy.deepcopy(self.predictors)
        if not first:
            for _ in range(increment - 1):
                predictors.skip()
        mb = parse_macroblock(BitReader(bits_to_bytes(bits + "1")), self.picture)
        prediction, _ = predictors.decode_macroblock(mb)
        return prediction_inside(self.picture, prediction, column, self.row, self.width, self.height)

    def legal_skips(self, column, count):
        # a skipped B macroblock repeats the last prediction one column further on
        if self.picture.picture_coding_type != PICTURE_B:
            return count
        for skipped in range(count):
            if not prediction_inside(self.picture, self.predictors.previous, column + skipped + 1, self.row,
                                     self.width, self.height):
                return skipped
        return count

    def account(self, bits, increment, first):
        # run the decoder over the new macroblock to follow its predictors
        if self.sweep is not None:
            for name, used in self.sweep_used.items():
                del self.sweep[name][:used]
        if not first:
            for _ in range(increment - 1):
                self.predictors.skip()
        reader = BitReader(bits_to_bytes(bits + "1"))
        mb = parse_macroblock(reader, self.picture)
        prediction, _ = self.predictors.decode_macroblock(mb)
        if not mb.mb_type.intra and is_single_vector_same_kind(self.picture, prediction):
            self.skip_state = prediction
        else:
            self.skip_state = None
        self.stats.largest_macroblock = max(self.stats.largest_macroblock, mb.end)
        if mb.end > MACROBLOCK_BITS_MAX - 200:
            self.stats.worst_case += 1
        return mb


class StreamWriter:
    def __init__(self, seed, spec):
        self.rng = random.Random(seed)
        self.spec = spec
        self.stats = StreamStats()
        self.sweep = {table.name: sorted(table.by_run_level) for table in (vlc.DCT_TABLE_ZERO, vlc.DCT_TABLE_ONE)}

    def chance(self, probability):
        return self.rng.random() < probability

    def mb_height(self):
        # an interlaced sequence codes a whole number of field macroblock rows (ISO/IEC 13818-2, 6.3.3)
        if self.spec.progressive:
            return (self.spec.height + 15) // 16
        return 2 * ((self.spec.height + 31) // 32)

    def rows(self, picture_spec):
        mb_height = self.mb_height()
        if picture_spec.picture_structure != FRAME_PICTURE:
            return mb_height // 2
        return mb_height

    def slice_spans(self, mb_width, single_slices=0):
        if single_slices:
            # one slice per macroblock, so that the first increments run from 1 upwards
            return [(column, column) for column in range(single_slices)] + [(single_slices, mb_width - 1)]
        count = self.rng.randint(1, self.spec.slices_per_row)
        if self.spec.first_column_escape and mb_width > 36 and self.chance(0.5):
            cut = self.rng.randint(34, mb_width - 1)
            return [(0, cut - 1), (cut, mb_width - 1)]
        cuts = sorted(self.rng.sample(range(1, mb_width), min(count - 1, mb_width - 1)))
        edges = [0] + cuts + [mb_width]
        return [(edges[index], edges[index + 1] - 1) for index in range(len(edges) - 1)]

    def directed_slice(self, row, picture, picture_spec):
        # a full-row slice whose macroblocks follow the plan; a cut macroblock ends the slice inside its code
        writer = BitWriter()
        writer.write_uint(FLOOR_QUANTISER, 5)
        writer.write("0")
        body = writer.bits()
        size = (16 * ((self.spec.width + 15) // 16), 16 * self.mb_height())
        macroblocks = MacroblockWriter(self.rng, picture, picture_spec, self.spec.mix, self.stats, size, row)
        plan = directed_plan(picture_spec.plan, row, (self.spec.width + 15) // 16)
        previous = -1
        for index, (column, kind) in enumerate(plan):
            increment = column - previous if index else column + 1
            macroblocks.column = column
            bits = macroblocks.directed_macroblock(increment, kind)
            if START_CODE_ZEROS in body[-40:] + bits:
                raise RuntimeError("directed macroblock {} holds a start code".format(kind))
            if macroblocks.cut_at is not None:
                body += bits[:macroblocks.cut_at]
                self.stats.faults.append("cut")
                break
            if not macroblocks.inside(bits, increment, index == 0, column):
                raise RuntimeError("directed macroblock {} predicts from outside the picture".format(kind))
            macroblocks.account(bits, increment, index == 0)
            body += bits
            self.stats.macroblocks += 1
            previous = column
        self.stats.slices += 1
        self.split_here = False
        if picture_spec.plan == "stuffing_end" and row == 1 and (len(body) % 8 != 1 or body[-1] != "0"):
            raise RuntimeError("stuffing_end: the slice ends {} bits past a byte boundary".format(len(body) % 8))
        return start_code(row + 1) + bits_to_bytes(body), len(body)

    def slice(self, row, first_column, last_column, picture, picture_spec, fault):
        mix = self.spec.mix
        writer = BitWriter()
        if picture_spec.floor:
            quantiser = FLOOR_QUANTISER
            writer.write_uint(quantiser, 5)
        else:
            quantiser = self.rng.randint(1, 31)
            writer.write_uint(quantiser, 5)
        if not picture_spec.floor and self.chance(0.1):
            writer.write("1")
            writer.write(str(self.rng.randint(0, 1)))
            writer.write("0000000")
            if self.chance(0.5):
                writer.write("1")
                writer.write(unsigned(self.rng.randint(1, 255), 8))
        writer.write("0")
        header = writer.bits()

        body = ""
        size = (16 * ((self.spec.width + 15) // 16), 16 * self.mb_height())
        macroblocks = MacroblockWriter(self.rng, picture, picture_spec, mix, self.stats, size, row)
        if picture_spec.sweep:
            macroblocks.sweep = self.sweep
        column = first_column
        increment = first_column + 1
        first = True
        fault_placed = False
        # a damaged slice in the first row: macroblock cut[0] is cut after its first cut[1] bits, where the next
        # start code follows
        cut_index = picture_spec.cut[0] if picture_spec.cut and row == 0 else None
        index = 0
        while True:
            last = column == last_column
            macroblocks.column = column
            if index == cut_index:
                bits = macroblocks.macroblock(increment, first, last)
                body += bits[:picture_spec.cut[1]]
                self.stats.faults.append("cut")
                break
            index += 1
            place_fault = fault is not None and not first and not fault_placed and (last or self.chance(0.3))
            after_worst = macroblocks.after_worst
            for attempt in range(50):
                macroblocks.after_worst = after_worst
                bits = macroblocks.macroblock(increment, first, last, fault if place_fault else None)
                candidate = body[-40:] + bits
                # the false prefix must end its macroblock three bits into a byte, so that its one starts a byte
                aligned = fault != "false_prefix" or not place_fault or (len(header) + len(body) + len(bits)) % 8 == 3
                if (START_CODE_ZEROS not in candidate and len(bits) <= MACROBLOCK_BITS_MAX and aligned
                        and (place_fault or macroblocks.inside(bits, increment, first, column))):
                    break
            else:
                raise RuntimeError("no legal macroblock found")
            if place_fault:
                body += bits
                if fault == "start_code":
                    body = body[:len(body) - len(bits) // 2]
                elif fault == "false_prefix":
                    # 21 zeros and a one that starts a byte, then B7: no start code, although with the
                    # code's own zeros the run reaches 26
                    body += "0" * 21 + "1" + "10110111"
                fault_placed = True
                self.stats.faults.append(fault)
                break
            macroblocks.account(bits, increment, first)
            body += bits
            self.stats.macroblocks += 1
            if last:
                break
            first = False
            remaining = last_column - column
            if picture_spec.floor:
                increment = self.floor_increment(picture_spec, row, first_column, remaining)
                column += increment
                continue
            skip_allowed = picture.picture_coding_type == PICTURE_P or (
                picture.picture_coding_type == PICTURE_B and macroblocks.skip_state is not None)
            skipped = 0
            if skip_allowed and remaining > 1 and self.chance(mix.skip):
                skipped = min(remaining - 1, 1 + int(self.rng.expovariate(1.0 / mix.skip_run)))
                skipped = macroblocks.legal_skips(column, skipped)
            increment = skipped + 1
            column += increment
        self.stats.slices += 1
        # 21 or 22 zero bits behind an 11-bit last code fill exactly the 32 bits the parser wants for it
        zeros = -len(header + body) % 8
        self.split_here = macroblocks.final_code_length + zeros + 16 >= 32 and zeros + 16 < 23
        data = bits_to_bytes(header + body)
        return start_code(row + 1) + data

    def floor_increment(self, picture_spec, row, first_column, remaining):
        # skip runs of 33 or 66 macroblocks, one increment to the last column in anchors and after single slices
        if picture_spec.floor == "anchor" or (picture_spec.floor == "single" and first_column > 0):
            return remaining
        if picture_spec.floor == "skip":
            return min(remaining, 67 if row % 2 else 34)
        if picture_spec.floor in ("split", "vector_split"):
            return min(remaining, self.split_increment(picture_spec, remaining))
        return 1

    def split_increment(self, picture_spec, remaining):
        # Increments 4, 1 and 1 after column 0 put the fifth increment of a full-row slice at bit 65 from the
        # start code, the second bit of slice byte 8, and that increment is one of the 11-bit codes of 26 to 33,
        # a different one in each slice.
        column = (self.spec.width + 15) // 16 - 1 - remaining
        steps = {0: 4, 4: 1, 5: 1, 6: 26 + self.stats.slices % 8}
        return steps.get(column, 1)

    def take_fault(self, faults, picture_spec):
        for index, kind in enumerate(faults):
            if kind == "marker" and not (picture_spec.concealment_motion_vectors
                                         and picture_spec.picture_coding_type == PICTURE_I):
                continue
            if kind == "false_prefix" and picture_spec.picture_coding_type != PICTURE_P:
                continue
            table_one = picture_spec.intra_vlc_format and picture_spec.picture_coding_type == PICTURE_I
            if (kind.startswith("code_one") or kind == "run_overflow") and not table_one:
                continue
            if kind.startswith("code_zero") and picture_spec.intra_vlc_format:
                continue
            return faults.pop(index)
        return None

    def picture(self, temporal_reference, picture_spec, faults):
        extension = extension_of(picture_spec)
        picture = Picture(picture_spec.picture_coding_type, extension)
        output = bytearray()
        output += picture_header(temporal_reference, picture_spec.picture_coding_type)
        if picture_spec.extension:
            output += picture_coding_extension(picture_spec, self.spec.progressive)
        mb_width = (self.spec.width + 15) // 16
        for row in range(self.rows(picture_spec)):
            for first_column, last_column in self.slice_spans(mb_width, picture_spec.single_slices):
                if picture_spec.plan:
                    data, _ = self.directed_slice(row, picture, picture_spec)
                    output += data
                    self.picture_ends.append(len(output))
                    continue
                fault = None
                if last_column > first_column + 1:
                    fault = self.take_fault(faults, picture_spec)
                output += self.slice(row, first_column, last_column, picture, picture_spec, fault)
                if self.split_here:
                    self.picture_splits.append(len(output))
        self.stats.pictures += 1
        return bytes(output)

    def stream(self, faults=()):
        faults = list(faults)
        spec = self.spec
        output = bytearray()
        output += sequence_header(spec.width, spec.height)
        output += sequence_extension(spec.progressive)
        number = 0
        for closed, pictures in spec.gops:
            output += group_of_pictures(closed, number)
            for index, picture_spec in enumerate(pictures):
                self.picture_splits = []
                self.picture_ends = []
                base = len(output)
                output += self.picture(index % 1024, picture_spec, faults)
                self.stats.split_points += [base + point for point in self.picture_splits]
                self.stats.end_points += [base + point for point in self.picture_ends]
                number += 1
            if spec.emulate_reserved:
                output += start_code(0xB2) + bytes([0x12, 0x34])
                output += start_code(0xB0) + bytes([0x55]) + start_code(0xB1) + bytes([0x66])
        output += start_code(0xB7)
        return bytes(output)


# macroblock plans of the header latency runs: (column, kind) of each macroblock of a full-row slice

OWED_ESCAPES = (3, 5, 2, 6, 4)
OWED_LONG = 40
LONG_RUN = 91


def directed_plan(plan, row, mb_width):
    if plan in ("cut_tail", "cut_after"):
        # Four kept macroblocks, then one cut after five of its tail words, or one of six tail words and the
        # next one cut in its macroblock type. The lower row is never converted.
        if row == 1:
            return [(column, "vector") for column in range(mb_width)]
        if plan == "cut_tail":
            return [(column, "vector") for column in range(4)] + [(4, "cut:12:7")]
        return [(column, "vector") for column in range(4)] + [(4, "coded:7"), (5, "head:2")]
    if plan == "owed_rows":
        # a macroblock of 2 to 5 tail words, then a 4-code one, so that the second one's last code finds the
        # first one's rows owed; every sixth pair begins with 30 tail words, which hold the parser long enough
        # for a full store of input beats to wait for the release
        kinds = []
        for column in range(mb_width):
            pair = column // 2
            escapes = OWED_LONG if pair % 6 == 0 else OWED_ESCAPES[pair % len(OWED_ESCAPES)]
            kinds.append((column, "coded:{}".format(escapes) if column % 2 == 0 else "vector"))
        return kinds
    if plan == "long_increment":
        # a 45-word macroblock, a converted run that makes the next increment 92 (two escapes and an 11-bit
        # code), and two kept macroblocks after it
        kinds = ["coded:60"] + ["zero"] * LONG_RUN + ["vector"] * 3 + ["zero"] * (mb_width - LONG_RUN - 5)
        return list(enumerate(kinds + ["vector"]))
    if plan == "stuffing_end":
        # Converted macroblocks, one skip, a kept macroblock with the vector -1 and a last one with a zero vector,
        # whose vertical motion code '010' ends one bit past a byte boundary. The skip's length sets that bit.
        # In the upper row a vector of -1 would point outside the picture, so that slice ends on a '1'.
        for skip in range(1, 20):
            columns = [column for column in range(mb_width - 2) if not 0 < column - 40 < skip]
            bits = 6 + sum(len(increment_code(column - previous)) + 5 for previous, column in
                           zip([-1] + columns, columns)) + 8 + 8
            if row == 0 or bits % 8 == 1:
                return [(column, "zero") for column in columns] + [(mb_width - 2, "vector" if row else "zero"),
                                                                    (mb_width - 1, "zero")]
    raise ValueError("no directed plan {}".format(plan))
