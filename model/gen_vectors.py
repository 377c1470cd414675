#!/usr/bin/env python3
# Withernsea-ISC bench vectors

import argparse
import contextlib
import copy
import itertools
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import isc_model as m  # noqa: E402

FAST_LINE = 32
STEP_BUDGET = 32
CONFIGURE_STEPS = 13
PRE_EPOCH_STEP = 1000
FINAL_TIME = 10**10
WORKLOAD_CELLS = 16

OPCODES = {
    "WRITE": 1, "READ": 2, "WRRD": 3, "AT": 4, "BY": 5, "EPOCH": 6, "GATE": 7,
    "WAIT_DEC": 8, "WAIT_RESET": 10, "IDLE": 11, "CRESET": 12,
    "ARESET": 13, "BRESET": 14, "TRIAL": 15, "MARK": 16, "END": 17, "WRWR": 18,
    "WEIGHT_TRIAL": 19,
}
RESET_KINDS = {"core": 1, "axi": 2, "both": 3}
GATE_RANDOM = 2
INFO_MAGIC = 0x15C0


# Camera scene


class Scene:
    """Noise with a bright, partly textured body in every cell's crop."""

    def __init__(self, seed):
        self.seed = seed
        self.bodies = []

    def add_body(self, rng, line, column):
        self.bodies.append((line + rng.uniform(6, 26), column + rng.uniform(6, 26), rng.uniform(3, 10),
                            rng.integers(20, 230, size=3), int(rng.integers(0, 2))))

    def pixels(self, line):
        rng = np.random.default_rng([self.seed, line])
        pixels = rng.integers(0, 40, size=(3, 64)).astype(float)
        texture = rng.integers(0, 60, size=(3, 64))
        columns = np.arange(64)
        for centre_line, centre_column, radius, amplitude, textured in self.bodies:
            if abs(line - centre_line) > 3 * radius:
                continue
            shape = np.exp(-((line - centre_line) ** 2 + (columns - centre_column) ** 2) / (2 * radius ** 2))
            pixels += amplitude[:, None] * shape[None, :]
            if textured:
                pixels += texture * shape[None, :]
        return np.clip(pixels, 0, 255).astype(np.uint8)

    def beats(self, line):
        pixels = self.pixels(line)
        words = []
        for beat in range(m.LINE_BEATS):
            channel, quarter = beat // 4, beat % 4
            word = 0
            for p in range(16):
                word |= int(pixels[channel, 16 * quarter + p]) << (8 * p)
            words.append(word)
        return words


def sample_crops(rng, count):
    """Crops cut from a stream of overlapping cells, like the ones the runs send."""
    scene = Scene(int(rng.integers(1 << 30)))
    starts = []
    line = 0
    for k in range(count):
        column = 16 * int(rng.integers(0, 3))
        scene.add_body(rng, line, column)
        starts.append((line, column))
        line += int(rng.integers(1, 4))
    return [np.stack([scene.pixels(start + row)[:, column:column + 32] for row in range(32)], axis=1)
            for start, column in starts]


# Network


class Network:
    """Random weights, with the output biases centred so that every class can win."""

    def __init__(self, seed):
        rng = np.random.default_rng([seed, 1])
        w1 = rng.integers(-24, 25, size=(8, 3, 3, 3))
        w2 = rng.integers(-12, 13, size=(16, 8, 3, 3))
        w3 = rng.integers(-64, 65, size=(8, 16))
        bias1 = rng.integers(-3000, 1000, size=8)
        bias2 = rng.integers(-3000, 1000, size=16)
        shift1, shift2, shift3 = int(rng.integers(5, 7)), int(rng.integers(6, 8)), int(rng.integers(2, 5))
        crops = sample_crops(np.random.default_rng([seed, 2]), 48)

        # Centre the layer 3 sums
        image = m.encode_weights(w1, w2, w3, bias1, bias2, np.zeros(8, dtype=np.int64))
        sums = np.array([m.classify(crop, image, shift1 | shift2 << 8) for crop in crops])
        bias3 = np.clip(-sums.mean(axis=0).astype(np.int64) + rng.integers(-200, 201, size=8), -32768, 32767)
        self.image = m.encode_weights(w1, w2, w3, bias1, bias2, bias3)
        self.shift = shift1 | shift2 << 8 | shift3 << 16

        # Put each threshold at the median winning score of its class
        scores = np.array([m.classify(crop, self.image, self.shift) for crop in crops])
        winners = scores.argmax(axis=1)
        self.thresholds = []
        for c in range(8):
            won = scores[winners == c, c]
            level = int(np.median(won)) if len(won) else int(np.median(scores[:, c]))
            self.thresholds.append(level & 0xFFFF)


def averages(crop, w1, w2, bias1, bias2, shift1, shift2):
    """Global averages of layer 2 for one crop."""
    p1 = m.max_pool(m.activate(m.conv3x3(crop.astype(np.int64), w1, bias1), shift1))
    p2 = m.max_pool(m.activate(m.conv3x3(p1, w2, bias2), shift2))
    return p2.sum(axis=(1, 2)) >> 6


def calibrate(sums):
    """Bias each channel to its median sum, and shift so that the top of the range just fits 8 bits."""
    stack = np.stack(sums)
    values = stack.transpose(1, 0, 2, 3).reshape(stack.shape[1], -1)
    bias = np.clip(-np.percentile(values, 50, axis=1).astype(np.int64), -32768, 32767)
    top = np.percentile(values + bias[:, None], 99.5)
    return bias, max(0, math.ceil(math.log2(max(top, 1) / 255)))


class SteepNetwork:
    """Positive layer 3 weights and no layer 3 shift, so that a change of any average moves every score.

    Every class has the same weights in its own order, so a brighter crop raises all scores alike.
    """

    def __init__(self, seed):
        crops = sample_crops(np.random.default_rng([seed, 2]), 32)
        zero8, zero16 = np.zeros(8, dtype=np.int64), np.zeros(16, dtype=np.int64)
        for attempt in range(16):
            rng = np.random.default_rng([seed, 4, attempt])
            w1 = rng.integers(-24, 25, size=(8, 3, 3, 3))
            w2 = rng.integers(-12, 13, size=(16, 8, 3, 3))

            # Set biases and shifts from the sample crops, layer by layer
            sums1 = [m.conv3x3(crop.astype(np.int64), w1, zero8) for crop in crops]
            bias1, shift1 = calibrate(sums1)
            pooled1 = [m.max_pool(m.activate(total + bias1[:, None, None], shift1)) for total in sums1]
            bias2, shift2 = calibrate([m.conv3x3(p1, w2, zero16) for p1 in pooled1])

            # Keep a draw in which every average varies from crop to crop
            found = np.array([averages(crop, w1, w2, bias1, bias2, shift1, shift2) for crop in crops])
            if found.std(axis=0).min() >= 3 and found.max() < 255:
                break
        else:
            raise RuntimeError("thresholds: no network with live averages")
        self.layers = (w1, w2, bias1, bias2, shift1, shift2)
        self.w3 = np.array([rng.permutation(np.tile(np.arange(1, 9), 2)) for o in range(8)])
        self.shift = shift1 | shift2 << 8
        self.thresholds = [0x7FFF] * 8
        self.balance(crops)

    def balance(self, crops):
        """Set the output biases so that the classes win about equally often on these crops."""
        sums = np.array([averages(crop, *self.layers) for crop in crops]) @ self.w3.T
        bias3 = -sums.mean(axis=0).astype(np.int64)
        for step in range(4000):
            wins = np.bincount((sums + bias3).argmax(axis=1), minlength=8)
            if wins.min() >= len(crops) // 10:
                break
            bias3 += np.where(wins < len(crops) / 8, 1, 0) - np.where(wins > len(crops) / 8, 1, 0)
        self.bias3 = np.clip(bias3, -32768, 32767)
        self.image = self.encode(self.w3, self.bias3)
        return wins

    def encode(self, w3, bias3):
        w1, w2, bias1, bias2 = self.layers[:4]
        return m.encode_weights(w1, w2, w3, bias1, bias2, bias3)

    def saturating(self, kind):
        """Layer 3 words that pin classes at the 16-bit limits: all but class 7 at the bottom
        ("negative"), class 0 at the bottom and the rest at the top ("positive"), or every class
        at the bottom ("floor")."""
        w3, bias3 = self.w3.copy(), self.bias3.copy()
        low = {"negative": range(7), "positive": range(1), "floor": range(8)}[kind]
        high = range(1, 8) if kind == "positive" else range(0)
        for o in low:
            w3[o], bias3[o] = -64, -32768
        for o in high:
            w3[o], bias3[o] = 64, 32767
        image = self.encode(w3, bias3)
        return [(address, image[address]) for address in list(range(112, 128)) + [132, 133]]

    def peak(self, top):
        """Layer 3 words that pin class top at 32767 and every other class at -32768."""
        w3, bias3 = self.w3.copy(), self.bias3.copy()
        for o in range(8):
            if o == top:
                w3[o], bias3[o] = 64, 32767
            else:
                w3[o], bias3[o] = -64, -32768
        image = self.encode(w3, bias3)
        return [(address, image[address]) for address in list(range(112, 128)) + [132, 133]]

    def layer3(self):
        return [(address, self.image[address]) for address in list(range(112, 128)) + [132, 133]]


