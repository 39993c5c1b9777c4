from collections import Counter
from dataclasses import dataclass

from .lane import Lane, ProgramState, Events, START_CODE_PREFIX
from .rate import RateController
from . import check

PROGRAMS = 64
NUM_LANES = 3
LANE_COUNTS = (3, 4, 5)
COUNTER_MAX = 0xFFFF

REGISTER_ID = 0x0000
REGISTER_CONFIG = 0x0001
REGISTER_CONTROL = 0x0002
REGISTER_ERR_HEADER = 0x0010
REGISTER_ERR_FRAMING = 0x0011
REGISTER_ERR_SWITCH = 0x0012
REGISTER_ERR_SYNTAX = 0x0013
REGISTER_ERR_MAP = 0x0014
REGISTER_CONVERTED = 0x0015
REGISTER_EMERGENCIES = 0x0016
REGISTER_MAP = 0x0100
REGISTER_RATE = 0x0200
CONTROL_INTERFACE_RESET = 0x0200

COUNTER_NAMES = ["ERR_HEADER", "ERR_FRAMING", "ERR_SWITCH", "ERR_SYNTAX", "ERR_MAP",
                 "CONVERTED", "EMERGENCIES"]


@dataclass
class Beat:
    start: int
    end: int
    data: int

    def word(self):
        return self.start << 9 | self.end << 8 | self.data


@dataclass
class RegisterWrite:
    address: int
    data: int

    def word(self):
        return self.address << 16 | self.data


@dataclass
class DispatchErrors:
    header: int = 0
    framing: int = 0
    switch: int = 0
    map: int = 0


@dataclass
class SliceRecord:
    program: int
    value: int
    picture_coding_type: int
    emergency: bool
    macroblocks: int
    converted: int
    fault: str
    threshold: int
    decisions: list


