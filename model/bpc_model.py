#!/usr/bin/env python3
# BPC channel reference model

import sys
from collections import Counter
from typing import NamedTuple

LANES = 10
F = 11 + LANES
COLUMNS = 1024
BEAMLETS = COLUMNS // 4
STORED_COVERAGE = 5
STORED_RESAMPLED = 2

# register map
CONTROL = 0x000
STATUS = 0x001
INFO = 0x002
BLANK = 0x003
MBIST = 0x008
CAL_FIRST = 0x400
CAL_LAST = CAL_FIRST + 2 * BEAMLETS - 1

# register bits
SWAP = 1 << 0
FRAME = 1 << 1
SWAP_PENDING = 1 << 0
FRAME_PENDING = 1 << 1
ACTIVE = 1 << 2
CAL_ERROR = 1 << 3

# MBIST fields
RUNNING = 1 << 0
DONE = 1 << 1
PASS = 1 << 2
FAIL_SHIFT = 4
FIRST_SRAM_SHIFT = 12
FIRST_BACKGROUND_SHIFT = 15
FIRST_ADDRESS_SHIFT = 16
FIRST_ELEMENT_SHIFT = 24

# revision of the register map and function in INFO
REV = 2
INFO_VALUE = LANES | F << 8 | REV << 16


class ModelError(Exception):
    pass


# arithmetic functions

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return min(max(value, low), high)


def unknown(*values):
    return any(value is None for value in values)


# calibration decode and saturation

class Calibration(NamedTuple):
    offset_x: object
    offset_y: object
    center: object
    edge: object
    corner: object


def saturate_offset(offset):
    return clamp(offset, -32, 32)


def split_offset(offset):
    return offset >> 4, offset & 15


def decode_calibration(word):
    low, high = word
    offset_x = offset_y = None
    center = edge = corner = None
    if low is not None:
        offset_x = saturate_offset(signed(low, 7))
        offset_y = saturate_offset(signed(low >> 8, 7))
    if high is not None:
        center = signed(high, 8)
        edge = signed(high >> 8, 8)
        corner = signed(high >> 16, 8)
    return Calibration(offset_x, offset_y, center, edge, corner)


UNKNOWN_CALIBRATION = [decode_calibration((None, None))] * BEAMLETS


# sample access outside the stripe

def sample(lines, row, x):
    if not 0 <= row < len(lines):
        raise ModelError(f"line {row} is outside the window of {len(lines)} lines")
    if x < 0 or x >= COLUMNS:
        return 0
    return lines[row][x]


# placement resampler

def resample(coverage, row, x, offset_x, offset_y):
    if unknown(offset_x, offset_y):
        return None
    ix, fx = split_offset(offset_x)
    iy, fy = split_offset(offset_y)
    a = sample(coverage, row + iy, x + ix)
    b = sample(coverage, row + iy, x + ix + 1)
    c = sample(coverage, row + iy + 1, x + ix)
    d = sample(coverage, row + iy + 1, x + ix + 1)
    if unknown(a, b, c, d):
        return None
    s = (a * (16 - fx) * (16 - fy) + b * fx * (16 - fy)
         + c * (16 - fx) * fy + d * fx * fy)
    return (s + 32) >> 6


# blur deconvolution

def deconvolve(resampled, row, x, center, edge, corner):
    if unknown(center, edge, corner):
        return None
    middle = sample(resampled, row, x)
    edges = [sample(resampled, row, x - 1), sample(resampled, row, x + 1),
             sample(resampled, row - 1, x), sample(resampled, row + 1, x)]
    corners = [sample(resampled, row - 1, x - 1), sample(resampled, row - 1, x + 1),
               sample(resampled, row + 1, x - 1), sample(resampled, row + 1, x + 1)]
    if unknown(middle, *edges, *corners):
        return None
    v = center * middle + edge * sum(edges) + corner * sum(corners)
    return clamp((v + 32) >> 6, 0, 1023)


# error-diffusion quantizer

def quantize(value, left, above, above_left):
    if unknown(value, left, above, above_left):
        return None, None
    q = value + (left >> 1) + (above >> 2) + (above_left >> 2)
    level = clamp((q + 32) >> 6, 0, 15)
    error = clamp(q - 64 * level, -32, 31)
    return level, error


# band assembly

class BandState(NamedTuple):
    coverage: list
    resampled: list
    errors: list


