import functools
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import pytest

from model import generate
from model.bronzite.bits import bits_to_bytes, bytes_to_bits
from model.bronzite.chip import Chip, REGISTER_RATE, PROGRAMS
from model.bronzite.lane import Lane, START_CODE_PREFIX, EXTENSION_START, PICTURE_START
from model.bronzite.syntax import (PICTURE_I, PICTURE_P, PICTURE_B, FRAME_PICTURE, Picture, parse_picture_header,
                                   parse_picture_coding_extension, parse_sequence_header, parse_slice)
from model.bronzite.vlc import DC_SIZE_LUMINANCE
from model.trace import read_case, describe

CASES = Path(__file__).resolve().parents[1] / "cases"
CASE_NAMES = sorted(case.name for case in generate.cases()) + sorted(
    "{}/{}".format(generate.DIRECTED_FOLDER, case.name) for case in generate.directed_cases())
WORKERS = 4

# the bitstream flag is left out because the decoder's parser leaves the second field
# or the sequence end code behind the last macroblock of a picture, which that flag
# rejects. explode is left out because the decoder miscounts the macroblocks of field
# pictures, and every decoding error is logged anyway.
DECODER = ["ffmpeg", "-hide_banner", "-nostdin", "-threads", "1", "-loglevel", "level+debug",
           "-err_detect", "+crccheck+buffer", "-f", "mpegvideo", "-i", "pipe:0",
           "-f", "rawvideo", "-pix_fmt", "yuv420p", "-fps_mode", "passthrough", "pipe:1"]

# debug and info messages of the decoder that still mean a broken stream
QUIET_FAULTS = ["concealing", "ignoring last missing slice", "Skipping", "out of boundary"]


class DecoderFault(AssertionError):
    pass


# streams of a case

class RecordingLane(Lane):
    def packet(self, program, data):
        self.chip.forwarded.setdefault(program, bytearray()).extend(data)
        super().packet(program, data)

    # a bare prefix that a close marker completes belongs to no unit of the program's stream
    def close(self):
        forwarded = self.chip.forwarded.get(self.last_program)
        if forwarded is not None and forwarded.endswith(START_CODE_PREFIX):
            del forwarded[-len(START_CODE_PREFIX):]
        super().close()


def run_model(config, beats):
    chip = Chip(check_slices=False)
    chip.forwarded = {}
    chip.lanes = [RecordingLane(chip, index) for index in range(chip.num_lanes)]
    chip.run(config)
    chip.run(beats)
    return chip


def read_expected(folder):
    outputs = {}
    for line in (folder / "expected.hex").read_text().split():
        word = int(line, 16)
        outputs.setdefault(word >> 8, bytearray()).append(word & 0xFF)
    return {program: bytes(data) for program, data in outputs.items()}


@dataclass
class CodedPicture:
    picture_type: int
    structure: int
    slices: int = 0
    records: list = field(default_factory=list)


def units(stream):
    index = stream.find(START_CODE_PREFIX)
    while index >= 0:
        # a prefix at the very end of the input has no value byte and starts no unit
        if index + 3 >= len(stream):
            return
        following = stream.find(START_CODE_PREFIX, index + 3)
        end = following if following >= 0 else len(stream)
        yield stream[index + 3], stream[index + 4:end]
        index = following


def coded_pictures(stream):
    pictures = []
    for value, payload in units(stream):
        if value == PICTURE_START:
            pictures.append(CodedPicture(parse_picture_header(payload).picture_coding_type, FRAME_PICTURE))
        elif value == EXTENSION_START and payload and payload[0] >> 4 == 8 and pictures:
            pictures[-1].structure = parse_picture_coding_extension(payload).picture_structure
        elif 0x01 <= value <= 0xAF and pictures:
            pictures[-1].slices += 1
    return pictures


def frames_of(pictures):
    # field pictures pair up into one decoded frame
    frames = []
    for picture in pictures:
        if frames and frames[-1][-1].structure != FRAME_PICTURE and len(frames[-1]) == 1:
            frames[-1].append(picture)
        else:
            frames.append([picture])
    return frames


def display_order(frames):
    # coded frame index of each decoded frame, anchors held back by one
    order = []
    held = None
    for index, frame in enumerate(frames):
        if frame[0].picture_type == PICTURE_B:
            order.append(index)
        else:
            if held is not None:
                order.append(held)
            held = index
    if held is not None:
        order.append(held)
    return order


# decoding

@dataclass
class Decoded:
    frames: list
    faults: list
    width: int
    height: int


def fault_lines(log):
    faults = []
    for line in log.splitlines():
        if any(level in line for level in ("[warning]", "[error]", "[fatal]", "[panic]")):
            faults.append(line)
        elif "[mpeg2video @" in line and any(text in line for text in QUIET_FAULTS):
            faults.append(line)
    return faults