class Chip:
    # close_cut=False gives the dispatcher of release 2.3 and earlier, which sends no close beat after a cut packet
    def __init__(self, num_lanes=NUM_LANES, check_slices=True, close_cut=True):
        self.num_lanes = num_lanes
        self.close_cut = close_cut
        self.enable = True
        self.map = [program % num_lanes for program in range(PROGRAMS)]
        self.rate = RateController(PROGRAMS)
        self.resume = [0] * PROGRAMS
        self.lanes = [Lane(self, index) for index in range(num_lanes)]
        self.assigned = [None] * PROGRAMS
        self.open = [None] * num_lanes
        self.errors = DispatchErrors()
        self.events = Events()
        self.outputs = {}
        self.slices = []
        self.features = Counter()
        self.check_slices = check_slices
        self.move_pending = False
        self.moves_done = 0
        self.in_packet = None

    # registers

    def write_register(self, address, data):
        data &= 0xFFFF
        if address == REGISTER_CONTROL:
            self.enable = bool(data & 1)
            if data & CONTROL_INTERFACE_RESET:
                self.interface_reset()
        elif REGISTER_MAP <= address < REGISTER_MAP + PROGRAMS:
            self.map[address - REGISTER_MAP] = data & 7
        elif REGISTER_RATE <= address < REGISTER_RATE + 4 * PROGRAMS:
            entry = self.rate.entries[(address - REGISTER_RATE) // 4]
            item = (address - REGISTER_RATE) % 4
            if item == 0:
                entry.budget = data
            elif item == 1:
                entry.size = data
            elif item == 2:
                entry.base = data & 0xFF
        elif REGISTER_ERR_HEADER <= address <= REGISTER_EMERGENCIES:
            self.clear_counter(address)

    def clear_counter(self, address):
        if address == REGISTER_ERR_HEADER:
            self.errors.header = 0
        elif address == REGISTER_ERR_FRAMING:
            self.errors.framing = 0
        elif address == REGISTER_ERR_SWITCH:
            self.errors.switch = 0
        elif address == REGISTER_ERR_SYNTAX:
            self.events.syntax_errors = 0
        elif address == REGISTER_ERR_MAP:
            self.errors.map = 0
        elif address == REGISTER_CONVERTED:
            self.events.converted = 0
        elif address == REGISTER_EMERGENCIES:
            self.events.emergencies = 0

    def read_register(self, address):
        if address == REGISTER_ID:
            return 0x4254
        if address == REGISTER_CONFIG:
            return self.num_lanes
        if address == REGISTER_CONTROL:
            return int(self.enable)
        if REGISTER_ERR_HEADER <= address <= REGISTER_EMERGENCIES:
            return self.counters()[address - REGISTER_ERR_HEADER]
        if REGISTER_MAP <= address < REGISTER_MAP + PROGRAMS:
            return self.map[address - REGISTER_MAP]
        if REGISTER_RATE <= address < REGISTER_RATE + 4 * PROGRAMS:
            program = (address - REGISTER_RATE) // 4
            entry = self.rate.entries[program]
            return [entry.budget, entry.size, entry.base, self.rate.fullness_register(program)][
                (address - REGISTER_RATE) % 4]
        return 0

    def counters(self):
        values = [self.errors.header, self.errors.framing, self.errors.switch,
                  self.events.syntax_errors, self.errors.map, self.events.converted,
                  self.events.emergencies]
        return [min(COUNTER_MAX, value) for value in values]

    # ingress framing

    def beat(self, beat):
        if beat.start:
            if self.in_packet is not None:
                self.errors.framing += 1
                self.finish_packet(cut=True)
            self.in_packet = (beat.data, bytearray())
            if beat.end:
                self.finish_packet()
            return
        if self.in_packet is None:
            self.errors.framing += 1
            return
        self.in_packet[1].append(beat.data)
        if beat.end:
            self.finish_packet()

    # The dispatcher ends the packet in progress after its last received byte. Beats still in the ingress FIFO are
    # lost with the reset, so a run must let every beat reach the dispatcher before it writes CONTROL.
    def interface_reset(self):
        if self.in_packet is not None:
            self.finish_packet(cut=True)

    def finish_packet(self, cut=False):
        header, data = self.in_packet
        self.in_packet = None
        if header >> 6:
            self.errors.header += 1
            return

        # a cut packet has been counted once already
        if not data:
            if not cut:
                self.errors.framing += 1
            elif self.close_cut:
                self.close_empty(header & 0x3F)
            return
        lane = self.dispatch(header, bytes(data))

        # a close beat follows a forwarded packet that no end beat closed
        if cut and self.close_cut and lane is not None:
            self.close_lane(lane)

    # dispatcher

    def dispatch(self, header, data):
        if header >> 6:
            self.errors.header += 1
            return None
        program = header & 0x3F
        if self.map[program] >= self.num_lanes:
            self.errors.map += 1
            return None
        begins_with_start_code = data[:3] == START_CODE_PREFIX
        lane = self.map[program]
        old = self.assigned[program]
        if old is not None and old != lane:
            if not begins_with_start_code:
                lane = old
            else:
                if self.open[old] == program:
                    self.close_lane(old)
                self.moves_done += 1
        if self.open[lane] != program and not begins_with_start_code:
            self.errors.switch += 1
            return None
        self.lanes[lane].packet(program, data)
        self.open[lane] = program
        self.assigned[program] = lane
        return lane

    def close_lane(self, lane):
        self.lanes[lane].close()
        self.open[lane] = None

    # a packet cut before its first stream byte closes its program on the lane that a packet of it would take
    def close_empty(self, program):
        lane = self.map[program]
        old = self.assigned[program]
        if old is not None and old != lane:
            lane = old
        if lane < self.num_lanes and self.open[lane] == program:
            self.close_lane(lane)

    # lane services

    def resume_read(self, program):
        return ProgramState.from_record(self.resume[program])

    def resume_write(self, program, state):
        self.resume[program] = state.record()

    def emit(self, program, output):
        if not output:
            return
        self.outputs.setdefault(program, bytearray()).extend(output)
        self.rate.unit_report(program, len(output))

    def slice_rewritten(self, program, value, payload, picture, state, result):
        self.events.macroblocks += result.macroblocks
        self.events.converted += result.converted
        self.events.slices_rewritten += 1
        self.features.update(result.features)
        if result.fault:
            self.events.syntax_errors += 1
            self.events.faults.append((program, value, result.fault))
        self.slices.append(SliceRecord(program, value, picture.picture_coding_type, state.emergency,
                                       result.macroblocks, result.converted, result.fault,
                                       state.threshold, result.decisions))
        if self.check_slices:
            check.check_slice(payload, result.output[4:], picture, state.emergency)

    # a whole run

    def run(self, items):
        for item in items:
            if isinstance(item, RegisterWrite):
                self.write_register(item.address, item.data)
            else:
                self.beat(item)
        return self


def run_case(config, beats, num_lanes=NUM_LANES, check_slices=True, close_cut=True):
    chip = Chip(num_lanes, check_slices, close_cut)
    chip.run(config)
    chip.run(beats)
    return chip


def expected_words(outputs):
    words = []
    for program in sorted(outputs):
        words.extend(program << 8 | byte for byte in outputs[program])
    return words