def zero_state():
    return BandState([[0] * COLUMNS for _ in range(STORED_COVERAGE)],
                     [[0] * COLUMNS for _ in range(STORED_RESAMPLED)],
                     [0] * COLUMNS)


def run_band(coverage, previous, calibration, lane0_calibration, stats=None, trace=None):
    # Window rows count from line LANES*k - 5, for coverage and resampled alike.
    window = previous.coverage + coverage

    # resample the band's own lines
    resampled = list(previous.resampled)
    for row in range(STORED_RESAMPLED, LANES + STORED_RESAMPLED):
        line = []
        for x in range(COLUMNS):
            word = calibration[x >> 2]
            line.append(resample(window, row, x, word.offset_x, word.offset_y))
        resampled.append(line)

    # deconvolve and quantize lane by lane
    levels = []
    above = previous.errors
    for lane in range(LANES):
        row = lane + 1
        line_levels = []
        line_errors = []
        words = lane0_calibration if lane == 0 else calibration
        for x in range(COLUMNS):
            word = words[x >> 2]
            value = deconvolve(resampled, row, x, word.center, word.edge, word.corner)
            if trace is not None:
                trace[("res", lane - 4, x)] = resampled[row][x]
                trace[("dec", lane - 4, x)] = value
            left = line_errors[x - 1] if x > 0 else 0
            above_left = above[x - 1] if x > 0 else 0
            level, error = quantize(value, left, above[x], above_left)
            line_levels.append(level)
            line_errors.append(error)
            if stats is not None and value is not None:
                if value in (0, 1023):
                    stats[f"dec {value}"] += 1
                if error in (-32, 31):
                    stats[f"error {error}"] += 1
        levels.append(line_levels)
        above = line_errors

    state = BandState(window[-STORED_COVERAGE:], resampled[-STORED_RESAMPLED:], above)
    return levels, state


# memory built-in self-test