@functools.lru_cache(maxsize=None)
def decode(stream):
    if shutil.which(DECODER[0]) is None:
        pytest.fail("ffmpeg is not installed (Debian package ffmpeg)")
    header = next((payload for value, payload in units(stream) if value == 0xB3), None)
    if header is None:
        return Decoded([], ["no sequence header"], 0, 0)
    size = parse_sequence_header(header)
    frame_bytes = size.horizontal_size * size.vertical_size * 3 // 2
    result = subprocess.run(DECODER, input=stream, capture_output=True, timeout=60)
    faults = fault_lines(result.stderr.decode(errors="replace"))
    if result.returncode != 0:
        faults.append("decoder exit status {}".format(result.returncode))
    if len(result.stdout) % frame_bytes:
        faults.append("{} bytes of pictures is not a whole number of frames".format(len(result.stdout)))
    frames = [result.stdout[start:start + frame_bytes] for start in range(0, len(result.stdout), frame_bytes)]
    return Decoded(frames, faults, size.horizontal_size, size.vertical_size)


def decode_all(streams):
    with ThreadPoolExecutor(WORKERS) as pool:
        return list(pool.map(decode, streams))


def assert_clean(decoded, label):
    if decoded.faults:
        raise DecoderFault("{}: {}".format(label, "; ".join(decoded.faults[:4])))


# picture comparison

