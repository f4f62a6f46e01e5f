import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver

QUADRANTS = 4
COLUMNS = 64
ROWS = 32
QUADRANT_PIXELS = COLUMNS * ROWS
LINES = 64
LINE_PIXELS = 128
FRAME_PIXELS = LINES * LINE_PIXELS

# event fields
PIXEL_MASK = 0x7FF
TDC_LSB = 11
TDC_MASK = 0xFFF
PRESENT_BIT = 23
ERROR_BIT = 24

# record fields
GATE_A_BITS = 14
GATE_B_BITS = 14
BACKGROUND_BITS = 10
MOMENT_BITS = 26
GATE_A_LSB = 0
GATE_B_LSB = 14
BACKGROUND_LSB = 28
MOMENT_LSB = 38
FIELD_MAX = (
    (1 << GATE_A_BITS) - 1,
    (1 << GATE_B_BITS) - 1,
    (1 << BACKGROUND_BITS) - 1,
    (1 << MOMENT_BITS) - 1,
)
EMPTY_RECORD = (0, 0, 0, 0)
SATURATED_RECORD = FIELD_MAX

REJECT = 0
GATE_A = 1
GATE_B = 2
BACKGROUND = 3

REJECT_COUNT_MAX = 0xFFFF

# partition register addresses
A_START = 0x40
A_END = 0x41
B_START = 0x42
B_END = 0x43
BG_START = 0x44
BG_END = 0x45

WINDOW_REGISTERS = {A_START: "a_start", A_END: "a_end", B_START: "b_start",
                    B_END: "b_end", BG_START: "bg_start", BG_END: "bg_end"}

# ring packets
OP_WRITE = 0x1
OP_READ = 0x2
OP_WRITE_DONE = 0x9
OP_READ_DATA = 0xA


def make_event(pixel, tdc, present=1, error=0):
    return ((pixel & PIXEL_MASK)
            | ((tdc & TDC_MASK) << TDC_LSB)
            | ((present & 1) << PRESENT_BIT)
            | ((error & 1) << ERROR_BIT))


def make_word(event0, event1):
    return (event0 & 0xFFFFFFFF) | ((event1 & 0xFFFFFFFF) << 32)


def word_events(word):
    return (word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF)


def pixel_of(column, row):
    return (row << 6) | column


def make_packet(node, op, address, data):
    return ((node & 0xF) << 28) | ((op & 0xF) << 24) | ((address & 0xFF) << 16) | (data & 0xFFFF)


class PartitionConfig:

    def __init__(self):
        self.offsets = [0] * COLUMNS
        self.a_start = 0x400
        self.a_end = 0x800
        self.b_start = 0x800
        self.b_end = 0xC00
        self.bg_start = 0x000
        self.bg_end = 0x400

    def write(self, address, value):
        # bits above a field's width are dropped, other addresses ignored
        if address < COLUMNS:
            self.offsets[address] = value & 0xFFF
        elif address in WINDOW_REGISTERS:
            setattr(self, WINDOW_REGISTERS[address], value & 0xFFF)


def corrected_time(tdc, offset):
    # signed 13-bit difference, tdc and offset are both 12-bit codes
    return tdc - offset


def classify(event, config):
    # class None marks an empty slot
    if not (event >> PRESENT_BIT) & 1:
        return None, 0
    if (event >> ERROR_BIT) & 1:
        return REJECT, 0
    pixel = event & PIXEL_MASK
    tdc = (event >> TDC_LSB) & TDC_MASK
    t = corrected_time(tdc, config.offsets[pixel & 0x3F])
    if t < 0:
        return REJECT, 0
    moment = max(t - config.a_start, 0)
    if config.a_start <= t < config.a_end:
        return GATE_A, moment
    if config.b_start <= t < config.b_end:
        return GATE_B, moment
    if config.bg_start <= t < config.bg_end:
        return BACKGROUND, 0
    return REJECT, 0


def event_update(event_class, moment):
    if event_class == GATE_A:
        return (1, 0, 0, moment)
    if event_class == GATE_B:
        return (0, 1, 0, moment)
    if event_class == BACKGROUND:
        return (0, 0, 1, 0)
    return EMPTY_RECORD


def record_add(record, update):
    # a saturated record stays put, any overflow saturates every field
    if record == SATURATED_RECORD:
        return record
    total = tuple(a + b for a, b in zip(record, update))
    if any(value > limit for value, limit in zip(total, FIELD_MAX)):
        return SATURATED_RECORD
    return total


def record_saturated(record):
    return record == SATURATED_RECORD


def pack_record(record):
    gate_a, gate_b, background, moment = record
    return ((gate_a << GATE_A_LSB) | (gate_b << GATE_B_LSB)
            | (background << BACKGROUND_LSB) | (moment << MOMENT_LSB))


def raster_location(index):
    line = index // LINE_PIXELS
    column = index % LINE_PIXELS
    quadrant = ((line >> 5) << 1) | (column >> 6)
    pixel = ((line & 31) << 6) | (column & 63)
    return quadrant, pixel


def raster_index(quadrant, pixel):
    line = ((quadrant >> 1) << 5) | (pixel >> 6)
    column = ((quadrant & 1) << 6) | (pixel & 63)
    return line * LINE_PIXELS + column


def result_word(result):
    rld, com, count = result
    return ((count & 0xFFFF) << 32) | ((com & 0xFFFF) << 16) | (rld & 0xFFFF)


class Quadrant:

    def __init__(self):
        self.config = PartitionConfig()
        self.records = [EMPTY_RECORD] * QUADRANT_PIXELS
        self.reject_count = 0

    def apply_event(self, event):
        event_class, moment = classify(event, self.config)
        if event_class is None:
            return
        if event_class == REJECT:
            self.reject_count = min(self.reject_count + 1, REJECT_COUNT_MAX)
            return
        pixel = event & PIXEL_MASK
        self.records[pixel] = record_add(self.records[pixel], event_update(event_class, moment))

    def apply_word(self, word):
        for event in word_events(word):
            self.apply_event(event)

    def clear_records(self):
        self.records = [EMPTY_RECORD] * QUADRANT_PIXELS


class Chip:

    def __init__(self, solver_config=None):
        self.quadrants = [Quadrant() for _ in range(QUADRANTS)]
        self.solver_config = solver.default_config() if solver_config is None else solver_config

    def apply_word(self, quadrant, word):
        self.quadrants[quadrant].apply_word(word)

    def records(self):
        return [self.quadrants[q].records[p] for q, p in map(raster_location, range(FRAME_PIXELS))]

    def solve(self, record):
        return solver.solve(pack_record(record), self.solver_config)

    def readout(self):
        # results in raster order, clearing every record as it is read
        results = [self.solve(record) for record in self.records()]
        for quadrant in self.quadrants:
            quadrant.clear_records()
        return results
