#!/usr/bin/env python3
# Withernsea-ISC reference model

import itertools
import math
import sys
from dataclasses import dataclass, field

import numpy as np

LANES = 8
LINE_BEATS = 12
CROP_LINES = 32
QUEUE_DEPTH = 8
LINE_PERIOD = 480
MASK32 = 0xFFFFFFFF

# Cycle count

PASS_TAPS = (256 * 27, 64 * 72, 16)
PASS_OVERHEAD = 16
LANE_START = 4
PIPELINE_CYCLES = 32


def passes(width):
    return (math.ceil(8 / width), math.ceil(16 / width), math.ceil(8 / width))


def lane_cycles(width):
    total = LANE_START
    for count, taps in zip(passes(width), PASS_TAPS):
        total += count * (taps + PASS_OVERHEAD)
    return total


def cell_interval(width):
    return (CROP_LINES * LINE_PERIOD + lane_cycles(width) + PIPELINE_CYCLES) / LANES


def print_cycle_table():
    print("W   N(W)    Cell interval, eight lanes")
    for width in range(6, 11):
        print(f"{width:<3d} {lane_cycles(width):<7,d} {math.ceil(cell_interval(width)):,d}")


# Network arithmetic


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class MissingWeight(Exception):
    pass


def weight_word(image, bank, word):
    address = bank * 256 + word
    if address not in image:
        raise MissingWeight(f"weight word {address} is read but was never written")
    return image[address]


def decode_weights(image):
    w1 = np.zeros((8, 3, 3, 3), dtype=np.int64)
    w2 = np.zeros((16, 8, 3, 3), dtype=np.int64)
    w3 = np.zeros((8, 16), dtype=np.int64)
    bias1 = np.zeros(8, dtype=np.int64)
    bias2 = np.zeros(16, dtype=np.int64)
    bias3 = np.zeros(8, dtype=np.int64)

    # Unpack the tap words
    for tap in range(27):
        word = weight_word(image, 0, tap)
        c, dy, dx = tap // 9, tap // 3 % 3, tap % 3
        for o in range(8):
            w1[o, c, dy, dx] = signed(word >> (8 * o), 8)
    for tap in range(72):
        c, dy, dx = tap // 9, tap // 3 % 3, tap % 3
        for bank in range(2):
            word = weight_word(image, bank, 32 + tap)
            for j in range(8):
                w2[8 * bank + j, c, dy, dx] = signed(word >> (8 * j), 8)
    for i in range(16):
        word = weight_word(image, 0, 112 + i)
        for o in range(8):
            w3[o, i] = signed(word >> (8 * o), 8)

    # Unpack the bias words
    for h in range(2):
        word = weight_word(image, 0, 128 + h)
        for j in range(4):
            bias1[4 * h + j] = signed(word >> (16 * j), 16)
        word = weight_word(image, 0, 132 + h)
        for j in range(4):
            bias3[4 * h + j] = signed(word >> (16 * j), 16)
        for bank in range(2):
            word = weight_word(image, bank, 130 + h)
            for j in range(4):
                bias2[8 * bank + 4 * h + j] = signed(word >> (16 * j), 16)
    return w1, w2, w3, bias1, bias2, bias3


def encode_weights(w1, w2, w3, bias1, bias2, bias3):
    image = {}

    def pack(values, bits):
        word = 0
        for j, value in enumerate(values):
            word |= (int(value) & ((1 << bits) - 1)) << (bits * j)
        return word

    for tap in range(27):
        c, dy, dx = tap // 9, tap // 3 % 3, tap % 3
        image[tap] = pack(w1[:, c, dy, dx], 8)
    for tap in range(72):
        c, dy, dx = tap // 9, tap // 3 % 3, tap % 3
        for bank in range(2):
            image[bank * 256 + 32 + tap] = pack(w2[8 * bank:8 * bank + 8, c, dy, dx], 8)
    for i in range(16):
        image[112 + i] = pack(w3[:, i], 8)
    for h in range(2):
        image[128 + h] = pack(bias1[4 * h:4 * h + 4], 16)
        image[132 + h] = pack(bias3[4 * h:4 * h + 4], 16)
        for bank in range(2):
            image[bank * 256 + 130 + h] = pack(bias2[8 * bank + 4 * h:8 * bank + 4 * h + 4], 16)
    return image