def macroblock_rows(frame, width, height, parity, row):
    # luma and chroma lines of one macroblock row, of the frame or of one field
    chroma_width = width // 2
    luma = frame[:width * height]
    chroma = [frame[width * height:width * height * 5 // 4], frame[width * height * 5 // 4:]]
    if parity is None:
        luma_lines = range(16 * row, 16 * row + 16)
        chroma_lines = range(8 * row, 8 * row + 8)
    else:
        luma_lines = range(parity + 32 * row, parity + 32 * row + 32, 2)
        chroma_lines = range(parity + 16 * row, parity + 16 * row + 16, 2)
    rows = [luma[line * width:(line + 1) * width] for line in luma_lines if line < height]
    for plane in chroma:
        rows += [plane[line * chroma_width:(line + 1) * chroma_width]
                 for line in chroma_lines if line < (height + 1) // 2]
    return rows


def differing_macroblocks(before, after, width, height, picture):
    # differing macroblocks (column, row) of a frame picture or of one field, in raster order
    parity = None if picture.structure == FRAME_PICTURE else picture.structure - 1
    rows = height // 16 if parity is None else height // 32
    result = []
    for row in range(rows):
        old = macroblock_rows(before, width, height, parity, row)
        new = macroblock_rows(after, width, height, parity, row)
        for column in range(width // 16):
            luma = slice(16 * column, 16 * column + 16)
            chroma = slice(8 * column, 8 * column + 8)
            parts = [(line[luma], other[luma]) for line, other in zip(old[:16], new[:16])]
            parts += [(line[chroma], other[chroma]) for line, other in zip(old[16:], new[16:])]
            if any(a != b for a, b in parts):
                result.append((column, row))
    return result


def addresses(record):
    # (address, decision) of every coded macroblock of a slice
    address = record.decisions[0].macroblock.increment - 1 if record.decisions else 0
    for index, decision in enumerate(record.decisions):
        if index:
            address += decision.macroblock.increment
        yield address, decision


def decision_at(picture, column, row):
    # the model's decision for the coded macroblock at or before that address
    found = None
    for record in picture.records:
        if record.value != row + 1:
            continue
        for index, (address, decision) in enumerate(addresses(record)):
            if address <= column and (found is None or address > found[2]):
                found = (record, index, address, decision)
    if found is None:
        return ""
    record, index, address, decision = found
    return ", slice {:02x} threshold {}: macroblock {} at column {}: {}".format(
        record.value, record.threshold, index, address, describe(record, decision))


def explain(frames, order, source, result, width, height):
    # earliest differing picture in coded order and the model's decision there
    coded = sorted(order[display] for display in range(len(order)) if source[display] != result[display])
    frame_index = coded[0]
    display = order.index(frame_index)
    for picture in frames[frame_index]:
        spots = differing_macroblocks(source[display], result[display], width, height, picture)
        if not spots:
            continue
        column, row = spots[0]
        return "coded frame {} (type {}, structure {}) differs first at macroblock column {} row {}{}".format(
            frame_index, "IPB"[picture.picture_type - 1], picture.structure, column, row,
            decision_at(picture, column, row))
    return "coded frame {} differs outside every macroblock".format(frame_index)


def attach_records(chip, program, stream):
    pictures = coded_pictures(stream)
    records = [record for record in chip.slices if record.program == program]
    for picture in pictures:
        picture.records, records = records[:picture.slices], records[picture.slices:]
    return pictures


# checks of one model run

@dataclass
class Comparison:
    programs: int = 0
    frames: int = 0
    conversions: int = 0
    pictures: int = 0
    dropped: int = 0
    changed: int = 0
    differences: list = field(default_factory=list)


def faulted_programs(chip):
    return {program for program, _, _ in chip.events.faults}


def threshold_zero(chip, program):
    records = [record for record in chip.slices if record.program == program]
    return all(record.threshold == 0 and not record.emergency for record in records)


def compare_pictures(chip, outputs, comparison):
    programs = [program for program in sorted(chip.forwarded)
                if program not in faulted_programs(chip) and threshold_zero(chip, program)]
    inputs = [bytes(chip.forwarded[program]) for program in programs]
    decoded = decode_all(inputs + [outputs.get(program, b"") for program in programs])
    for position, program in enumerate(programs):
        source, result = decoded[position], decoded[position + len(programs)]
        assert_clean(source, "program {} input".format(program))
        assert_clean(result, "program {} output".format(program))
        comparison.programs += 1
        comparison.frames += len(source.frames)
        comparison.conversions += sum(record.converted for record in chip.slices if record.program == program)
        if len(source.frames) != len(result.frames):
            comparison.differences.append("program {}: {} frames in, {} out".format(
                program, len(source.frames), len(result.frames)))
        elif source.frames != result.frames:
            frames = frames_of(attach_records(chip, program, inputs[position]))
            order = display_order(frames)
            comparison.differences.append("program {}: {}".format(program, explain(
                frames, order, source.frames, result.frames, source.width, source.height)))


def references(frames):
    # coded frame indices that each coded frame predicts from
    anchors = []
    result = []
    for index, frame in enumerate(frames):
        picture_type = frame[0].picture_type
        result.append(anchors[-2:] if picture_type == PICTURE_B else anchors[-1:] if picture_type == PICTURE_P else [])
        if picture_type != PICTURE_B:
            anchors.append(index)
    return result


def lossy_allowed(picture):
    # macroblocks whose residual the model dropped, None for an emergency picture
    allowed = set()
    for record in picture.records:
        if record.emergency:
            return None
        for address, decision in addresses(record):
            if decision.action == "converted" and decision.macroblock.residual_bits:
                allowed.add((address, record.value - 1))
    return allowed


def check_local_changes(chip, program, stream, source, result, tally):
    # a picture whose references decode alike may differ only where residual was dropped
    frames = frames_of(attach_records(chip, program, stream))
    order = display_order(frames)
    same = [source.frames[order.index(index)] == result.frames[order.index(index)] for index in range(len(frames))]
    for index, (frame, used) in enumerate(zip(frames, references(frames))):
        if not all(same[reference] for reference in used):
            continue
        before = source.frames[order.index(index)]
        after = result.frames[order.index(index)]
        for position, picture in enumerate(frame):
            allowed = lossy_allowed(picture)
            if allowed is None:
                break
            spots = differing_macroblocks(before, after, source.width, source.height, picture)
            tally.pictures += 1
            tally.dropped += len(allowed)
            tally.changed += len(spots)
            wrong = [spot for spot in spots if spot not in allowed]
            if wrong:
                column, row = wrong[0]
                tally.differences.append("program {} coded frame {} picture {}: macroblock column {} row {} "
                                         "changed{}".format(program, index, position, column, row,
                                                            decision_at(picture, column, row)))

            # the second field of a P frame may predict from the first
            if spots and frame[-1].picture_type == PICTURE_P:
                break


def reset_rate(config):
    return [write for write in config
            if not REGISTER_RATE <= write.address < REGISTER_RATE + 4 * PROGRAMS]


# tests

@pytest.mark.parametrize("name", CASE_NAMES)
def test_streams_decode(name):
    folder = CASES / name
    config, beats = read_case(folder)
    chip = run_model(config, beats)
    outputs = read_expected(folder)
    assert outputs == {program: bytes(data) for program, data in chip.outputs.items()}

    programs = sorted(chip.forwarded)
    inputs = [bytes(chip.forwarded[program]) for program in programs]
    decoded = decode_all(inputs + [outputs.get(program, b"") for program in programs])
    faulted = faulted_programs(chip)
    for position, program in enumerate(programs):
        source, result = decoded[position], decoded[position + len(programs)]
        pictures = len(frames_of(coded_pictures(inputs[position])))
        if program in faulted:
            assert source.faults, "program {}: the decoder accepts the model's syntax faults".format(program)
        else:
            assert_clean(source, "{} program {} input".format(name, program))
            assert_clean(result, "{} program {} output".format(name, program))
        assert len(source.frames) == pictures, "program {}: {} frames from {} pictures".format(
            program, len(source.frames), pictures)
        assert len(result.frames) == len(source.frames), "program {}: {} frames out, {} in".format(
            program, len(result.frames), len(source.frames))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_lossless_conversions(name):
    # at threshold 0 a conversion removes no residual, so decoded pictures must not change
    config, beats = read_case(CASES / name)
    comparison = Comparison()
    chip = run_model(config, beats)
    compare_pictures(chip, read_expected(CASES / name), comparison)
    reset = reset_rate(config)
    if reset != config:
        chip = run_model(reset, beats)
        compare_pictures(chip, {program: bytes(data) for program, data in chip.outputs.items()}, comparison)
    print("{}: {} programs, {} frames, {} conversions compared".format(
        name, comparison.programs, comparison.frames, comparison.conversions))
    assert not comparison.differences, "\n".join(comparison.differences)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_lossy_conversions_stay_local(name):
    # above threshold 0 only the converted macroblocks may change, which also checks
    # quantiser moves and rewritten increments
    config, beats = read_case(CASES / name)
    chip = run_model(config, beats)
    outputs = read_expected(CASES / name)
    faulted = faulted_programs(chip)
    programs = [program for program in sorted(chip.forwarded)
                if program not in faulted and not threshold_zero(chip, program)]
    inputs = [bytes(chip.forwarded[program]) for program in programs]
    decoded = decode_all(inputs + [outputs.get(program, b"") for program in programs])
    tally = Comparison()
    for position, program in enumerate(programs):
        source, result = decoded[position], decoded[position + len(programs)]
        assert_clean(source, "program {} input".format(program))
        assert_clean(result, "program {} output".format(program))
        assert len(source.frames) == len(result.frames)
        check_local_changes(chip, program, inputs[position], source, result, tally)
    print("{}: {} pictures, {} macroblocks with dropped residual, {} changed".format(
        name, tally.pictures, tally.dropped, tally.changed))
    assert not tally.differences, "\n".join(tally.differences)


# the checks must see a damaged stream

def long_slice(stream, picture_type, macroblocks=4):
    # the first slice of that picture type with at least that many macroblocks
    extension = None
    current = None
    offset = 0
    for value, payload in units(stream):
        offset = stream.find(START_CODE_PREFIX + bytes([value]) + payload, offset)
        if value == PICTURE_START:
            current = parse_picture_header(payload).picture_coding_type
        elif value == EXTENSION_START and payload and payload[0] >> 4 == 8:
            extension = parse_picture_coding_extension(payload)
        elif 0x01 <= value <= 0xAF and current == picture_type:
            picture = Picture(picture_type, extension)
            parse = parse_slice(payload, picture)
            if len(parse.macroblocks) >= macroblocks:
                return value, 8 * (offset + 4), payload, parse.macroblocks
    raise LookupError("no slice of picture type {}".format(picture_type))


def replace_bits(stream, start, bits):
    stream_bits = bytes_to_bits(stream)
    return bits_to_bytes(stream_bits[:start] + bits + stream_bits[start + len(bits):])


def streams_program_zero():
    config, beats = read_case(CASES / "streams")
    chip = run_model(config, beats)
    return chip, bytes(chip.forwarded[0])


def test_damaged_vlc_is_reported():
    _, stream = streams_program_zero()
    _, start, _, macroblocks = long_slice(stream, PICTURE_P)
    macroblock = macroblocks[1]

    # 000000 has no entry in the P macroblock_type table
    damaged = replace_bits(stream, start + macroblock.type_start, "000000")
    assert_clean(decode(stream), "intact stream")
    with pytest.raises(DecoderFault, match="Invalid mb type in P-frame"):
        assert_clean(decode(damaged), "damaged stream")


def test_changed_intra_dc_is_located():
    chip, stream = streams_program_zero()
    value, start, _, macroblocks = long_slice(stream, PICTURE_I)
    source = decode(stream)

    # invert the top bit of a large DC differential inside the slice, which keeps every code length
    column = macroblocks[0].increment - 1
    for index, macroblock in enumerate(macroblocks):
        column += macroblock.increment if index else 0
        size = macroblock.blocks[0].dc_size
        if index >= 2 and size >= 4:
            break
    else:
        raise LookupError("no DC differential to change")
    top = start + macroblock.residual_start + len(DC_SIZE_LUMINANCE.encode(size))
    damaged = replace_bits(stream, top, "10"[int(bytes_to_bits(stream)[top])])

    result = decode(damaged)
    assert_clean(result, "damaged stream")
    frames = frames_of(attach_records(chip, 0, stream))
    text = explain(frames, display_order(frames), source.frames, result.frames, source.width, source.height)
    assert "column {} row {},".format(column, value - 1) in text, text