# macros in the order of MBIST.FAIL
SRAMS = ("u_cal0", "u_cal1", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_error_row")
SRAM_WORDS = 256
COMPACT_ERROR_ROW_WORDS = 128
WORD_MASK = (1 << 64) - 1
BACKGROUNDS = (0x0000_0000_0000_0000, 0x5555_5555_5555_5555)

# March C-: direction and operations of each element, "0" the background and "1" its inverse
MARCH = (("up", ("w0",)), ("up", ("r0", "w1")), ("up", ("r1", "w0")),
         ("down", ("r0", "w1")), ("down", ("r1", "w0")), ("up", ("r0",)))

# operation register, wrapper stage, macro, fail register and input stage
MBIST_PIPELINE = 5


class StuckCell(NamedTuple):
    sram: int
    word: int
    bit: int
    value: int


# A write that moves bit "bit" of word "word" to "value" gives bit "victim_bit" of
# word "victim_word" the value "effect", or inverts it where effect is INVERT.
INVERT = 2


class CouplingFault(NamedTuple):
    sram: int
    word: int
    bit: int
    value: int
    victim_word: int
    victim_bit: int
    effect: int


def march_operations(words=SRAM_WORDS):
    for background in range(len(BACKGROUNDS)):
        for element, (direction, operations) in enumerate(MARCH):
            order = range(words) if direction == "up" else range(words - 1, -1, -1)
            for address in order:
                for operation in operations:
                    yield background, element, address, operation[0] == "w", operation[1] == "1"


MBIST_CYCLES = sum(1 for _ in march_operations()) + MBIST_PIPELINE


def march_test(faults=(), error_row_words=SRAM_WORDS, start=None):
    # Run the test on all seven macros with stuck cells and coupling faults planted.
    # Return the MBIST value after DONE and the words that the test leaves in each
    # macro. The words start unknown, or as start(sram, word) gives them.
    depths = [SRAM_WORDS] * (len(SRAMS) - 1) + [error_row_words]
    memories = [[start(sram, word) if start else None for word in range(depth)]
                for sram, depth in enumerate(depths)]
    stuck_cells = [fault for fault in faults if isinstance(fault, StuckCell)]
    couplings = [fault for fault in faults if isinstance(fault, CouplingFault)]
    failed = 0
    first = None

    def stuck(sram, address, value):
        for fault in stuck_cells:
            if fault.sram == sram and fault.word == address:
                value = value & ~(1 << fault.bit) | (fault.value & 1) << fault.bit
        return value

    # A coupling acts on a write that changes a known aggressor bit to its value.
    def write(sram, memory, address, value):
        old = memory[address]
        memory[address] = stuck(sram, address, value)
        for fault in couplings:
            if fault.sram != sram or fault.word != address or old is None:
                continue
            if (old >> fault.bit & 1) == fault.value or (memory[address] >> fault.bit & 1) != fault.value:
                continue
            victim = memory[fault.victim_word]
            if victim is None:
                continue
            if fault.effect == INVERT:
                if fault.victim_word == address:
                    raise ModelError(f"{fault}: an inversion within the aggressor's own word is not modelled")
                victim ^= 1 << fault.victim_bit
            else:
                victim = victim & ~(1 << fault.victim_bit) | (fault.effect & 1) << fault.victim_bit
            memory[fault.victim_word] = victim

    for background, element, address, write_now, inverse in march_operations():
        expected = BACKGROUNDS[background] ^ (WORD_MASK if inverse else 0)
        for sram, memory in enumerate(memories):
            if address >= len(memory):
                continue
            if write_now:
                write(sram, memory, address, expected)
            elif stuck(sram, address, memory[address]) != expected:
                failed |= 1 << sram
                if first is None:
                    first = (sram, background, address, element)

    report = DONE | failed << FAIL_SHIFT
    if not failed:
        report |= PASS
    if first is not None:
        sram, background, address, element = first
        report |= (sram << FIRST_SRAM_SHIFT | background << FIRST_BACKGROUND_SHIFT
                   | address << FIRST_ADDRESS_SHIFT | element << FIRST_ELEMENT_SHIFT)
    return report, memories


def describe_report(report):
    fields = [name for bit, name in ((RUNNING, "RUNNING"), (DONE, "DONE"), (PASS, "PASS")) if report & bit]
    failed = [SRAMS[sram] for sram in range(len(SRAMS)) if report >> (FAIL_SHIFT + sram) & 1]
    if failed:
        fields.append("FAIL " + " ".join(failed))
        fields.append(f"first {SRAMS[report >> FIRST_SRAM_SHIFT & 7]} background "
                      f"{report >> FIRST_BACKGROUND_SHIFT & 1} address {report >> FIRST_ADDRESS_SHIFT & 0xFF} "
                      f"element {report >> FIRST_ELEMENT_SHIFT & 7}")
    return ", ".join(fields) or "0"


# stream and register port

class Band:
    def __init__(self, frame_start):
        self.frame_start = frame_start
        self.coverage = [[None] * COLUMNS for _ in range(LANES)]
        self.calibration = UNKNOWN_CALIBRATION
        self.lane0_calibration = UNKNOWN_CALIBRATION


class Channel:
    def __init__(self):
        self.macros = [[(None, None)] * BEAMLETS for _ in range(2)]
        self.beats = []
        self.stats = Counter()
        self.reset_state()

    def reset_state(self):
        self.staging = None
        self.active = 0
        self.swap_requested = False
        self.swap_band = None
        self.frame_pending = False
        self.cal_error = False
        self.blank = False
        self.count = 0
        self.bands = []
        self.blanked = []
        self.mbist = 0
        self.testing = False

    # count beats out so far
    def beats_out(self):
        return len(self.beats) + max(self.count - F, 0)

    def transfer(self, data):
        if self.testing:
            raise ModelError("a transfer while the memory test runs")
        band_index, column = divmod(self.count, COLUMNS)

        # open a band at column 0
        if column == 0:
            self.bands.append(Band(band_index == 0 or self.frame_pending))
            self.frame_pending = False
        band = self.bands[-1]
        for lane in range(LANES):
            band.coverage[lane][column] = (data >> (8 * lane)) & 0xFF

        # Finish a swap at the first advance after the last read of its band,
        # which is the advance of the next band's column 1.
        if column == 1 and self.swap_band is not None and self.swap_band < band_index:
            self.active ^= 1
            self.swap_band = None

        # The advance of column 1 reads column 0's word, which fixes the band's macro.
        # Lane 0's line was resampled in the band before, so it keeps the previous
        # band's set, which is still the active macro. In a frame-start band lane 0
        # sees only zero resampled values, and it takes the band's own set.
        if column == 1:
            taken = self.swap_requested
            if taken:
                self.swap_requested = False
                self.swap_band = band_index
            band.calibration = [decode_calibration(word) for word in self.macros[self.active ^ taken]]
            band.lane0_calibration = band.calibration
            if taken and not band.frame_start:
                band.lane0_calibration = [decode_calibration(word) for word in self.macros[self.active]]

        # A beat takes BLANK as it is at the advance that loads it.
        if self.count >= F:
            self.blanked.append(self.blank)

        self.count += 1

    def core_reset(self):
        # A core reset in mid-test leaves the macros' contents undefined.
        if self.testing:
            self.macros = [[(None, None)] * BEAMLETS for _ in range(2)]
        self.close_segment()
        self.reset_state()

    # A start empties the pipeline as a core reset does and overwrites every macro.
    # The testbench waits for DONE before the next transfer.
    def start_test(self):
        self.close_segment()
        self.count = 0
        self.swap_requested = False
        self.swap_band = None
        self.frame_pending = False
        self.active = 0
        self.report, memories = march_test()
        self.macros = [[(word & 0xFFFFFFFF, word >> 32) for word in memories[sram]]
                       for sram in range(2)]
        self.mbist = RUNNING
        self.testing = True

    def finish_test(self):
        if not self.testing:
            raise ModelError("DONE awaited with no memory test running")
        self.mbist = self.report
        self.testing = False

    def finish(self):
        self.close_segment()
        self.count = 0
        return self.beats

    def close_segment(self):
        columns = []
        state = None
        for band in self.bands:
            if band.frame_start:
                state = zero_state()
            levels, state = run_band(band.coverage, state, band.calibration,
                                     band.lane0_calibration, self.stats)
            columns.extend(zip(*levels))
        for column, lanes in enumerate(columns[:max(self.count - F, 0)]):
            if self.blanked[column]:
                self.beats.append(0)
                self.stats["blanked"] += 1
            else:
                self.beats.append(pack_beat(lanes, len(self.beats), column))
        self.bands = []
        self.blanked = []

    # register port
    def swap_pending(self):
        return self.swap_requested or self.swap_band is not None

    # calibration accesses are refused while a swap is pending or the test runs
    def calibration_refused(self):
        return self.swap_pending() or self.testing

    def calibration_address(self, address):
        return CAL_FIRST <= address <= CAL_LAST

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if self.testing:
                return
            if data & SWAP and not self.swap_pending():
                self.swap_requested = True
            if data & FRAME:
                self.frame_pending = True
        elif address == STATUS:
            if data & CAL_ERROR:
                self.cal_error = False
        elif address == BLANK:
            self.blank = bool(data & 1)
        elif address == MBIST:
            if data & 1 and not self.testing:
                self.start_test()
        elif self.calibration_address(address):
            if self.calibration_refused():
                self.cal_error = True
                return
            beamlet = (address - CAL_FIRST) >> 1
            if address & 1:
                self.macros[self.active ^ 1][beamlet] = (self.staging, data)
            else:
                self.staging = data

    def read(self, address):
        address &= 0xFFF
        if address == STATUS:
            return (SWAP_PENDING * self.swap_pending() | FRAME_PENDING * self.frame_pending
                    | ACTIVE * self.active | CAL_ERROR * self.cal_error)
        if address == INFO:
            return INFO_VALUE
        if address == BLANK:
            return int(self.blank)
        if address == MBIST:
            return self.mbist
        if self.calibration_address(address):
            if self.calibration_refused():
                self.cal_error = True
                return 0
            beamlet = (address - CAL_FIRST) >> 1
            value = self.macros[self.active ^ 1][beamlet][address & 1]
            if value is None:
                raise ModelError(f"read of 0x{address:03x} returns an unknown value")
            return value
        return 0


def pack_beat(lanes, index, column):
    beat = 0
    for lane, level in enumerate(lanes):
        if level is None:
            raise ModelError(f"beat {index} (segment column {column}) lane {lane} "
                             "depends on an unknown value")
        beat |= level << (4 * lane)
    return beat


def pack_coverage(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0xFF) << (8 * lane)
    return word


# self-test

def identity_word(offset_x=0, offset_y=0, center=64, edge=0, corner=0):
    low = (offset_x & 0x7F) | (offset_y & 0x7F) << 8
    high = (center & 0xFF) | (edge & 0xFF) << 8 | (corner & 0xFF) << 16
    return low, high


def load(channel, words):
    for beamlet, (low, high) in enumerate(words):
        channel.write(CAL_FIRST + 2 * beamlet, low)
        channel.write(CAL_FIRST + 2 * beamlet + 1, high)


def self_test():
    results = []

    def check(name, got, expected):
        results.append(got == expected)
        verdict = "ok" if got == expected else "FAIL"
        print(f"  {verdict:4} {name}: got {got!r}, expected {expected!r}")

    print("self-test: arithmetic")
    check("-1 >> 1", -1 >> 1, -1)
    check("-1 >> 2", -1 >> 2, -1)
    check("-33 >> 6", -33 >> 6, -1)
    check("signed 7-bit 0x40", signed(0x40, 7), -64)
    check("signed 8-bit 0x80", signed(0x80, 8), -128)

    print("self-test: calibration decode and saturation")
    word = decode_calibration((0x7F3F | 0xFFFF0080, 0x7F80FF))
    check("raw ox 63 saturates to 32", word.offset_x, 32)
    check("raw oy -1 stays -1", word.offset_y, -1)
    check("C = -1, E = -128, K = 127", (word.center, word.edge, word.corner), (-1, -128, 127))
    check("raw ox -64 saturates to -32", decode_calibration((0x40, 0)).offset_x, -32)
    check("offset -1 splits into -1 and 15", split_offset(-1), (-1, 15))
    check("offset -32 splits into -2 and 0", split_offset(-32), (-2, 0))
    check("offset 32 splits into 2 and 0", split_offset(32), (2, 0))
    check("offset 17 splits into 1 and 1", split_offset(17), (1, 1))

    print("self-test: resampler")
    lines = [[0] * COLUMNS for _ in range(6)]
    lines[2][100] = 200
    lines[2][101] = 100
    lines[2][102] = 50
    lines[4][100] = 77
    check("offset 0 gives 4*cov", resample(lines, 2, 100, 0, 0), 800)
    check("ox +32 picks column x+2", resample(lines, 2, 100, 32, 0), 200)
    check("ox -32 picks column x-2", resample(lines, 2, 102, -32, 0), 800)
    check("oy +32 picks line y+2", resample(lines, 2, 100, 0, 32), 308)
    check("half pixel in x averages", resample(lines, 2, 100, 8, 0), 600)
    check("ox -1 weighs x-1 by 1/16", resample(lines, 2, 101, -1, 0), 425)
    corner = [[0] * COLUMNS for _ in range(6)]
    corner[2][10] = 32
    check("s = 32 rounds up to 1", resample(corner, 2, 10, 15, 15), 1)
    corner[2][10] = 31
    check("s = 31 rounds down to 0", resample(corner, 2, 10, 15, 15), 0)
    edge = [[255] * COLUMNS for _ in range(6)]
    check("column 1025 reads zero", resample(edge, 2, 1023, 32, 0), 0)
    check("column 1024 weighs 1/16 at ox 1", resample(edge, 2, 1023, 1, 0), (255 * 15 * 16 + 32) >> 6)

    print("self-test: deconvolution")
    flat = [[500] * COLUMNS for _ in range(3)]
    check("C 64, E = K = 0 is identity", deconvolve(flat, 1, 300, 64, 0, 0), 500)
    check("saturates at 1023", deconvolve(flat, 1, 300, 127, 16, 0), 1023)
    check("saturates at 0", deconvolve(flat, 1, 300, -128, 0, 0), 0)
    check("sharpen on a flat area", deconvolve(flat, 1, 300, 112, -8, -4), 500)
    check("corner neighbours outside the stripe are zero",
          deconvolve(flat, 1, 0, 0, 0, 16), (16 * 1000 + 32) >> 6)
    dot = [[0] * COLUMNS for _ in range(3)]
    dot[1][40] = 1
    check("v = 32 rounds up to 1", deconvolve(dot, 1, 40, 32, 0, 0), 1)
    check("v = 31 rounds down to 0", deconvolve(dot, 1, 40, 31, 0, 0), 0)
    check("edge weight on the right neighbour", deconvolve(dot, 1, 41, 0, 64, 0), 1)
    dot.append([0] * COLUMNS)
    check("edge weight on the line above", deconvolve(dot, 2, 40, 0, 64, 0), 1)
    check("corner weight on the diagonal", deconvolve(dot, 2, 39, 0, 0, 64), 1)
    check("no corner weight on an edge", deconvolve(dot, 2, 40, 0, 0, 64), 0)

    print("self-test: quantizer")
    check("q = 32 rounds up", quantize(32, 0, 0, 0), (1, -32))
    check("q = 31 rounds down", quantize(31, 0, 0, 0), (0, 31))
    check("-1 carries as -1", quantize(0, -1, 0, 0), (0, -1))
    check("quarter errors truncate down", quantize(100, -1, -1, -1), (2, -31))
    check("1023 saturates level and error", quantize(1023, 0, 0, 0), (15, 31))
    check("1023 with full errors", quantize(1023, 31, 31, 31), (15, 31))
    check("0 with low errors holds -32", quantize(0, -32, -32, -32), (0, -32))
    check("error limit below", quantize(0, -64, -64, -64), (0, -32))
    run = [0] * 16
    above = [31] * 16
    for x in range(16):
        run[x] = quantize(1023, run[x - 1][1] if x else 0, above[x], above[x - 1] if x else 0)
    check("saturated run stays at +31", {level_error for level_error in run}, {(15, 31)})
    run = [0] * 16
    above = [-32] * 16
    for x in range(16):
        run[x] = quantize(0, run[x - 1][1] if x else -32, above[x], above[x - 1] if x else -32)
    check("zero run holds at -32", {level_error for level_error in run}, {(0, -32)})

    print("self-test: stream")
    channel = Channel()
    load(channel, [identity_word()] * BEAMLETS)
    channel.write(CONTROL, SWAP)
    check("STATUS with swap pending", channel.read(STATUS), SWAP_PENDING)
    check("CAL_LO refused while pending", channel.read(CAL_FIRST), 0)
    check("CAL_ERROR set", channel.read(STATUS), SWAP_PENDING | CAL_ERROR)
    channel.write(STATUS, CAL_ERROR)
    full = pack_coverage([255] * LANES)
    statuses = []
    for _ in range(3):
        channel.transfer(full)
        statuses.append(channel.read(STATUS))
    check("swap pending in its band", statuses, [SWAP_PENDING] * 3)
    for _ in range(COLUMNS - 3):
        channel.transfer(full)
    statuses = []
    for _ in range(2):
        channel.transfer(full)
        statuses.append(channel.read(STATUS))
    check("swap done at the next band's column 1", statuses, [SWAP_PENDING, ACTIVE])
    for _ in range(COLUMNS + F - 2):
        channel.transfer(full)
    check("beats out after 2 bands and F", channel.beats_out(), 2 * COLUMNS)
    beats = channel.finish()
    all_fifteen = (1 << 4 * LANES) - 1
    check("band 0 of all 255 has dark lines above the frame", set(beats[:COLUMNS]), {all_fifteen & ~0xFFFF})
    check("band 1 of all 255 is all 15", set(beats[COLUMNS:]), {all_fifteen})

    channel = Channel()
    load(channel, [identity_word()] * BEAMLETS)
    channel.core_reset()
    channel.write(CAL_FIRST + 11, 0x40)
    channel.write(CONTROL, SWAP)
    for _ in range(COLUMNS + F):
        channel.transfer(0)
    check("CAL_HI after reset keeps its half", channel.macros[1][5][1], 0x40)
    try:
        channel.finish()
        check("unknown staging reaches the output", "no error", "ModelError")
    except ModelError:
        check("unknown staging reaches the output", "ModelError", "ModelError")

    channel = Channel()
    load(channel, [identity_word()] * BEAMLETS)
    channel.write(CONTROL, SWAP)
    for _ in range(100):
        channel.transfer(0)
    channel.core_reset()
    for _ in range(F - 1):
        channel.transfer(0)
    check("core reset keeps P - F beats", len(channel.finish()), 100 - F)

    print("self-test: lane 0 of a swap band keeps the previous set")
    step = [0] * 100 + [255] * (COLUMNS - 100)
    old_set = [decode_calibration(identity_word())] * BEAMLETS
    new_set = [decode_calibration(identity_word(offset_x=16, center=32))] * BEAMLETS
    coverage = [list(step) for _ in range(LANES)]
    stored = BandState([list(step) for _ in range(STORED_COVERAGE)],
                       [[resample([step] * 6, 2, x, 0, 0) for x in range(COLUMNS)]
                        for _ in range(STORED_RESAMPLED)],
                       [0] * COLUMNS)
    check("old set gives res 0 and 1020", stored.resampled[1][99:101], [0, 1020])
    trace = {}
    levels, _ = run_band(coverage, stored, new_set, old_set, trace=trace)
    check("line Bk-4 deconvolves to 0 and 1020", [trace[("dec", -4, x)] for x in (99, 100)], [0, 1020])
    check("line Bk-4 levels", levels[0][99:101], [0, 15])
    check("line Bk-3 deconvolves to 510 and 510", [trace[("dec", -3, x)] for x in (99, 100)], [510, 510])
    trace = {}
    run_band(coverage, stored, new_set, new_set, trace=trace)
    check("new coefficients on old offsets would give 0 and 510",
          [trace[("dec", -4, x)] for x in (99, 100)], [0, 510])

    print("self-test: lines above a frame")
    shifted = [decode_calibration(identity_word(offset_y=16, edge=-8))] * BEAMLETS
    trace = {}
    run_band([[255] * COLUMNS for _ in range(LANES)], zero_state(), shifted, shifted, trace=trace)
    check("resampled line -2 and -1", [trace[("res", line, 500)] for line in (-2, -1)], [0, 1020])
    check("dec of line -1 and line 0", [trace[("dec", line, 500)] for line in (-1, 0)], [638, 510])
    check("output line -4 is zero", trace[("dec", -4, 500)], 0)

    print("self-test: revision and blanking")
    channel = Channel()
    check("INFO carries REV 2", channel.read(INFO), 0x02150A)
    channel.write(BLANK, 0xFFFFFFFF)
    check("BLANK reads bit 0 only", channel.read(BLANK), 1)
    channel.write(BLANK, 0xFFFFFFFE)
    check("BLANK cleared by bit 0", channel.read(BLANK), 0)
    channel.write(BLANK, 1)
    channel.core_reset()
    check("core reset clears BLANK", channel.read(BLANK), 0)

    # blank beats 1100 to 1199 of a stream whose levels carry error
    ramp = [pack_coverage([(37 * x + 11 * lane) & 0xFF for lane in range(LANES)]) for x in range(COLUMNS)]
    streams = []
    for blank in (False, True):
        channel = Channel()
        load(channel, [identity_word()] * BEAMLETS)
        channel.write(CONTROL, SWAP)
        for position in range(2 * COLUMNS + F):
            if blank and position in (1100 + F, 1200 + F):
                channel.write(BLANK, position == 1100 + F)
            channel.transfer(ramp[position % COLUMNS])
        streams.append(channel.finish())
    plain, blanked = streams
    differ = [index for index, (a, b) in enumerate(zip(plain, blanked)) if a != b]
    check("blanked beats are the loads from the write on", (differ[:1], differ[-1:], len(differ)),
          ([1100], [1199], 100))
    check("blanked beats are 0", set(blanked[1100:1200]), {0})
    check("beats after BLANK clears equal the plain stream", blanked[1200:] == plain[1200:], True)

    print("self-test: memory test")
    check("5,120 operations", sum(1 for _ in march_operations()), 5120)
    check("test time in clk cycles", MBIST_CYCLES, 5125)
    report, memories = march_test()
    check("fault-free report", report, 0x00000006)
    check("every word left at the alternating background",
          {word for memory in memories for word in memory}, {0x5555_5555_5555_5555})
    check("compact error row gives the same report", march_test(error_row_words=128)[0], 0x00000006)
    check("stuck-at-1 fails the first r0", march_test([StuckCell(4, 3, 7, 1)])[0],
          DONE | 1 << (FAIL_SHIFT + 4) | 4 << FIRST_SRAM_SHIFT | 3 << FIRST_ADDRESS_SHIFT
          | 1 << FIRST_ELEMENT_SHIFT)
    check("stuck-at-0 fails the first r1", march_test([StuckCell(1, 200, 62, 0)])[0], 0x02C81022)
    check("lowest macro first on one read", march_test([StuckCell(6, 9, 0, 0), StuckCell(3, 9, 40, 0)])[0],
          DONE | 0b1001000 << FAIL_SHIFT | 3 << FIRST_SRAM_SHIFT | 9 << FIRST_ADDRESS_SHIFT
          | 2 << FIRST_ELEMENT_SHIFT)
    check("earlier read first across macros", march_test([StuckCell(0, 9, 0, 0), StuckCell(5, 8, 1, 1)])[0],
          DONE | 0b100001 << FAIL_SHIFT | 5 << FIRST_SRAM_SHIFT | 8 << FIRST_ADDRESS_SHIFT
          | 1 << FIRST_ELEMENT_SHIFT)
    check("a rise that inverts a cell of the word below",
          march_test([CouplingFault(4, 16, 40, 1, 15, 41, INVERT)])[0], 0x020F4102)
    check("a fall that clears a cell of a lower word shows at element 4",
          march_test([CouplingFault(6, 100, 50, 0, 55, 53, 0)])[0],
          DONE | 1 << (FAIL_SHIFT + 6) | 6 << FIRST_SRAM_SHIFT | 55 << FIRST_ADDRESS_SHIFT
          | 4 << FIRST_ELEMENT_SHIFT)
    check("a fall that sets a cell of a higher word shows at element 5",
          march_test([CouplingFault(1, 0, 57, 0, 1, 59, 1)])[0],
          DONE | 1 << (FAIL_SHIFT + 1) | 1 << FIRST_SRAM_SHIFT | 1 << FIRST_ADDRESS_SHIFT
          | 5 << FIRST_ELEMENT_SHIFT)
    check("a coupling within a word shows on the alternating background alone",
          march_test([CouplingFault(5, 7, 61, 0, 7, 60, 0)])[0],
          DONE | 1 << (FAIL_SHIFT + 5) | 5 << FIRST_SRAM_SHIFT | 1 << FIRST_BACKGROUND_SHIFT
          | 7 << FIRST_ADDRESS_SHIFT | 3 << FIRST_ELEMENT_SHIFT)
    check("the report does not depend on the words before the test",
          march_test([CouplingFault(2, 5, 0, 0, 9, 0, 1)], start=lambda sram, word: WORD_MASK)[0],
          march_test([CouplingFault(2, 5, 0, 0, 9, 0, 1)])[0])
    check("error row word 200 is untested in the compact derivative",
          march_test([StuckCell(6, 200, 0, 1)], error_row_words=128)[0], 0x00000006)
    check("fields decode", describe_report(0x02C81022),
          "DONE, FAIL u_cal1, first u_cal1 background 0 address 200 element 2")

    channel = Channel()
    load(channel, [identity_word()] * BEAMLETS)
    channel.write(CAL_FIRST, 0x1234)
    channel.write(BLANK, 1)
    channel.write(CONTROL, SWAP | FRAME)
    channel.read(CAL_FIRST)
    channel.write(MBIST, 0xFFFFFFFE)
    check("a write with bit 0 clear starts nothing", (channel.read(MBIST), channel.testing), (0, False))
    channel.write(MBIST, 0x80000001)
    check("a start clears the pending commands", channel.read(STATUS), CAL_ERROR)
    channel.write(STATUS, CAL_ERROR)
    check("MBIST reads RUNNING", channel.read(MBIST), RUNNING)
    channel.write(MBIST, 1)
    channel.write(CONTROL, SWAP)
    channel.write(CAL_FIRST + 1, 0x77)
    check("CONTROL is ignored and CAL_HI refused", channel.read(STATUS), CAL_ERROR)
    check("CAL_LO reads 0 in the test", channel.read(CAL_FIRST), 0)
    channel.finish_test()
    check("report after DONE", channel.read(MBIST), 0x00000006)
    check("BLANK kept", channel.read(BLANK), 1)
    check("shadow word left at the background", channel.macros[1][0], (0x55555555, 0x55555555))
    channel.write(CAL_FIRST + 1, 0x99)
    check("staging kept", channel.macros[1][0], (0x1234, 0x99))
    channel.write(MBIST, 1)
    check("a second start clears DONE", channel.read(MBIST), RUNNING)
    channel.core_reset()
    check("core reset in mid-test clears the fields", channel.read(MBIST), 0)
    check("core reset in mid-test leaves the macros unknown", channel.macros[0][0], (None, None))

    failed = results.count(False)
    print(f"self-test: {len(results) - failed} of {len(results)} checks passed")
    return failed == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    print("usage: bpc_model.py --self-test", file=sys.stderr)
    sys.exit(2)