def conv3x3(x, weights, bias):
    channels, height, width = x.shape
    padded = np.zeros((channels, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = x
    total = np.broadcast_to(bias[:, None, None], (weights.shape[0], height, width)).copy()
    for dy in range(3):
        for dx in range(3):
            window = padded[:, dy:dy + height, dx:dx + width]
            total += np.einsum("oc,chw->ohw", weights[:, :, dy, dx], window)
    return total


def activate(total, shift):
    return np.minimum(np.maximum(total, 0) >> shift, 255)


def max_pool(feature):
    channels, height, width = feature.shape
    return feature.reshape(channels, height // 2, 2, width // 2, 2).max(axis=(2, 4))


def split_shift(value):
    return value & 0x1F, (value >> 8) & 0x1F, (value >> 16) & 0x1F


def classify(crop, image, shift):
    """Return the eight scores of a 3x32x32 crop."""
    w1, w2, w3, bias1, bias2, bias3 = decode_weights(image)
    shift1, shift2, shift3 = split_shift(shift)

    # Layer 1: 3 to 8 channels, pooled to 16x16
    p1 = max_pool(activate(conv3x3(crop.astype(np.int64), w1, bias1), shift1))

    # Layer 2: 8 to 16 channels, pooled to 8x8, then the global average
    p2 = max_pool(activate(conv3x3(p1, w2, bias2), shift2))
    g = p2.sum(axis=(1, 2)) >> 6

    # Layer 3: fully connected to eight scores
    total = bias3 + w3 @ g
    return [int(v) for v in np.clip(total >> shift3, -32768, 32767)]


def classify_slow(crop, image, shift):
    """Loop form of classify, used to cross-check the vector form."""
    w1, w2, w3, bias1, bias2, bias3 = decode_weights(image)
    shift1, shift2, shift3 = split_shift(shift)

    def layer(x, weights, bias, outputs, inputs, size, shift_value):
        result = [[[0] * size for _ in range(size)] for _ in range(outputs)]
        for o in range(outputs):
            for r in range(size):
                for k in range(size):
                    acc = int(bias[o])
                    for c in range(inputs):
                        for dy in range(3):
                            for dx in range(3):
                                row, col = r + dy - 1, k + dx - 1
                                if 0 <= row < size and 0 <= col < size:
                                    acc += int(weights[o, c, dy, dx]) * int(x[c][row][col])
                    result[o][r][k] = min(max(acc, 0) >> shift_value, 255)
        pooled = [[[max(result[o][2 * r][2 * k], result[o][2 * r][2 * k + 1],
                        result[o][2 * r + 1][2 * k], result[o][2 * r + 1][2 * k + 1])
                    for k in range(size // 2)] for r in range(size // 2)] for o in range(outputs)]
        return pooled

    p1 = layer(crop.tolist(), w1, bias1, 8, 3, 32, shift1)
    p2 = layer(p1, w2, bias2, 16, 8, 16, shift2)
    g = [sum(sum(row) for row in p2[o]) >> 6 for o in range(16)]
    scores = []
    for o in range(8):
        acc = int(bias3[o]) + sum(int(w3[o, i]) * g[i] for i in range(16))
        scores.append(min(max(acc >> shift3, -32768), 32767))
    return scores


def line_pixels(beats):
    """Pixels of one 12-beat line as a (3, 64) array; missing beats read 0."""
    pixels = np.zeros((3, 64), dtype=np.uint8)
    for beat, word in enumerate(beats[:LINE_BEATS]):
        channel, quarter = beat // 4, beat % 4
        for p in range(16):
            pixels[channel, 16 * quarter + p] = (word >> (8 * p)) & 0xFF
    return pixels


def decide(scores, thresholds, enables, malformed, coincident):
    best = max(range(8), key=lambda o: (scores[o], -o))
    if malformed:
        reason = 3
    elif coincident:
        reason = 2
    elif scores[best] < signed(thresholds[best], 16) or not enables >> best & 1:
        reason = 1
    else:
        reason = 0
    return best, reason


# Register map

CTRL, STATUS, CROP_SEL, COINC_WINDOW, TRANSIT_DELAY, SHIFT = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
CLASS_ENABLE = 0x018
THRESH = 0x020
DROP_COUNT, FRAME_COUNT, STREAM_COUNT, CELL_COUNT = 0x040, 0x044, 0x048, 0x04C
WEIGHT_ADDR, WEIGHT_LO, WEIGHT_HI = 0x100, 0x104, 0x108

FIELD_MASK = {
    CTRL: 0x1, CROP_SEL: 0x3, COINC_WINDOW: 0x3FFF, TRANSIT_DELAY: MASK32,
    SHIFT: 0x1F1F1F, CLASS_ENABLE: 0xFF, WEIGHT_ADDR: 0x1FF, WEIGHT_LO: MASK32,
}
for _c in range(8):
    FIELD_MASK[THRESH + 4 * _c] = 0xFFFF
READ_ONLY = (STATUS, DROP_COUNT, FRAME_COUNT, STREAM_COUNT, CELL_COUNT)
COUNTERS = (DROP_COUNT, FRAME_COUNT, STREAM_COUNT, CELL_COUNT)
MAPPED = set(FIELD_MASK) | set(READ_ONLY) | {WEIGHT_HI}
CORE_REGISTERS = [CTRL, CROP_SEL, COINC_WINDOW, TRANSIT_DELAY, SHIFT, CLASS_ENABLE, WEIGHT_ADDR] + \
    [THRESH + 4 * c for c in range(8)] + list(COUNTERS)

# Every register resets to 0 but the class mask, so that every class sorts after a core reset
RESET_VALUE = {address: 0 for address in FIELD_MASK}
RESET_VALUE[CLASS_ENABLE] = 0xFF

OKAY, SLVERR, DECERR = 0, 2, 3

REGISTER_NAMES = {
    CTRL: "CTRL", STATUS: "STATUS", CROP_SEL: "CROP_SEL", COINC_WINDOW: "COINC_WINDOW",
    TRANSIT_DELAY: "TRANSIT_DELAY", SHIFT: "SHIFT", CLASS_ENABLE: "CLASS_ENABLE", DROP_COUNT: "DROP_COUNT",
    FRAME_COUNT: "FRAME_COUNT", STREAM_COUNT: "STREAM_COUNT", CELL_COUNT: "CELL_COUNT",
    WEIGHT_ADDR: "WEIGHT_ADDR", WEIGHT_LO: "WEIGHT_LO", WEIGHT_HI: "WEIGHT_HI",
}
for _c in range(8):
    REGISTER_NAMES[THRESH + 4 * _c] = f"THRESH[{_c}]"


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# Stimulus description


@dataclass
class Line:
    offer: int
    time: int
    event: int = 0
    sof: bool = False
    last: bool = False
    beats: list = field(default_factory=list)
    reset_beat: int = -1
    reset_length: int = 16
    pause: int = 0
    # filled by the model
    beat_lo: list = field(default_factory=list)
    beat_hi: list = field(default_factory=list)
    discarded: bool = False
    reset_lo: int = 0
    reset_hi: int = 0


@dataclass
class Action:
    kind: str
    lo: int
    hi: int
    addr: int = 0
    data: int = 0
    strb: int = 0xF
    length: int = 0
    level: int = 1
    access: str = "write"
    # filled by the model
    resp: int = 0
    rdata: int = 0
    note: str = ""


@dataclass
class Decision:
    event: int
    time: int
    bin: int
    sort: int
    reason: int
    lane: int
    start_line: int
    last_line: int
    scores: list
    select_lo: int = 0
    select_hi: int = 0
    take_lo: int = 0
    take_hi: int = 0
    checked_latency: bool = True
    lost: bool = False
    either: bool = False
    old_scores: list = None
    old_bin: int = None


class Ambiguous(Exception):
    pass


@dataclass
class Cell:
    start_line: int
    kind: str
    lane: int
    crop_x: int
    event: int
    fire_time: int
    start_lo: int
    start_hi: int
    lines: list = field(default_factory=list)
    coincident: bool = False
    malformed: bool = False
    closed: bool = False
    decision: Decision = None
    last_lo: int = 0
    last_hi: int = 0


class History:
    """Value changes of one quantity, each placed in a window of cycles.

    A change made by the sequencer itself is ordered: every later access of the
    sequencer sees it, whatever its window.
    """

    def __init__(self, value=0):
        self.changes = [(-10**12, -10**12, value, True)]

    def set(self, lo, hi, value, ordered=False):
        self.changes.append((lo, hi, value, ordered))

    def cancel_after(self, time):
        self.changes = [c for c in self.changes if c[3] or c[0] <= time]

    def at(self, lo, hi, margin=8, ordered_read=False):
        value = None
        for change_lo, change_hi, change_value, ordered in self.changes:
            if ordered and ordered_read:
                value = change_value
            elif change_hi < lo - margin:
                value = change_value
            elif change_lo > hi + margin:
                continue
            else:
                raise Ambiguous(f"value changes within [{change_lo}, {change_hi}], used in [{lo}, {hi}]")
        return value

    def candidates(self, lo, hi, margin=8):
        """The value settled before [lo, hi], then the value of every change near it."""
        values = [None]
        for change_lo, change_hi, change_value, ordered in self.changes:
            if change_hi < lo - margin:
                values[0] = change_value
            elif change_lo <= hi + margin:
                values.append(change_value)
        return values


class TopModel:
    """Behaviour of isc_top for one bench run."""

    def __init__(self, width=8):
        self.width = width
        self.lane_time = lane_cycles(width)
        self.image = {}
        self.old_words = {}
        self.lane_shift = 0
        self.regs = dict(RESET_VALUE)
        self.unknown = set()
        self.counters = {address: 0 for address in COUNTERS}
        self.history = {address: History(RESET_VALUE.get(address, 0)) for address in list(FIELD_MASK) + list(COUNTERS)}
        self.idle_history = [History(1) for _ in range(LANES)]
        self.table_history = [History(0) for _ in range(LANES)]
        self.decisions = []
        self.cells = []
        self.gate_changes = [(-10**12, 1)]
        self.reset_core_state(-10**9, -10**9)

    # State cleared by a core reset

    def reset_core_state(self, lo, hi):
        self.lane_free = [(lo, hi)] * LANES
        self.pointer = 0
        self.last_start_time = None
        self.open_cells = []
        self.pending = []
        self.discard_next = True
        self.previous_short = None
        self.discarding_line = None
        self.lane_shift = 0
        self.last_start_cell = None

    # Register access

    def drained(self, lo, hi):
        for lane in range(LANES):
            idle = self.idle_history[lane].at(lo, hi, 2, True)
            if idle != 1 or self.table_history[lane].at(lo, hi, 2, True) != 0:
                return False
        return True

    def status(self, lo, hi):
        value = 0
        for lane in range(LANES):
            value |= self.idle_history[lane].at(lo, hi, 8, True) << lane
        if self.drained(lo, hi):
            value |= 1 << 8
        return value

    def read_value(self, address, lo, hi):
        if address in self.unknown:
            raise Ambiguous(f"read of {REGISTER_NAMES[address]} while its value is unknown")
        if address == STATUS:
            return self.status(lo, hi)
        if address == WEIGHT_HI:
            return 0
        if address in COUNTERS:
            return self.history[address].at(lo, hi, 8, True)
        return self.regs[address]

    def set_register(self, address, value, lo, hi):
        self.regs[address] = value
        self.unknown.discard(address)
        self.history[address].set(lo, hi, value)

    def access(self, action):
        address = action.addr & 0xFFFC
        lo, hi = action.lo, action.hi
        if action.kind == "read":
            if address not in MAPPED:
                action.resp, action.rdata = DECERR, 0
            else:
                action.resp, action.rdata = OKAY, self.read_value(address, lo, hi)
            return
        if address not in MAPPED:
            action.resp = DECERR
            return
        if address in READ_ONLY:
            action.resp = SLVERR
            return
        enable = self.regs[CTRL] & 1
        if address == WEIGHT_HI:
            if action.strb != 0xF or enable or not self.drained(lo, hi):
                action.resp = SLVERR
                return
            target = self.regs[WEIGHT_ADDR]
            self.image[target] = (action.data << 32) | self.regs[WEIGHT_LO]
            self.old_words.pop(target, None)
            self.set_register(WEIGHT_ADDR, (target + 1) % 512, lo, hi)
            action.resp = OKAY
            return
        if address == SHIFT and (enable or not self.drained(lo, hi)):
            action.resp = SLVERR
            return
        if address == CROP_SEL and action.strb & 1 and action.data & 3 == 3:
            action.resp = SLVERR
            return
        mask = strobe_mask(action.strb) & FIELD_MASK[address]
        value = (self.regs[address] & ~mask) | (action.data & mask)
        self.set_register(address, value, lo, hi)
        if address == SHIFT:
            self.lane_shift = value
        action.resp = OKAY

    # Core and AXI resets

    def core_reset(self, lo, hi, length, ordered):
        for decision in self.decisions:
            if decision.lost:
                continue
            if decision.take_hi <= lo + 1:
                continue
            if decision.take_lo >= hi + 4:
                decision.lost = True
                continue
            raise Ambiguous(f"decision for event {decision.event:#x} is taken near the core reset at {lo}")
        for cell in self.cells:
            if cell.kind == "dispatched" and not cell.closed:
                cell.kind = "lost"
        end_lo, end_hi = lo + length + 2, hi + length + 8
        for address in FIELD_MASK:
            if address != WEIGHT_LO:
                self.set_register(address, RESET_VALUE[address], lo, end_hi)
        for address in COUNTERS:
            self.counters[address] = 0
            self.history[address].set(lo, end_hi, 0, ordered)
        for lane in range(LANES):
            self.idle_history[lane].cancel_after(lo)
            self.table_history[lane].cancel_after(lo)
            self.idle_history[lane].set(lo, end_hi, 1, ordered)
            self.table_history[lane].set(lo, end_hi, 0, ordered)
        self.reset_core_state(end_lo, end_hi)

    def axi_reset(self, lo, hi):
        self.set_register(WEIGHT_LO, 0, lo, hi + 8)

    # Gate schedule

    def gate_high_from(self, time):
        """Earliest cycle at or after time in which gate_ready is 1."""
        level = 1
        changes = sorted(self.gate_changes)
        for index, (when, value) in enumerate(changes):
            if when <= time:
                level = value
        if level:
            return time
        for when, value in changes:
            if when > time and value:
                return when
        return 10**12

    # Line stream

    def time_beats(self, lines, resets):
        """Place every accepted beat in a window of cycles."""
        previous_lo = previous_hi = -10**9
        short_missing = 0
        driver_resets = []
        for index, line in enumerate(lines):
            line.beat_lo, line.beat_hi = [], []
            count = len(line.beats)
            for beat in range(count + 1):
                if beat == line.reset_beat:
                    if beat == 0:
                        ready_lo = max(line.offer, previous_lo + 1)
                        ready_hi = max(line.offer, previous_hi + 1)
                    else:
                        ready_lo, ready_hi = previous_lo + 1, previous_hi + 1
                    line.reset_lo, line.reset_hi = ready_lo, ready_hi
                    driver_resets.append((ready_lo, ready_hi, line.reset_length, index, beat))
                    previous_lo = ready_lo + line.reset_length - 2
                    previous_hi = ready_hi + line.reset_length + 6
                if beat == count:
                    break
                if beat == 0:
                    lo = max(line.offer, previous_lo + 2)
                    hi = max(line.offer, previous_hi + 2)
                    if short_missing:
                        hi += 4 * short_missing + 8
                elif beat == 1 and line.pause:
                    lo, hi = previous_lo + max(2, line.pause + 1), previous_hi + line.pause + 2
                else:
                    lo, hi = previous_lo + 2, previous_hi + 2
                for reset_lo, reset_hi, length in resets:
                    if hi <= reset_lo + 2 or lo >= reset_hi + length + 8:
                        continue
                    if lo >= reset_hi + 4:
                        lo = max(lo, reset_lo + length + 1)
                        hi = max(hi, reset_hi + length + 8)
                        continue
                    raise Ambiguous(f"line {index} beat {beat} is offered as the core reset at "
                                    f"{reset_lo} starts")
                line.beat_lo.append(lo)
                line.beat_hi.append(hi)
                previous_lo, previous_hi = lo, hi
            short_missing = max(0, LINE_BEATS - count)
        return driver_resets

    def run(self, lines, actions):
        """Process the whole run; fills the actions' responses and the decisions."""
        sequencer_resets = [(a.lo, a.hi, a.length) for a in actions
                            if a.kind in ("core_reset", "both_reset", "weight_trial")]
        driver_resets = self.time_beats(lines, sequencer_resets)
        self.gate_changes += [(a.lo, a.level) for a in actions if a.kind == "gate"]

        # Build the time line of line starts, line ends, actions and resets
        events = []
        for index, line in enumerate(lines):
            events.append((line.beat_lo[0], 1, index, "start"))
            events.append((line.beat_lo[-1], 2, index, "end"))
        for order, action in enumerate(actions):
            events.append((action.lo, 0, order, "action"))
        for lo, hi, length, index, beat in driver_resets:
            events.append((lo, 0, index, "driver_reset"))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        self.lines = lines
        reset_lines = {index: (lo, hi, length, beat) for lo, hi, length, index, beat in driver_resets}
        skip_end = set()
        for when, _, index, kind in events:
            self.retire(when)
            if kind == "action":
                action = actions[index]
                self.do_action(action, lines, skip_end)
            elif kind == "driver_reset":
                lo, hi, length, beat = reset_lines[index]
                self.core_reset(lo, hi, length, False)
                if beat < len(lines[index].beats):
                    skip_end.add(index)
                    self.discard_next = False
                    self.discarding_line = index
                else:
                    self.discard_next = True
            elif kind == "start":
                self.line_start(index)
            elif kind == "end":
                if index in skip_end:
                    continue
                self.line_end(index)
        self.retire(10**12)
        return [d for d in self.decisions if not d.lost]

    def do_action(self, action, lines, skip_end):
        if action.kind in ("write", "read"):
            self.access(action)
        elif action.kind == "trial":
            self.trial(action)
        elif action.kind == "weight_trial":
            self.weight_trial(action)
            self.discard_next = True
        elif action.kind in ("core_reset", "both_reset"):
            self.core_reset(action.lo, action.hi, action.length, True)
            self.discard_next = True

            # Lose the rest of a line whose beats straddle the reset
            for index, line in enumerate(lines):
                if line.beat_hi[0] <= action.lo + 2 and line.beat_lo[-1] >= action.hi + 4:
                    skip_end.add(index)
                    self.discard_next = False
                    self.discarding_line = index
            if action.kind == "both_reset":
                self.axi_reset(action.lo, action.hi)
        elif action.kind == "axi_reset":
            self.axi_reset(action.lo, action.hi)
        elif action.kind != "gate":
            raise ValueError(action.kind)

    def trial(self, action):
        """Reset in the middle of an access; the bench judges the access itself."""
        reset = action.note
        target = action.addr
        if reset in ("core", "both"):
            self.core_reset(action.lo, action.hi, action.length, True)
        if reset in ("axi", "both"):
            self.axi_reset(action.lo, action.hi)
        if action.access == "write":
            if reset == "core" or (reset == "axi" and target != WEIGHT_LO):
                self.unknown.add(target)

    def weight_trial(self, action):
        """WEIGHT_HI write with a core reset close behind it.

        The bench judges the response. A lane may keep the old word only when the write is
        answered SLVERR, so the old word is kept beside the new one until the address is written
        again.
        """
        lo, hi = action.lo, action.hi
        if self.regs[CTRL] & 1 or not self.drained(lo, hi):
            raise ValueError("a weight write with a reset needs ENABLE at 0 and every lane idle")
        target = self.regs[WEIGHT_ADDR]
        if target not in self.image:
            raise ValueError(f"weight word {target} has no old value to keep")
        self.old_words[target] = self.image[target]
        self.image[target] = (action.data << 32) | self.regs[WEIGHT_LO]
        action.resp = OKAY
        self.core_reset(lo, hi, action.length, True)

    def line_start(self, index):
        line = self.lines[index]
        lo, hi = line.beat_lo[0], line.beat_hi[0]
        if self.discard_next:
            line.discarded = True
            self.discard_next = False
            self.previous_short = None
            return
        if self.discarding_line == index:
            line.discarded = True
            self.discarding_line = None
            return

        # Pad the previous line if it was short
        if self.previous_short is not None:
            self.count(FRAME_COUNT, lo, hi)
            for cell in self.previous_short:
                cell.malformed = True
            self.previous_short = None

        # Every open cell takes this line
        for cell in self.open_cells:
            cell.lines.append(index)

        if not line.sof:
            return
        enable = self.history[CTRL].at(lo, hi) & 1
        crop_x = 16 * self.history[CROP_SEL].at(lo, hi)
        if not enable:
            cell = Cell(index, "ignored", -1, crop_x, line.event, 0, lo, hi, [index])
            self.open_cells.append(cell)
            self.cells.append(cell)
            return
        window = self.history[COINC_WINDOW].at(lo, hi)
        transit = self.history[TRANSIT_DELAY].at(lo, hi)
        cell = Cell(index, "dropped", -1, crop_x, line.event, (line.time + transit) & MASK32, lo, hi, [index])

        # Give the cell to the first free lane at or after the pointer
        for step in range(LANES):
            lane = (self.pointer + step) % LANES
            free_lo, free_hi = self.lane_free[lane]
            if free_hi <= lo:
                cell.kind, cell.lane = "dispatched", lane
                self.pointer = (lane + 1) % LANES
                break
            if free_lo <= hi:
                raise Ambiguous(f"line {index}: lane {lane} frees in [{free_lo}, {free_hi}], "
                                f"start line taken in [{lo}, {hi}]")
        if cell.kind == "dispatched":
            self.lane_free[cell.lane] = (10**12, 10**12)
            self.count(CELL_COUNT, lo, hi)
            self.table_history[cell.lane].set(lo, hi + 4, 1)
            self.idle_history[cell.lane].set(lo, hi + 40, 0)
        else:
            self.count(DROP_COUNT, lo, hi)

        # Coincidence with the previous start
        if self.last_start_time is not None and window and \
                (line.time - self.last_start_time) & MASK32 < window:
            cell.coincident = True
            previous = self.last_start_cell
            if previous is not None and previous.kind == "dispatched":
                if previous.decision is None or previous.decision.select_lo > hi:
                    previous.coincident = True
                elif previous.decision.select_hi >= lo:
                    raise Ambiguous(f"line {index}: previous cell's entry empties near this start")
        self.last_start_time = line.time
        self.last_start_cell = cell
        self.open_cells.append(cell)
        self.cells.append(cell)

    def line_end(self, index):
        line = self.lines[index]
        if line.discarded:
            return
        lo, hi = line.beat_lo[0], line.beat_hi[-1]
        count = len(line.beats)
        if count > LINE_BEATS:
            self.count(FRAME_COUNT, lo, hi)
            for cell in self.open_cells:
                cell.malformed = True
        if count < LINE_BEATS:
            self.previous_short = list(self.open_cells)

        # Judge row_last against the cell that closes here
        closing = [cell for cell in self.open_cells if len(cell.lines) == CROP_LINES]
        assert len(closing) <= 1
        if closing:
            cell = closing[0]
            if not line.last and cell.kind == "dispatched":
                cell.malformed = True
            self.open_cells.remove(cell)
            cell.closed = True
            last = min(count, LINE_BEATS) - 1
            cell.last_lo, cell.last_hi = line.beat_lo[last], line.beat_hi[last]
            if count < LINE_BEATS:
                cell.last_hi += 4 * (LINE_BEATS - count) + 8
            if cell.kind == "dispatched":
                self.finish(cell)
        elif line.last:
            self.count(STREAM_COUNT, lo, hi)

    def count(self, address, lo, hi):
        self.counters[address] = (self.counters[address] + 1) & MASK32
        self.history[address].set(lo, hi + 16, self.counters[address])

    def crop(self, cell):
        crop = np.zeros((3, CROP_LINES, 32), dtype=np.uint8)
        for row, index in enumerate(cell.lines):
            pixels = line_pixels(self.lines[index].beats)
            crop[:, row, :] = pixels[:, cell.crop_x:cell.crop_x + 32]
        return crop

    def finish(self, cell):
        """Score a closed cell and place its result in the result path."""
        crop = self.crop(cell)
        scores = classify(crop, self.image, self.lane_shift)
        n = self.lane_time
        select_lo, select_hi = cell.last_lo + n - 2, cell.last_hi + n + 20
        decision = Decision(cell.event, cell.fire_time, 0, 0, 0, cell.lane, cell.start_line,
                            cell.lines[-1], scores)
        if self.old_words:
            decision.old_scores = classify(crop, {**self.image, **self.old_words}, self.lane_shift)
        cell.decision = decision
        self.idle_history[cell.lane].set(cell.last_lo + n - 6, cell.last_hi + n + 20, 1)

        # Hold the select while eight decisions wait beyond it
        outstanding = [d for d in self.decisions if not d.lost]
        if len(outstanding) >= QUEUE_DEPTH:
            blocker = outstanding[-QUEUE_DEPTH]
            if blocker.take_lo >= select_lo - 2:
                decision.checked_latency = False
            select_lo = max(select_lo, blocker.take_lo + 1)
            select_hi = max(select_hi, blocker.take_hi + 4)
        decision.select_lo, decision.select_hi = select_lo, select_hi

        # Gate transfer
        previous = outstanding[-1] if outstanding else None
        take_lo = self.gate_high_from(max(select_lo + 2, previous.take_lo + 1 if previous else 0))
        take_hi = self.gate_high_from(max(select_hi + 5, previous.take_hi + 1 if previous else 0))
        if take_lo > select_lo + 2 or take_hi > select_hi + 5:
            decision.checked_latency = False
        decision.take_lo, decision.take_hi = take_lo, take_hi
        self.decisions.append(decision)
        self.pending.append(cell)
        self.lane_free[cell.lane] = (select_lo + 4, select_hi + 4)
        self.table_history[cell.lane].set(select_lo, select_hi + 2, 0)

    def retire(self, when):
        """Read the flags, thresholds and class mask of every result that has passed the compare stage.

        The compare stage reads in [select_lo, select_hi + 2]. A threshold or mask write near it
        may be seen or not, so the decision then accepts the reason of each value that it can read.
        """
        keep = []
        for cell in self.pending:
            decision = cell.decision
            window = (decision.select_lo, decision.select_hi + 2)
            if window[1] + 8 < when:
                choices = [self.history[THRESH + 4 * c].candidates(*window) for c in range(8)]
                choices.append(self.history[CLASS_ENABLE].candidates(*window))
                reasons = set()
                for values in itertools.product(*choices):
                    reasons.add(decide(decision.scores, values[:8], values[8], cell.malformed,
                                       cell.coincident)[1])
                settled = [values[0] for values in choices]
                decision.bin, decision.reason = decide(decision.scores, settled[:8], settled[8],
                                                       cell.malformed, cell.coincident)
                decision.sort = int(decision.reason == 0)
                if decision.old_scores is not None:
                    decision.old_bin, old_reason = decide(decision.old_scores, settled[:8], settled[8],
                                                          cell.malformed, cell.coincident)
                    if old_reason != decision.reason:
                        raise Ambiguous(f"decision for event {decision.event:#x} has another reason with the old "
                                        f"weight word")
                if len(reasons) > 1:
                    if reasons != {0, 1}:
                        raise Ambiguous(f"decision for event {decision.event:#x} may give reasons {sorted(reasons)}")
                    decision.either = True
            else:
                keep.append(cell)
        self.pending = keep


def self_check():
    """Cross-check the vector network against the loop form, and the weight layout."""
    rng = np.random.default_rng(1)
    for trial in range(4):
        w1 = rng.integers(-128, 128, size=(8, 3, 3, 3))
        w2 = rng.integers(-128, 128, size=(16, 8, 3, 3))
        w3 = rng.integers(-128, 128, size=(8, 16))
        biases = [rng.integers(-32768, 32768, size=n) for n in (8, 16, 8)]
        image = encode_weights(w1, w2, w3, *biases)
        if encode_weights(*decode_weights(image)) != image:
            print(f"trial {trial}: weight image does not round-trip")
            return 1
        crop = rng.integers(0, 256, size=(3, 32, 32)).astype(np.uint8)
        shift = int(rng.integers(0, 12)) | int(rng.integers(0, 12)) << 8 | int(rng.integers(0, 12)) << 16
        fast, slow = classify(crop, image, shift), classify_slow(crop, image, shift)
        print(f"trial {trial}: shift {shift:06x}, scores {fast}")
        if fast != slow:
            print(f"trial {trial}: loop form gives {slow}")
            return 1
    print("network and weight image agree")
    return 0


def main(argv):
    if len(argv) > 1 and argv[1] == "cycles":
        print_cycle_table()
        return 0
    if len(argv) > 1 and argv[1] == "check":
        return self_check()
    print("usage: isc_model.py cycles | check")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