# One bench run


class Run:
    """Stimulus of one bench run: the line stream and the sequencer's script.

    Before the epoch the script runs untimed. After it every register access sits
    in a timed group (AT, accesses, BY), and the model places its effect anywhere
    in that window.
    """

    def __init__(self, name, width, seed):
        self.name = name
        self.width = width
        self.lane_time = m.lane_cycles(width)
        self.rng = np.random.default_rng([seed, 3])
        self.scene = Scene(seed)
        self.network = Network(seed)
        self.lines = []
        self.steps = []
        self.actions = []
        self.started = False
        self.window = None
        self.pre_time = -10**8
        self.cursor = 0
        self.line_period = FAST_LINE
        self.time_base = int(self.rng.integers(1 << 32))
        self.event = int(self.rng.integers(1 << 16))
        self.crop_sel = 0
        self.open_starts = []
        self.discard_next = True
        self.driver_resets = 0
        self.measure = 0

    # Script

    def step(self, name, **fields):
        entry = dict(opcode=OPCODES[name], flags=0, addr=0, data=0, expect=0, mask=0, strb=0,
                     resp=0, a=0, b=0, c=0, arg=0, text="", action=None, read_action=None)
        entry.update(fields)
        self.steps.append(entry)
        return entry

    def mark(self, text, wait=True):
        print(f"  {self.name}: {text}")
        if self.started and wait:
            self.step("AT", arg=self.cursor)
        self.step("MARK", text=text[:16])

    def action_window(self):
        if not self.started:
            self.pre_time += PRE_EPOCH_STEP
            return self.pre_time, self.pre_time
        if self.window is None:
            raise RuntimeError(f"{self.name}: register access after the epoch outside a timed group")
        return self.window

    def write(self, address, data, strb=0xF, aw_delay=0, w_delay=0, b_delay=0):
        if address == m.CROP_SEL and strb & 1 and data & 3 != 3:
            self.crop_sel = data & 3
        lo, hi = self.action_window()
        action = m.Action("write", lo, hi, addr=address, data=data & m.MASK32, strb=strb)
        self.actions.append(action)
        self.step("WRITE", addr=address, data=data & m.MASK32, strb=strb, a=aw_delay, b=w_delay, c=b_delay,
                  action=action)

    def read(self, address, ar_delay=0, r_delay=0):
        lo, hi = self.action_window()
        action = m.Action("read", lo, hi, addr=address)
        self.actions.append(action)
        self.step("READ", addr=address, mask=m.MASK32, a=ar_delay, c=r_delay, action=action)

    def write_read(self, address, data, b_delay=0):
        lo, hi = self.action_window()
        write = m.Action("write", lo, hi, addr=address, data=data & m.MASK32)
        read = m.Action("read", lo, hi, addr=address)
        self.actions += [write, read]
        self.step("WRRD", addr=address, data=data & m.MASK32, strb=0xF, mask=m.MASK32, c=b_delay, action=write,
                  read_action=read)

    def write_write(self, first, first_data, second, second_data, b_delay):
        lo, hi = self.action_window()
        one = m.Action("write", lo, hi, addr=first, data=first_data & m.MASK32)
        two = m.Action("write", lo, hi, addr=second, data=second_data & m.MASK32)
        self.actions += [one, two]
        self.step("WRWR", addr=first, data=first_data & m.MASK32, strb=0xF, expect=second_data & m.MASK32,
                  mask=second, c=b_delay, action=one, read_action=two)

    def read_all(self):
        for address in sorted(m.MAPPED):
            self.read(address)

    @contextlib.contextmanager
    def group(self, time, budget):
        self.step("AT", arg=time)
        self.window = (time, time + budget)
        yield
        self.window = None
        self.step("BY", arg=time + budget)

    def gap(self, steps, settle=16):
        """A timed group after the last line; the next line waits for it."""
        time = self.cursor
        budget = STEP_BUDGET * steps + 16
        self.cursor = time + budget + settle
        return self.group(time, budget)

    def gate(self, level, time=None):
        # Count a random gate_ready as high, since nothing after it depends on when decisions leave
        if not self.started:
            self.actions.append(m.Action("gate", self.pre_time, self.pre_time, level=int(level != 0)))
            self.step("GATE", arg=level)
            return
        with self.group(time, 8):
            self.actions.append(m.Action("gate", time, time, level=int(level != 0)))
            self.step("GATE", arg=level)

    def reset(self, kind):
        """A reset pulse at the start of the current timed group."""
        time = self.window[0]
        if kind == "axi":
            self.actions.append(m.Action("axi_reset", time, time, length=4))
            self.step("ARESET", arg=4)
            return
        self.actions.append(m.Action("core_reset" if kind == "core" else "both_reset", time, time, length=16))
        self.step("CRESET" if kind == "core" else "BRESET", arg=16)
        self.open_starts = []
        self.discard_next = True

    def trial(self, kind, access, address, data, old, offset):
        self.pre_time += PRE_EPOCH_STEP
        self.actions.append(m.Action("trial", self.pre_time, self.pre_time, addr=address, data=data, length=16,
                                     access=access, note=kind))
        self.step("TRIAL", addr=address, data=data, expect=old, mask=m.RESET_VALUE.get(address, 0),
                  a=RESET_KINDS[kind], b=0 if access == "write" else 1, c=offset, arg=16)

    def weight_trial(self, data, offset):
        """A WEIGHT_HI write whose first core reset edge comes offset cycles after the edge that
        takes it, inside the current timed group."""
        lo, hi = self.action_window()
        action = m.Action("weight_trial", lo, hi, addr=m.WEIGHT_HI, data=data & m.MASK32, length=16)
        self.actions.append(action)
        self.step("WEIGHT_TRIAL", addr=m.WEIGHT_HI, data=data & m.MASK32, strb=0xF, c=offset, arg=16,
                  action=action)
        self.open_starts = []
        self.discard_next = True

    def epoch(self):
        self.step("EPOCH")
        self.started = True

        # Send a lead line, since the first line after a core reset only sets row_time
        self.line()

    # Row stream

    def line(self, sof=False, last=None, count=m.LINE_BEATS, reset_beat=-1, sequencer_reset=False, pause=0):
        index = len(self.lines)
        event = 0
        if sof:
            self.event = (self.event + int(self.rng.integers(1, 40))) & 0xFFFF
            event = self.event
            self.scene.add_body(self.rng, index, 16 * self.crop_sel)
        time = (self.time_base + self.cursor) & m.MASK32

        # Follow every cell to its 32nd line so that row_last is right by default
        counted = not (self.discard_next or sequencer_reset or 0 <= reset_beat < count)
        closes = False
        if counted:
            for start in self.open_starts:
                start[0] += 1
            closes = any(start[0] == m.CROP_LINES for start in self.open_starts)
            self.open_starts = [start for start in self.open_starts if start[0] < m.CROP_LINES]
            if sof:
                self.open_starts.append([1])
        self.discard_next = False
        if sequencer_reset or reset_beat >= 0:
            self.open_starts = []
        if reset_beat >= 0:
            self.driver_resets += 1
            self.discard_next = reset_beat >= count

        if pause % 4 or not 0 <= pause <= 60:
            raise ValueError(f"{self.name}: a pause must be a multiple of 4 up to 60 cycles, not {pause}")
        line = m.Line(self.cursor, time, event, sof, closes if last is None else last, None, reset_beat, 16,
                      pause=pause)
        line.count = count
        line.counted = counted
        self.lines.append(line)
        period = self.line_period
        if period == FAST_LINE:
            period += int(self.rng.integers(0, 8))
        self.cursor += max(period, 2 * count + pause + (40 if reset_beat >= 0 else 0))
        return index

    def line_with_reset(self, beat, steps):
        """A line cut by a core reset from the script, sampled with the given beat."""
        self.line(sequencer_reset=True)
        time = self.lines[-1].offer + 2 * beat
        budget = STEP_BUDGET * steps + 32
        self.cursor = max(self.cursor, time + budget + 16)
        self.actions.append(m.Action("core_reset", time, time, length=16))
        return self.group(time, budget)

    def lines_until_closed(self):
        while self.open_starts:
            self.line()

    def fill_beats(self):
        for index, line in enumerate(self.lines):
            words = self.scene.beats(index)
            extra = [int(self.rng.integers(1 << 62)) << 66 | int(self.rng.integers(1 << 62))
                     for _ in range(max(0, line.count - m.LINE_BEATS))]
            line.beats = words[:line.count] + extra

    # Configuration

    def load_weights(self):
        self.mark("weight load")
        ranges = [(0, 27), (32, 104), (112, 134), (256 + 32, 256 + 104), (256 + 130, 256 + 132)]
        for first, end in ranges:
            self.write(m.WEIGHT_ADDR, first)
            for address in range(first, end):
                word = self.network.image[address]
                self.write(m.WEIGHT_LO, word & m.MASK32)
                self.write(m.WEIGHT_HI, word >> 32)
            self.read(m.WEIGHT_ADDR)

    def configure(self, window=0, transit=None, crop_sel=1):
        self.write(m.SHIFT, self.network.shift)
        for c in range(8):
            self.write(m.THRESH + 4 * c, self.network.thresholds[c])
        self.write(m.COINC_WINDOW, window)
        self.write(m.TRANSIT_DELAY, int(self.rng.integers(1 << 32)) if transit is None else transit)
        self.write(m.CROP_SEL, crop_sel)
        self.write(m.CTRL, 1)

    def final_checks(self):
        self.step("WAIT_DEC")
        self.step("IDLE", arg=256)
        self.window = (FINAL_TIME, FINAL_TIME)
        for address in (m.STATUS, m.CELL_COUNT, m.DROP_COUNT, m.FRAME_COUNT, m.STREAM_COUNT):
            self.read(address)
        self.window = None
        self.step("END")

    # Model and files

    def solve(self):
        self.fill_beats()
        self.model = m.TopModel(self.width)
        self.decisions = self.model.run(self.lines, self.actions)
        for entry in self.steps:
            action = entry["action"]
            if action is None:
                continue
            entry["resp"] = action.resp
            if action.kind == "read":
                entry["expect"] = action.rdata
            second = entry["read_action"]
            if second is not None and second.kind == "read":
                entry["expect"] = second.rdata
            if second is not None:
                entry["flags"] = second.resp
        return self.decisions

    @staticmethod
    def encode_step(entry):
        # Opcode [191:184], flags [183:176], address [175:160], data [159:128], expected
        # data [127:96], mask [95:64], strobe [63:60], response [59:58], a b c [55:32],
        # argument [31:0]; a MARK holds 16 characters in [127:0], and a TRIAL gives the
        # register's reset value in the mask field
        word = entry["opcode"] << 184 | entry["flags"] << 176
        if entry["opcode"] == OPCODES["MARK"]:
            return word | int.from_bytes(entry["text"].ljust(16).encode("ascii"), "big")
        word |= (entry["addr"] & 0xFFFF) << 160 | (entry["data"] & m.MASK32) << 128
        word |= (entry["expect"] & m.MASK32) << 96 | (entry["mask"] & m.MASK32) << 64
        word |= (entry["strb"] & 0xF) << 60 | (entry["resp"] & 3) << 58
        word |= (entry["a"] & 0xFF) << 48 | (entry["b"] & 0xFF) << 40 | (entry["c"] & 0xFF) << 32
        return word | (entry["arg"] & m.MASK32)

    def write_files(self, folder, command):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        banner = f"// Generated by model/gen_vectors.py; regenerate with: {command}\n"

        # Line header: offer [127:96], row_time [95:64], row_event [63:48], reset, last and
        # sof [46:44], pause after beat 0 in units of 4 cycles [43:40], beats [39:32], reset
        # beat [31:24], reset length [23:8], 0x5A [7:0]
        rows = []
        for line in self.lines:
            flags = int(line.sof) | int(line.last) << 1 | int(line.reset_beat >= 0) << 2
            header = (line.offer & m.MASK32) << 96 | line.time << 64 | line.event << 48 | flags << 44
            header |= (line.pause // 4) << 40
            header |= len(line.beats) << 32 | (max(line.reset_beat, 0) & 0xFF) << 24
            header |= (line.reset_length & 0xFFFF) << 8 | 0x5A
            rows.append(f"{header:032x}")
            rows += [f"{beat:032x}" for beat in line.beats]
        with open(os.path.join(path, "lines.hex"), "w") as handle:
            handle.write(banner + "\n".join(rows) + "\n")

        with open(os.path.join(path, "script.hex"), "w") as handle:
            handle.write(banner + "\n".join(f"{self.encode_step(e):048x}" for e in self.steps) + "\n")

        # Decision: event [127:112], fire time [111:80], bin [79:77], sort [76], reason
        # [75:74], latency checked [73], reason 0 or 1 either accepted [72], bin with the old
        # weight word [70:68], old word possible [67], lane [66:64], start line [63:32], last
        # line [31:0]
        rows = []
        for d in self.decisions:
            flags = d.bin << 5 | d.sort << 4 | d.reason << 2 | int(d.checked_latency) << 1 | int(d.either)
            word = d.event << 112 | d.time << 80 | flags << 72 | (d.lane & 7) << 64
            if d.old_bin is not None:
                word |= d.old_bin << 68 | 1 << 67
            word |= d.start_line << 32 | d.last_line
            rows.append(f"{word:032x}")
        with open(os.path.join(path, "decisions.hex"), "w") as handle:
            handle.write(banner + "".join(row + "\n" for row in rows))

        last_time = max([line.offer for line in self.lines] +
                        [d.take_hi for d in self.decisions if d.take_hi < FINAL_TIME])
        info = [
            INFO_MAGIC,
            self.width,
            self.lane_time,
            len(self.lines),
            len(self.steps),
            len(self.decisions),
            2 * last_time + 60 * len(self.steps) + 50000,
            self.lane_time + 20,
            self.measure,
            sum(len(line.beats) + 1 for line in self.lines),
        ]
        with open(os.path.join(path, "info.hex"), "w") as handle:
            handle.write(banner + "".join(f"{value:08x}\n" for value in info))

    def summary(self):
        reasons = [0] * 4
        for d in self.decisions:
            reasons[d.reason] += 1
        bins = sorted({d.bin for d in self.decisions})
        either = sum(d.either for d in self.decisions)
        counters = ", ".join(f"{m.REGISTER_NAMES[a]} {v}" for a, v in self.model.counters.items())
        return (f"{len(self.lines)} lines, {len(self.steps)} script steps, {len(self.decisions)} decisions, "
                f"reasons {reasons}, {either} of either reason, bins {bins}, {counters}")


def result_time(run, index):
    """A time by which the cell started on line index has surely passed the select."""
    seen = 0
    for line in run.lines[index:]:
        seen += line.counted
        if seen == m.CROP_LINES:
            return line.offer + 2 * m.LINE_BEATS + run.lane_time + 40
    raise RuntimeError(f"{run.name}: the cell of line {index} has not closed yet")


# Sustained workload


def build_workload(width):
    """Cells every one to three lines at the line rate until sixteen are dispatched."""
    pattern = np.random.default_rng(12)
    plan = []
    line = 1
    while len(plan) < 6 * WORKLOAD_CELLS:
        selection = int(pattern.integers(0, 3)) if pattern.random() < 0.3 else None
        plan.append((line, selection))
        line += int(pattern.integers(1, 4))

    # Drop any start that meets a lane as it frees, then cut the stream after the
    # sixteenth dispatched cell
    skip = set()
    cut = None
    while True:
        run = workload_run(width, plan, skip, cut)
        probe = run
        if cut is None:
            probe = copy.deepcopy(run)
            probe.lines_until_closed()
            probe.final_checks()
        try:
            decisions = probe.solve()
        except m.Ambiguous as error:
            line = int(str(error).split(":")[0].split()[-1])
            print(f"  workload: {error}; the start on line {line} is left out")
            skip.add(line)
            continue
        if cut is not None:
            return run
        dispatched = sorted({d.start_line for d in decisions})
        if len(dispatched) < WORKLOAD_CELLS:
            raise RuntimeError("workload: too few cells dispatched")
        cut = dispatched[WORKLOAD_CELLS - 1]


def workload_run(width, plan, skip, cut):
    run = Run("workload", width, 11)
    run.measure = 1
    run.line_period = m.LINE_PERIOD
    run.time_base = (1 << 32) - 40000
    run.mark("setup")
    run.load_weights()
    run.configure(window=600, crop_sel=1)
    run.epoch()
    run.mark("line rate cells", wait=False)
    starts = {line: selection for line, selection in plan if line not in skip}
    for index in range(1, (max(starts) if cut is None else cut) + 1):
        selection = starts.get(index)
        if selection is not None:
            # Change CROP_SEL in the idle part of the line before
            with run.group(run.cursor - m.LINE_PERIOD + 64, 96):
                run.write(m.CROP_SEL, selection)
        run.line(sof=index in starts)
    if cut is not None:
        run.mark("drain")
        run.lines_until_closed()
        run.final_checks()
    return run


# Lanes and crop positions


def build_lanes(width):
    run = Run("lanes", width, 32)
    run.mark("setup")
    run.load_weights()
    run.configure(window=0, crop_sel=0)
    run.epoch()

    # Send one cell to each lane; cells 1 and 2 share lines but take beats 0, 1, 4, 5,
    # 8, 9 and 2, 3, 6, 7, 10, 11
    run.mark("lanes 0 to 7")
    for selection in [0, 0, 2, 1, 2, 0, 1, 2]:
        if selection != run.crop_sel:
            with run.gap(1):
                run.write(m.CROP_SEL, selection)
        run.line(sof=True)
        run.line()
    run.lines_until_closed()
    run.final_checks()
    return run


def build_burst(width):
    run = Run("burst", width, 31)
    run.time_base = (1 << 32) - 160
    run.mark("setup")
    run.load_weights()
    run.configure(window=48, crop_sel=2, transit=0xFFFFFF00)
    run.epoch()

    # Start nine cells on consecutive lines while row_time wraps
    run.mark("nine starts")
    for cell in range(9):
        run.line(sof=True)
    run.lines_until_closed()
    run.final_checks()
    return run


# row_last judging


def build_rowlast(width):
    run = Run("rowlast", width, 29)
    run.mark("setup")
    run.load_weights()
    run.configure(window=50, crop_sel=1)
    run.epoch()

    # Dispatch A to H on even lines; I follows H by one line, is dropped and makes H
    # coincident; J is dropped; K and L start while ENABLE is 0
    run.mark("cells and flags")
    starts = {0: "A", 2: "B", 4: "C", 6: "D", 8: "E", 10: "F", 12: "G", 14: "H", 15: "I", 18: "J",
              20: "K", 22: "L"}
    flags = {line + 31: name not in ("B", "C", "D", "J", "L") for line, name in starts.items()}

    # Set C's flag early, D's late and a stray one after F closes
    flags[34] = True
    flags[38] = True
    flags[42] = True
    for index in range(56):
        if index == 19:
            with run.gap(1):
                run.write(m.CTRL, 0)
        run.line(sof=index in starts, last=flags.get(index, False))
    with run.gap(3):
        run.read(m.STREAM_COUNT)
        run.read(m.DROP_COUNT)
        run.read(m.STATUS)
    run.final_checks()
    return run


# Framing


def build_framing(width):
    run = Run("framing", width, 51)
    run.mark("setup")
    run.load_weights()
    run.configure(window=0, crop_sel=0)
    run.epoch()

    # Reset before every beat of a line and after its last beat; each time start a
    # cell that the next reset removes
    for position in range(m.LINE_BEATS + 1):
        run.mark(f"reset at beat {position}")
        run.line()
        run.line(reset_beat=position)
        run.step("WAIT_RESET", arg=run.driver_resets)
        with run.gap(CONFIGURE_STEPS + 1):
            run.configure(window=0, crop_sel=position % 3)
        run.line()
        run.line()
        run.line(sof=True)
        run.line()
        run.line()
        with run.gap(3):
            run.read(m.FRAME_COUNT)
            run.read(m.CELL_COUNT)
            run.read(m.STREAM_COUNT)

    # E closes on the line before the short line, on which A and B are open; C starts
    # after it and is open on the long line; D starts after the long line
    run.mark("short and long")
    with run.gap(2):
        run.write(m.CROP_SEL, 1)
    run.line(sof=True)
    for index in range(26):
        run.line()
    with run.gap(1):
        run.write(m.CROP_SEL, 2)
    run.line(sof=True)
    with run.gap(1):
        run.write(m.CROP_SEL, 0)
    run.line()
    run.line(sof=True)
    run.line()
    run.line()
    run.line(count=11)
    with run.gap(1):
        run.write(m.CROP_SEL, 1)
    run.line(sof=True)
    run.line()
    run.line(count=13)
    run.line(sof=True)
    run.lines_until_closed()

    # Pause after the first beat of the line behind a short line, while the ingress pads the
    # short line and holds that beat. The idle bus shows the opposite of every sideband field
    run.mark("held beat pause")
    run.line(count=9)
    run.line(sof=True, pause=32)
    run.lines_until_closed()
    with run.gap(2):
        run.read(m.FRAME_COUNT)
        run.read(m.STREAM_COUNT)
    run.line(count=10)
    run.line(last=True, pause=20)
    run.line()
    run.final_checks()
    return run


# Resets


def build_resets(width):
    run = Run("resets", width, 61)
    rng = np.random.default_rng(62)
    run.mark("reset values")
    run.read_all()
    run.load_weights()

    # Reset in each cycle of a write or a read, then set both registers to known values
    old_transit, old_low = 0, 0
    for kind in ("core", "axi", "both"):
        run.mark(f"{kind} in access")
        for offset in range(14):
            for access, address in (("write", m.TRANSIT_DELAY), ("write", m.WEIGHT_LO),
                                    ("read", m.TRANSIT_DELAY)):
                old = old_transit if address == m.TRANSIT_DELAY else old_low
                run.trial(kind, access, address, int(rng.integers(1 << 32)), old, offset)
                old_transit = int(rng.integers(1 << 32))
                old_low = int(rng.integers(1 << 32))
                run.write(m.TRANSIT_DELAY, old_transit)
                run.write(m.WEIGHT_LO, old_low)
                run.read(m.TRANSIT_DELAY)
                run.read(m.WEIGHT_LO)

    # Random start state
    run.mark("random state")
    choices = [m.CROP_SEL, m.COINC_WINDOW, m.TRANSIT_DELAY, m.WEIGHT_LO] + [m.THRESH + 4 * c for c in range(8)]
    for count in range(24):
        address = int(rng.choice(choices))
        value = int(rng.integers(0, 3)) if address == m.CROP_SEL else int(rng.integers(1 << 32))
        run.write(address, value, strb=int(rng.integers(1, 16)))
    run.configure(window=int(rng.integers(0, 40)), crop_sel=int(rng.integers(0, 3)))
    run.gate(0)
    run.epoch()

    # Cells 1 to 3 go on through an AXI reset alone
    run.mark("AXI reset alone")
    for cell in range(3):
        run.line(sof=True)
        run.line()
    with run.gap(len(m.MAPPED) + 4):
        run.reset("axi")
        run.read(m.WEIGHT_LO)
        run.read_all()
    for index in range(30):
        run.line()
    first_results = result_time(run, 5)
    run.line(sof=True)
    run.lines_until_closed()

    # Hold the results of cells 1 to 3 in the queue and let one out; then reset while
    # cell 4 computes and cell 5 collects lines at the line rate
    run.line_period = m.LINE_PERIOD
    while run.cursor < first_results - 12 * m.LINE_PERIOD:
        run.line()
    run.line(sof=True)
    while run.cursor < first_results:
        run.line()
    run.gate(1, run.cursor)
    run.gate(0, run.cursor + 1)
    run.cursor += 64
    run.mark("core reset")
    with run.line_with_reset(4, len(m.MAPPED) + 2):
        run.step("CRESET", arg=16)
        run.write(m.TRANSIT_DELAY, 0x00001234)
        run.read_all()
    run.gate(1, run.cursor)
    run.cursor += 32
    run.line_period = FAST_LINE

    # Both resets with a cell open, then cells 7 and 8 to the end
    run.mark("both resets")
    run.line()
    with run.gap(CONFIGURE_STEPS):
        run.configure(window=0, crop_sel=1)
    run.line()
    run.line(sof=True)
    run.line()
    with run.gap(len(m.MAPPED) + 4):
        run.reset("both")
        run.read(m.WEIGHT_LO)
        run.read_all()
    run.line()
    with run.gap(CONFIGURE_STEPS):
        run.configure(window=0, crop_sel=2)
    run.line()
    run.line(sof=True)
    run.line()
    run.line(sof=True)
    run.lines_until_closed()
    run.final_checks()
    return run


# Control port


def build_axi(width):
    run = Run("axi", width, 71)
    rng = np.random.default_rng(72)
    run.mark("reset values")
    run.read_all()
    run.load_weights()

    # Wrap the weight address at 512
    run.mark("weight address")
    run.write(m.WEIGHT_ADDR, 511)
    run.write(m.WEIGHT_LO, 0x12345678)
    run.read(m.WEIGHT_LO)
    run.write(m.WEIGHT_HI, 0x9ABCDEF0)
    run.read(m.WEIGHT_ADDR)
    run.write(m.WEIGHT_HI, 0x1, strb=0x7)
    run.read(m.WEIGHT_ADDR)
    run.read(m.WEIGHT_HI)

    # Write every writable register with full and random strobes
    run.mark("strobes")
    writable = [m.CTRL, m.CROP_SEL, m.COINC_WINDOW, m.TRANSIT_DELAY, m.SHIFT, m.WEIGHT_ADDR, m.WEIGHT_LO] + \
        [m.THRESH + 4 * c for c in range(8)]
    for address in writable:
        for strb in [0xF] + [int(s) for s in rng.integers(0, 16, size=3)]:
            value = int(rng.integers(1 << 32))
            if address == m.CROP_SEL:
                value = (value & ~3) | int(rng.integers(0, 3))
            if address == m.CTRL:
                value &= ~1
            run.write(address, value, strb=strb)
            run.read(address)

    # Decode errors, refused writes and ignored address bits
    run.mark("responses")
    for address in (0x080, 0x01C, 0x050, 0x0FC, 0x10C, 0x200, 0x1000, 0x8010, 0xFFFC):
        run.write(address, int(rng.integers(1 << 32)))
        run.read(address)
    run.write(0x0013, 0x00C0FFEE)
    run.read(0x0011)
    run.write(m.CROP_SEL, 1)
    run.write(m.CROP_SEL, 3, strb=0x1)
    run.write(m.CROP_SEL, 0x7)
    run.write(m.CROP_SEL, 3, strb=0xE)
    run.write(m.CROP_SEL, 0x6, strb=0x1)
    run.read(m.CROP_SEL)
    for address in m.READ_ONLY:
        run.write(address, 0xFFFFFFFF)
        run.read(address)
    run.write(m.SHIFT, run.network.shift)
    run.write(m.CTRL, 1)
    run.write(m.SHIFT, 0x00030303)
    run.write(m.WEIGHT_ADDR, 20)
    run.write(m.WEIGHT_LO, 0)
    run.write(m.WEIGHT_HI, 0)
    run.read(m.SHIFT)
    run.read(m.WEIGHT_ADDR)
    run.write(m.CTRL, 0)

    # Offer a write and a read together, and split or stall the handshakes
    run.mark("handshakes")
    for address, b_delay in ((m.TRANSIT_DELAY, 0), (m.THRESH + 12, 0), (m.WEIGHT_ADDR, 3), (m.COINC_WINDOW, 0),
                             (m.WEIGHT_LO, 4), (m.CTRL, 2)):
        run.write_read(address, int(rng.integers(1 << 32)) & ~1 if address == m.CTRL else
                       int(rng.integers(1 << 32)), b_delay)
    for b_delay in (0, 2, 5):
        run.write_write(m.TRANSIT_DELAY, int(rng.integers(1 << 32)), m.THRESH + 4 * b_delay,
                        int(rng.integers(1 << 32)), b_delay)
        run.read(m.TRANSIT_DELAY)
        run.read(m.THRESH + 4 * b_delay)
    run.write_write(m.WEIGHT_LO, 0x0BADF00D, m.WEIGHT_LO, 0x600DCAFE, 3)
    run.read(m.WEIGHT_LO)
    for aw_delay, w_delay, b_delay in ((0, 1, 0), (0, 3, 2), (2, 0, 0), (4, 1, 3), (1, 1, 5)):
        run.write(m.TRANSIT_DELAY, int(rng.integers(1 << 32)), aw_delay=aw_delay, w_delay=w_delay,
                  b_delay=b_delay)
        run.read(m.TRANSIT_DELAY, ar_delay=w_delay, r_delay=b_delay)

    # Keep two lanes busy after ENABLE is cleared: SHIFT and weights are refused
    run.configure(window=0, crop_sel=0)
    run.epoch()
    run.mark("busy lanes")
    run.line(sof=True)
    run.line()
    run.line(sof=True)
    with run.gap(8):
        run.write(m.CTRL, 0)
        run.write(m.SHIFT, 0x00010101)
        run.write(m.WEIGHT_ADDR, 0)
        run.write(m.WEIGHT_LO, 0x55555555)
        run.write(m.WEIGHT_HI, 0x55555555)
        run.read(m.WEIGHT_ADDR)
        run.read(m.SHIFT)
    for index in range(8):
        run.line()
    with run.gap(2):
        run.read(m.STATUS)
        run.read(m.CELL_COUNT)
    run.lines_until_closed()
    run.final_checks()
    return run


# Thresholds at the score


THRESHOLDS_SHIFT3 = 3


def build_thresholds(width):
    """Every decision is judged against a threshold equal to its score, or one above it."""
    network = SteepNetwork(41)

    # Balance the classes on the crops of this run, which the network does not change
    print("  thresholds: trial build for the crops")
    run = thresholds_run(width, network)
    crops = [run.model.crop(cell) for cell in run.model.cells if cell.kind == "dispatched"][:3 * m.LANES]
    wins = network.balance(crops)
    print(f"  thresholds: wins per class {[int(count) for count in wins]}")
    return thresholds_run(width, network)


def thresholds_run(width, network):
    run = Run("thresholds", width, 41)
    run.network = network
    run.mark("setup")
    run.load_weights()
    run.configure(window=0, crop_sel=0)
    run.epoch()

    # Place one threshold write before each compare stage, since the timing does not depend on
    # pixels. Waves 3 to 5 load layer 3 words that saturate the scores. Wave 5 pins every score
    # at -32768, where the tie goes to class 0. Waves 6 and 7 restore the network's own layer 3
    # with SHIFT3 at 3, and each lane meets a threshold at its score in one of them and one above
    # it in the other.
    writes = []
    kinds = [None, None, None, "negative", "positive", "floor", "shifted", "shifted"]
    for wave, kind in enumerate(kinds):
        run.mark(f"wave {wave}")
        if kind is not None and kind != kinds[wave - 1]:
            words = network.layer3() if kind == "shifted" else network.saturating(kind)
            with run.gap(2 * len(words) + 4 + int(kind == "shifted")):
                run.write(m.CTRL, 0)
                following = None
                for address, word in words:
                    if address != following:
                        run.write(m.WEIGHT_ADDR, address)
                    run.write(m.WEIGHT_LO, word & m.MASK32)
                    run.write(m.WEIGHT_HI, word >> 32)
                    following = address + 1
                if kind == "shifted":
                    run.write(m.SHIFT, network.shift | THRESHOLDS_SHIFT3 << 16)
                run.write(m.CTRL, 1)
        if wave:
            with run.gap(1):
                run.write(m.CROP_SEL, wave % 3)
        starts = []
        for cell in range(m.LANES):
            starts.append(run.line(sof=True))
            for index in range(4):
                run.line()
        run.lines_until_closed()
        last_group = run.cursor
        probe = copy.deepcopy(run)
        probe.final_checks()
        decisions = probe.solve()
        for number in range(len(writes), len(decisions)):
            time = decisions[number].select_lo - 96
            if time < last_group or (number and time <= decisions[number - 1].take_hi + 8):
                raise RuntimeError(f"thresholds: no room for the threshold of decision {number}")
            with run.group(time, 48):
                run.write(m.THRESH, 0x7FFF)
            writes.append((run.steps[-2], run.actions[-1]))
            last_group = time + 48
        run.cursor = max(run.cursor, result_time(run, starts[-1]) + 64)
    run.final_checks()

    # Fill in the class and value of each write from the scores of the whole run, since a later
    # cell's body reaches back into the lines of earlier crops
    decisions = copy.deepcopy(run).solve()
    intended = []
    for number, (entry, action) in enumerate(writes):
        decision = decisions[number]
        score = decision.scores[decision.bin]
        above = (number + number // m.LANES) % 2 == 1 and score < 32767
        entry["addr"] = action.addr = m.THRESH + 4 * decision.bin
        entry["data"] = action.data = (score + int(above)) & 0xFFFF
        intended.append(int(above))

    # Check that every decision lands on the intended side of its threshold
    decisions = run.solve()
    reasons = [decision.reason for decision in decisions]
    if reasons != intended:
        raise RuntimeError(f"thresholds: reasons {reasons}, intended {intended}")
    print(f"  thresholds: classes judged {sorted({decision.bin for decision in decisions})}")

    # Check the floor wave's tie, and that each lane sees both sides of a threshold with SHIFT3 at 3
    floor = decisions[kinds.index("floor") * m.LANES:(kinds.index("floor") + 1) * m.LANES]
    if [(d.lane, d.bin, d.scores) for d in floor] != [(lane, 0, [-32768] * 8) for lane in range(m.LANES)]:
        raise RuntimeError("thresholds: the floor wave does not give every lane a tie at -32768")
    shifted = decisions[kinds.index("shifted") * m.LANES:]
    if sorted((d.lane, d.reason) for d in shifted) != [(lane, reason) for lane in range(m.LANES) for reason in (0, 1)]:
        raise RuntimeError("thresholds: a lane misses one side of its threshold in the shifted waves")
    print(f"  thresholds: shifted scores by lane {[(d.lane, d.scores[d.bin], d.reason) for d in shifted]}")
    return run


# Decision queue back-pressure


def spread_cells(run, fire_times):
    """Start cells two or three lines apart, each with its own crop position and the given fire time."""
    starts = []
    for fire_time in fire_times:
        with run.gap(2):
            run.write(m.CROP_SEL, int(run.rng.integers(0, 3)))
            row_time = (run.time_base + run.cursor) & m.MASK32
            run.write(m.TRANSIT_DELAY, (fire_time - row_time) & m.MASK32)
        starts.append(run.line(sof=True))
        for index in range(int(run.rng.integers(1, 3))):
            run.line()
    return starts


def build_backpressure(width):
    run = Run("backpressure", width, 91)
    run.mark("setup")
    run.load_weights()
    run.configure(window=0, crop_sel=1)
    run.gate(0)
    run.epoch()

    for wave in range(2):
        # Pick fire times for the sixteen decisions of the wave
        # Decisions k and k + 7 share a queue store slot, so give them complementary fire
        # times to make every stored time bit take both values.
        fire_times = [int(run.rng.integers(1 << 32)) for cell in range(8)]
        for cell in range(8, 16):
            fire_times.append(~fire_times[cell - 7] & m.MASK32)

        # Fill the decision queue
        run.mark(f"first eight {wave}")
        first = spread_cells(run, fire_times[:8])
        run.lines_until_closed()
        run.cursor = max(run.cursor, result_time(run, first[-1]) + 16)

        # Send eight more cells, whose results must wait beside their lanes
        run.mark(f"second eight {wave}")
        second = spread_cells(run, fire_times[8:])
        run.lines_until_closed()
        run.cursor = max(run.cursor, result_time(run, second[-1]) + 16)

        # Every lane is idle but holds a waiting result, so this cell is dropped
        run.mark(f"dropped {wave}")
        with run.gap(3):
            run.read(m.STATUS)
            run.read(m.DROP_COUNT)
            run.read(m.CELL_COUNT)
        run.line(sof=True)
        with run.gap(1):
            run.read(m.DROP_COUNT)
        run.lines_until_closed()

        # Release with a random gate_ready until all sixteen have left
        run.mark(f"release {wave}")
        run.gate(GATE_RANDOM, run.cursor)
        run.step("WAIT_DEC", arg=16 * (wave + 1))
        run.cursor = result_time(run, second[-1]) + 2000
        run.gate(0, run.cursor)
        run.cursor += 32
    run.final_checks()
    return run


# Class sort enable


CLASS_SATURATED = 6
SWEEP_BUDGET = 24


def build_classes(width):
    """Every threshold at -32768, so that the class mask alone decides whether a cell sorts."""
    network = SteepNetwork(81)
    network.thresholds = [0x8000] * 8

    # Balance the classes on the crops of the cells that use the network's own layer 3
    print("  classes: trial build for the crops")
    run = classes_run(width, network)
    crops = [run.model.crop(cell) for number, cell in enumerate(c for c in run.model.cells if c.kind == "dispatched")
             if number not in run.saturated_cells]
    wins = network.balance(crops)
    print(f"  classes: wins per class {[int(count) for count in wins]}")
    return classes_run(width, network)


def send_layer3(run, words):
    with run.gap(2 * len(words) + 4):
        run.write(m.CTRL, 0)
        following = None
        for address, word in words:
            if address != following:
                run.write(m.WEIGHT_ADDR, address)
            run.write(m.WEIGHT_LO, word & m.MASK32)
            run.write(m.WEIGHT_HI, word >> 32)
            following = address + 1
        run.write(m.CTRL, 1)


def mask_wave(run, writes, offsets=None):
    """Eight cells five lines apart and a CLASS_ENABLE write for each, whose value is set later.

    Without offsets each write ends well before its cell's compare stage. With them, the write
    starts at the given cycle from the earliest select of its cell.
    """
    starts = []
    for cell in range(m.LANES):
        starts.append(run.line(sof=True))
        for index in range(4):
            run.line()
    run.lines_until_closed()
    last_group = run.cursor
    probe = copy.deepcopy(run)
    probe.final_checks()
    decisions = probe.solve()
    first = len(writes)
    for number in range(first, len(decisions)):
        decision = decisions[number]
        if offsets is None:
            time, budget = decision.select_lo - 96, 48
        else:
            time, budget = decision.select_lo + offsets[number - first], SWEEP_BUDGET
        if time < last_group or (number and time <= decisions[number - 1].take_hi + 8):
            raise RuntimeError(f"classes: no room for the mask write of decision {number}")
        if number + 1 < len(decisions) and time + budget + 8 >= decisions[number + 1].select_lo - 8:
            raise RuntimeError(f"classes: the mask write of decision {number} reaches the next one")
        with run.group(time, budget):
            run.write(m.CLASS_ENABLE, 0xFF)
        writes.append((run.steps[-2], run.actions[-1], "toggle" if offsets else None))
        last_group = time + budget
    run.cursor = max(run.cursor, result_time(run, starts[-1]) + 64)


def plain_wave(run):
    starts = []
    for cell in range(m.LANES):
        starts.append(run.line(sof=True))
        for index in range(4):
            run.line()
    run.lines_until_closed()
    run.cursor = max(run.cursor, result_time(run, starts[-1]) + 64)


def classes_run(width, network):
    run = Run("classes", width, 81)
    run.network = network
    rng = np.random.default_rng(82)
    run.mark("reset values")
    run.read_all()

    # Patterns, upper bits and strobes
    run.mark("mask register")
    for value in (0x00, 0xFFFFFFFF, 0x55, 0xAA, 0xFFFFFF00, 0x81):
        run.write(m.CLASS_ENABLE, value)
        run.read(m.CLASS_ENABLE)
    for strobe in (0x0, 0xE, 0x1, 0x0, 0xF, 0x6, 0x9):
        run.write(m.CLASS_ENABLE, int(rng.integers(1 << 32)), strb=strobe)
        run.read(m.CLASS_ENABLE)
    run.write_read(m.CLASS_ENABLE, 0x5A)
    run.write_read(m.CLASS_ENABLE, 0xC3, b_delay=3)

    # Write every address one bit away from 0x018 with the inverted mask in each byte, then read
    # the mask twice around a read of that address. The core keeps a write's data and strobes
    # through the next read, so the second read of the mask shows a read that writes.
    run.mark("near addresses")
    for bit in range(2, 16):
        address = m.CLASS_ENABLE ^ (1 << bit)
        run.write(address, 0x3C3C3C3C)
        run.read(m.CLASS_ENABLE)
        run.read(address)
        run.read(m.CLASS_ENABLE)

    # Reset in each cycle of a write or a read of the mask, then set it to a known value
    old = 0xC3
    for kind in ("core", "axi", "both"):
        run.mark(f"{kind} in access")
        for offset in range(14):
            for access in ("write", "read"):
                run.trial(kind, access, m.CLASS_ENABLE, int(rng.integers(256)), old, offset)
                old = int(rng.integers(256))
                run.write(m.CLASS_ENABLE, old)
                run.read(m.CLASS_ENABLE)

    # Network, every threshold at the bottom
    run.load_weights()
    run.configure(window=0, crop_sel=0)
    run.write(m.CLASS_ENABLE, 0xFF)
    run.epoch()

    # Mask written well before each compare stage
    writes = []
    run.saturated_cells = []
    for wave in range(2):
        run.mark(f"mask wave {wave}")
        with run.gap(1):
            run.write(m.CROP_SEL, wave + 1)
        mask_wave(run, writes)

    # A saturated score at THRESH 32767
    run.mark("saturated")
    send_layer3(run, network.peak(CLASS_SATURATED))
    with run.gap(2):
        run.write(m.THRESH + 4 * CLASS_SATURATED, 0x7FFF)
        run.write(m.CROP_SEL, 0)
    first = len(writes)
    mask_wave(run, writes)
    run.saturated_cells = list(range(first, len(writes)))
    send_layer3(run, network.layer3())
    with run.gap(1):
        run.write(m.THRESH + 4 * CLASS_SATURATED, 0x8000)

    # Sweep each write across its cell's compare stage, one AXI cycle a step. The compare stage
    # reads in [select_lo, select_lo + 24], and the write takes effect up to SWEEP_BUDGET cycles
    # after its start.
    offsets = list(range(-SWEEP_BUDGET - 12, 44, 2))
    for wave in range(0, len(offsets), m.LANES):
        run.mark(f"sweep {wave // m.LANES}")
        with run.gap(1):
            run.write(m.CROP_SEL, wave // m.LANES % 3)
        mask_wave(run, writes, offsets[wave:wave + m.LANES])

    # Mask kept through an AXI reset, set by a core reset
    run.mark("AXI reset")
    with run.gap(4):
        run.write(m.CLASS_ENABLE, 0x3C)
        run.reset("axi")
        run.read(m.CLASS_ENABLE)
        run.read(m.WEIGHT_LO)
    run.mark("core reset")
    with run.gap(4):
        run.write(m.CLASS_ENABLE, 0x00)
        run.read(m.CLASS_ENABLE)
    with run.gap(len(m.MAPPED) + 4):
        run.reset("core")
        run.read_all()
    run.line()
    with run.gap(CONFIGURE_STEPS):
        run.configure(window=0, crop_sel=1)
    plain_wave(run)

    run.mark("both resets")
    with run.gap(4):
        run.write(m.CLASS_ENABLE, 0x00)
        run.read(m.CLASS_ENABLE)
    with run.gap(len(m.MAPPED) + 4):
        run.reset("both")
        run.read_all()
    run.line()
    with run.gap(CONFIGURE_STEPS):
        run.configure(window=0, crop_sel=2)
    plain_wave(run)
    run.final_checks()

    # Fill in each write from the class of its decision
    decisions = copy.deepcopy(run).solve()
    mask = 0xFF
    counts = [[0, 0] for c in range(8)]
    off_kinds = itertools.cycle(["off", "zero", "random off"])
    on_kinds = itertools.cycle(["alone", "full", "random on"])
    intended = []
    for number, (entry, action, kind) in enumerate(writes):
        bit = 1 << decisions[number].bin
        strobe = 0xF
        if kind == "toggle":
            value = mask ^ bit
        elif number % 8 == 3:
            value, strobe = ~mask & m.MASK32, 0x0
        elif number % 8 == 6:
            value, strobe = ~mask & m.MASK32, 0xE
        else:
            clear = counts[decisions[number].bin][0] <= counts[decisions[number].bin][1]
            kind = next(off_kinds) if clear else next(on_kinds)
            value = {"off": 0xFF ^ bit, "zero": 0, "alone": bit, "full": m.MASK32}.get(kind)
            if value is None:
                value = int(rng.integers(1 << 32)) | bit
                value &= ~(1 << ((decisions[number].bin + 3) % 8))
                if kind == "random off":
                    value &= ~bit
        entry["data"] = action.data = value & m.MASK32
        entry["strb"] = action.strb = strobe
        if strobe & 1:
            mask = value & 0xFF
        counts[decisions[number].bin][int(bool(mask & bit))] += 1
        intended.append(None if kind == "toggle" else int(not mask & bit))

    # Check each decision against the intended side, and that the sweep saw both values
    decisions = run.solve()
    for number, want in enumerate(intended):
        if want is not None and (decisions[number].reason != want or decisions[number].either):
            raise RuntimeError(f"classes: decision {number} has reason {decisions[number].reason}, intended {want}")
    either = [number for number, write in enumerate(writes) if write[2] == "toggle" and decisions[number].either]
    if not either or any(d.reason for d in decisions[len(writes):]):
        raise RuntimeError("classes: no sweep write near a compare stage, or a cell after a reset did not sort")
    print(f"  classes: cells disabled and enabled per class {counts}")
    print(f"  classes: {len(either)} sweep decisions may see either value")
    return run


# Weight word under a core reset


CFGRESET_OFFSETS = range(6)
BIAS3_LOW = 132


def bias3_word(top):
    """Biases of classes 0 to 3 in which class top leads the others by far."""
    word = 0
    for c in range(4):
        bias = 12000 + 1000 * c if c == top else -8000 - 1000 * c
        word |= (bias & 0xFFFF) << (16 * c)
    return word


def build_cfgreset(width):
    """Rewrite the bias3 word of classes 0 to 3 with the first core reset edge at each offset from the
    edge that takes the write, then send a cell to every lane."""
    run = Run("cfgreset", width, 101)
    network = run.network

    # Zero the layer 3 weights, so that each score is its bias shifted and the bin names the word
    for address in range(112, 128):
        network.image[address] = 0
    network.image[BIAS3_LOW] = bias3_word(0)
    network.image[BIAS3_LOW + 1] = sum(((-4000 - 1000 * c) & 0xFFFF) << (16 * c) for c in range(4))
    network.thresholds = [0x8000] * 8
    run.mark("setup")
    run.load_weights()
    run.configure(window=0, crop_sel=0)
    run.epoch()

    plans = []
    for offset in CFGRESET_OFFSETS:
        old_class, new_class = offset % 4, (offset + 1 + offset // 4) % 4
        old, new = bias3_word(old_class), bias3_word(new_class)
        plans.append((offset, old_class, new_class))
        run.mark(f"offset {offset}")

        # Put the old word back, then send the new one with the reset behind it
        with run.gap(10):
            run.write(m.CTRL, 0)
            run.read(m.STATUS)
            run.write(m.WEIGHT_ADDR, BIAS3_LOW)
            run.write(m.WEIGHT_LO, old & m.MASK32)
            run.write(m.WEIGHT_HI, old >> 32)
            run.write(m.WEIGHT_ADDR, BIAS3_LOW)
            run.write(m.WEIGHT_LO, new & m.MASK32)
            run.weight_trial(new >> 32, offset)

        # Restore the settings that the reset cleared and send one cell to each lane
        run.line()
        with run.gap(CONFIGURE_STEPS + 1):
            run.configure(window=0, crop_sel=offset % 3)
            run.read(m.WEIGHT_ADDR)
        starts = []
        for lane in range(m.LANES):
            starts.append(run.line(sof=True))
            run.line()
        run.lines_until_closed()
        run.cursor = max(run.cursor, result_time(run, starts[-1]) + 64)
    run.final_checks()

    # Check STATUS before each write, one cell a lane, and bins that tell the two words apart
    decisions = run.solve()
    statuses = [e["expect"] for e in run.steps if e["opcode"] == OPCODES["READ"] and e["addr"] == m.STATUS][:-1]
    if statuses != [0x1FF] * len(plans):
        raise RuntimeError(f"cfgreset: STATUS before the writes reads {[hex(v) for v in statuses]}")
    for number, (offset, old_class, new_class) in enumerate(plans):
        group = decisions[number * m.LANES:(number + 1) * m.LANES]
        found = [(d.lane, d.bin, d.old_bin, d.reason) for d in group]
        if found != [(lane, new_class, old_class, 0) for lane in range(m.LANES)]:
            raise RuntimeError(f"cfgreset: offset {offset} gives {found}")
        print(f"  cfgreset: offset {offset}, bin {new_class} with the new word and {old_class} with the old")
    if len(decisions) != len(plans) * m.LANES:
        raise RuntimeError(f"cfgreset: {len(decisions)} decisions")
    return run


BUILDERS = {
    "workload": build_workload,
    "lanes": build_lanes,
    "burst": build_burst,
    "rowlast": build_rowlast,
    "framing": build_framing,
    "resets": build_resets,
    "axi": build_axi,
    "backpressure": build_backpressure,
    "thresholds": build_thresholds,
    "classes": build_classes,
    "cfgreset": build_cfgreset,
}


def rtl_width():
    text = open("rtl/lane/isc_lane.sv").read()
    found = re.search(r"parameter int OC_WIDTH = (\d+)", text)
    if not found:
        raise SystemExit("gen_vectors: no OC_WIDTH default in rtl/lane/isc_lane.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected files of isc_top_tb.")
    parser.add_argument("folder", nargs="?", default="tb/vectors")
    parser.add_argument("--width", type=int, choices=range(6, 11), help="OC_WIDTH of the lanes (default: the RTL's)")
    parser.add_argument("--only", nargs="*", choices=list(BUILDERS), help="write these runs only")
    arguments = parser.parse_args()
    if arguments.width is None:
        arguments.width = rtl_width()
    command = f"python3 model/gen_vectors.py --width {arguments.width} {arguments.folder}"
    print(f"writing bench vectors for OC_WIDTH {arguments.width} into {arguments.folder}")
    for name, builder in BUILDERS.items():
        if arguments.only and name not in arguments.only:
            continue
        run = builder(arguments.width)
        if not hasattr(run, "decisions"):
            run.solve()
        run.write_files(arguments.folder, command)
        print(f"{name}: {run.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
