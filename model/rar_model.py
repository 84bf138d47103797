#!/usr/bin/env python3
import argparse
import math
import os

import numpy as np

LANES = 6
SLOTS = 64
BLOCK_SAMPLES = 256
SYMBOL_SAMPLES = 60
GENERATOR = "python3 model/rar_model.py --out tests/cases"

# the writer pipeline depth after rst_n is not fixed, so the bench picks the
# delay whose results match; stream sample D lands at address 0 of block 0
DELAYS = range(1, 6)

COS_TABLE = np.array([round(127 * math.cos(2 * math.pi * k / 64)) for k in range(64)], dtype=np.int64)
SIN_TABLE = np.array([round(127 * math.sin(2 * math.pi * k / 64)) for k in range(64)], dtype=np.int64)

REGISTER = {
    "IRQ_MASK": 0x0004,
    "DWELL_BLOCKS": 0x0006,
    "FSTEP": 0x0007,
    "TSTEP": 0x0008,
    "FRAME_SYMBOLS": 0x0009,
    "BIN_SYMBOLS": 0x000A,
    "UW": 0x000B,
    "UW_THRESHOLD": 0x000C,
    "CENTRE_THRESHOLD": 0x000D,
    "LOCK_THRESHOLD": 0x000E,
    "MSG_SYMBOLS": 0x000F,
    "LOCK_DWELLS": 0x0011,
}


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def quadrant(sum_i, sum_q):
    return np.where(sum_q >= 0, np.where(sum_i >= 0, 0, 1), np.where(sum_i < 0, 2, 3))


class Entry:
    def __init__(self, metric=0, lane=0, slot=0, bin=0, frequency=0, timing=0, window=0):
        self.metric = metric
        self.lane = lane
        self.slot = slot
        self.bin = bin
        self.frequency = frequency
        self.timing = timing
        self.window = window

    def words(self):
        second = self.frequency | self.timing << 16 | self.bin << 22 | self.lane << 23 | self.slot << 26
        return [self.metric, second]


class Receiver:
    def __init__(self, config):
        self.config = config
        self.frame = config["FRAME_SYMBOLS"]
        self.bin_symbols = config["BIN_SYMBOLS"]
        self.uw = [(config["UW"] >> (2 * k)) & 3 for k in range(16)]
        self.sum_i = np.zeros((LANES, SLOTS), dtype=np.int64)
        self.sum_q = np.zeros((LANES, SLOTS), dtype=np.int64)
        self.previous = np.zeros((LANES, SLOTS), dtype=np.int64)
        self.history = np.zeros((LANES, SLOTS), dtype=np.int64)
        self.count = np.zeros((LANES, SLOTS), dtype=np.int64)
        self.centres = [(0, 0, 0)] * LANES
        self.bank = np.zeros((LANES * SLOTS, 2), dtype=np.int64)
        self.finished = []
        self.locked = False
        self.lock = (0, 0, 0)
        self.lock_idle_dwells = 0
        self.detected_in_dwell = False
        self.summing = False
        self.symbol_index = 0
        self.first_of_set = True
        self.active_buffer = np.zeros((256, 2), dtype=np.int64)
        self.messages = []
        self.detections = 0
        self.soft_blocks = set()
        self.dwell_records = []

    def hypotheses(self):
        slots = np.arange(SLOTS)
        frequency = np.zeros((LANES, SLOTS), dtype=np.int64)
        timing = np.zeros((LANES, SLOTS), dtype=np.int64)
        window = np.zeros(LANES, dtype=np.int64)
        for lane, (f, t, w) in enumerate(self.centres):
            frequency[lane] = (f + ((slots >> 3) - 4) * self.config["FSTEP"]) % 65536
            timing[lane] = (t + ((slots & 7) - 4) * self.config["TSTEP"]) % 60
            window[lane] = w
        return frequency, timing, window

    def clear_lane(self, lane):
        for array in (self.sum_i, self.sum_q, self.previous, self.history, self.count):
            array[lane] = 0

    def run_block(self, block, samples):
        frequency, timing, window = self.hypotheses()
        block_index = block & 255
        base60 = (BLOCK_SAMPLES * block) % 60
        base_symbol = (BLOCK_SAMPLES * block // 60) % self.frame
        phase = (((frequency & 255) * block_index) & 255) << 8

        for s in range(BLOCK_SAMPLES):
            sample_i = int(samples[s][0])
            sample_q = int(samples[s][1])
            k = phase >> 10
            c = COS_TABLE[k]
            d = SIN_TABLE[k]
            self.sum_i += saturate((sample_i * c + sample_q * d) >> 7, -127, 127)
            self.sum_q += saturate((sample_q * c - sample_i * d) >> 7, -127, 127)
            phase = (phase + frequency) & 0xFFFF

            position = (base60 + s) % 60
            ending = (position - timing) % 60 == 59
            if not ending.any():
                continue
            frame_symbol = (base_symbol + (base60 + s) // 60) % self.frame
            self.end_symbols(ending, frame_symbol, window, block)

    def end_symbols(self, ending, frame_symbol, window, block):
        lanes, slots = np.nonzero(ending)
        sum_i = self.sum_i[lanes, slots]
        sum_q = self.sum_q[lanes, slots]
        previous = self.previous[lanes, slots]
        history = self.history[lanes, slots]
        count = self.count[lanes, slots]

        q = quadrant(sum_i, sum_q)
        hard = (q - previous) % 4
        soft_i = sum_i.copy()
        soft_q = sum_q.copy()
        for turn in range(1, 4):
            turned = previous >= turn
            soft_i, soft_q = np.where(turned, soft_q, soft_i), np.where(turned, -soft_i, soft_q)

        # correlation over d[0] (oldest) to d[15] (current)
        re = np.zeros_like(hard)
        im = np.zeros_like(hard)
        for k in range(16):
            symbol = hard if k == 15 else (history >> (2 * (14 - k))) & 3
            term = (symbol - self.uw[k]) % 4
            re += np.where(term == 0, 1, np.where(term == 2, -1, 0))
            im += np.where(term == 1, 1, np.where(term == 3, -1, 0))
        high = np.maximum(np.abs(re), np.abs(im))
        low = np.minimum(np.abs(re), np.abs(im))
        magnitude = 2 * high + low
        valid = count == 15

        self.history[lanes, slots] = ((history << 2) | hard) & ((1 << 30) - 1)
        self.count[lanes, slots] = np.minimum(count + 1, 15)
        self.previous[lanes, slots] = q
        self.sum_i[lanes, slots] = 0
        self.sum_q[lanes, slots] = 0

        offset = (frame_symbol - window[lanes]) % self.frame
        inside = valid & (offset < 2 * self.bin_symbols)
        for n in np.nonzero(inside)[0]:
            row = lanes[n] * SLOTS + slots[n]
            column = 1 if offset[n] >= self.bin_symbols else 0
            self.bank[row, column] = min(self.bank[row, column] + int(magnitude[n]), 0xFFFFFFFF)

        locked_slot = np.nonzero((lanes == 0) & (slots == 36))[0]
        for n in locked_slot:
            self.soft_symbol(bool(valid[n]), int(magnitude[n]), int(soft_i[n]), int(soft_q[n]), block)

    def soft_symbol(self, valid, magnitude, soft_i, soft_q, block):
        if self.summing:
            row = self.symbol_index
            if self.first_of_set:
                self.active_buffer[row] = (soft_i, soft_q)
            else:
                self.active_buffer[row, 0] = max(-32768, min(32767, self.active_buffer[row, 0] + soft_i))
                self.active_buffer[row, 1] = max(-32768, min(32767, self.active_buffer[row, 1] + soft_q))
            self.soft_blocks.add(block)
            self.symbol_index += 1
            if self.symbol_index == self.config["MSG_SYMBOLS"]:
                self.summing = False
                self.first_of_set = False
                self.locked = False
                self.messages.append(self.active_buffer.copy())
            return
        if self.locked and valid and magnitude >= self.config["UW_THRESHOLD"]:
            self.detections += 1
            self.detected_in_dwell = True
            self.summing = True
            self.symbol_index = 0

    def end_dwell(self):
        walked = self.bank.copy()
        self.finished.append(walked)
        self.bank[:] = 0

        kept = [Entry() for _ in range(8)]
        for row in range(LANES * SLOTS):
            lane = row // SLOTS
            slot = row % SLOTS
            centre_f, centre_t, centre_w = self.centres[lane]
            for column in range(2):
                metric = int(walked[row, column])
                place = next((i for i in range(8) if metric > kept[i].metric), None)
                if place is None:
                    continue
                entry = Entry(
                    metric, lane, slot, column,
                    (centre_f + ((slot >> 3) - 4) * self.config["FSTEP"]) % 65536,
                    (centre_t + ((slot & 7) - 4) * self.config["TSTEP"]) % 60,
                    (centre_w + column * self.bin_symbols) % self.frame)
                kept.insert(place, entry)
                kept.pop()

        if self.locked and not self.summing:
            if self.detected_in_dwell:
                self.lock_idle_dwells = 0
            else:
                self.lock_idle_dwells += 1
                if self.lock_idle_dwells >= self.config["LOCK_DWELLS"]:
                    self.locked = False
        self.detected_in_dwell = False

        if not self.locked and kept[0].metric > 0 and kept[0].metric >= self.config["LOCK_THRESHOLD"]:
            self.locked = True
            self.lock_idle_dwells = 0
            self.lock = (kept[0].frequency, kept[0].timing, kept[0].window)

        centres = []
        for lane in range(LANES):
            if lane == 0 and self.locked:
                centres.append(self.lock)
            elif kept[lane].metric > 0 and kept[lane].metric >= self.config["CENTRE_THRESHOLD"]:
                centres.append((kept[lane].frequency, kept[lane].timing, kept[lane].window))
            else:
                centres.append(self.config["SEARCH_CENTRE"][lane])
        for lane in range(LANES):
            if centres[lane] != self.centres[lane]:
                self.clear_lane(lane)
        self.centres = centres

        record = []
        for entry in kept:
            record += entry.words()
        for f, t, w in centres:
            record += [f | t << 16, w]
        record += [self.lock[0] | self.lock[1] << 16 | (1 << 31 if self.locked else 0), 0, 0, 0]
        self.dwell_records.append(record)


def make_signal(scenario, length):
    rng = np.random.RandomState(scenario["seed"])
    uw = [(scenario["config"]["UW"] >> (2 * k)) & 3 for k in range(16)]
    frame = scenario["config"]["FRAME_SYMBOLS"]
    symbols = length // SYMBOL_SAMPLES + 2
    data = [uw[k % frame] if k % frame < 16 else rng.randint(4) for k in range(symbols)]
    transmitted = np.cumsum(data) % 4
    j = np.arange(length)
    symbol = (j - scenario["timing"]) // SYMBOL_SAMPLES + 1
    angle = 2 * np.pi * (scenario["frequency"] * j / 65536.0 + (transmitted[symbol] * 2 + 1) / 8.0)
    amplitude = scenario["amplitude"]
    if scenario.get("limited"):
        sample_i = np.where(np.cos(angle) >= 0, 127, -127)
        sample_q = np.where(np.sin(angle) >= 0, 127, -127)
    else:
        sample_i = np.rint(amplitude * math.sqrt(2) * np.cos(angle) + scenario["noise"] * rng.randn(length))
        sample_q = np.rint(amplitude * math.sqrt(2) * np.sin(angle) + scenario["noise"] * rng.randn(length))
    sample_i = np.clip(sample_i, -127, 127).astype(np.int64)
    sample_q = np.clip(sample_q, -127, 127).astype(np.int64)
    return np.stack([sample_i, sample_q], axis=1)


def simulate(scenario, stream, delay):
    config = scenario["config"]
    receiver = Receiver(config)
    dwell_blocks = max(1, config["DWELL_BLOCKS"])
    blocks = scenario["dwells"] * dwell_blocks
    for block in range(blocks):
        start = delay + BLOCK_SAMPLES * block
        receiver.run_block(block, stream[start:start + BLOCK_SAMPLES])
        if (block + 1) % dwell_blocks == 0:
            receiver.end_dwell()
    return receiver


def expected_words(scenario, receiver):
    config = scenario["config"]
    dwells = scenario["dwells"]
    metric_dwells = scenario["metric_dwells"]
    target = min(len(receiver.messages), scenario.get("messages", 99))
    peak = min(receiver.soft_blocks) if receiver.soft_blocks else 0
    header = [dwells, dwells * max(1, config["DWELL_BLOCKS"]), metric_dwells[0], len(metric_dwells),
              config["MSG_SYMBOLS"], target, peak, max(1, config["DWELL_BLOCKS"]), receiver.detections]
    words = header + [0] * (16 - len(header))
    for record in receiver.dwell_records:
        words += record
    for number, dwell in enumerate(metric_dwells):
        bank = receiver.finished[dwell]
        lane = number % LANES
        words += [int(bank[row, column]) for row in range(lane * SLOTS, (lane + 1) * SLOTS) for column in range(2)]
    buffer = receiver.messages[target - 1] if target else np.zeros((256, 2), dtype=np.int64)
    words += [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in buffer]
    return words


def write_hex(path, words, width):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        for word in words:
            handle.write("%0*x\n" % (width // 4, word))


def register_words(scenario):
    config = scenario["config"]
    pairs = [(REGISTER[name], config[name]) for name in REGISTER if name in config]
    for lane, (f, t, w) in enumerate(config["SEARCH_CENTRE"]):
        pairs += [(0x20 + 2 * lane, f | t << 16), (0x21 + 2 * lane, w)]
    words = []
    for address, data in pairs:
        words += [address, data]
    return words + [0xFFFFFFFF, 0]


def base_config(uw, frequency, timing, window, fstep=1092):
    return {
        "IRQ_MASK": 0x0F,
        "DWELL_BLOCKS": 2,
        "FSTEP": fstep,
        "TSTEP": 13,
        "FRAME_SYMBOLS": 16,
        "BIN_SYMBOLS": 2,
        "UW": uw,
        "UW_THRESHOLD": 28,
        "CENTRE_THRESHOLD": 0xFFFFFFFF,
        "LOCK_THRESHOLD": 0xFFFFFFFF,
        "MSG_SYMBOLS": 8,
        "LOCK_DWELLS": 8,
        "SEARCH_CENTRE": [((frequency + 8 * lane * fstep) % 65536, timing, window) for lane in range(LANES)],
    }


def scenarios():
    uw = 0x9E3779B9
    workload = base_config(uw, 0x1234, 28, 15)
    workload.update(DWELL_BLOCKS=4, LOCK_THRESHOLD=56)

    fullscale = base_config(uw, 0, 28, 15)
    fullscale.update(DWELL_BLOCKS=2, LOCK_THRESHOLD=48)

    ordering = base_config(uw, 0x0800, 28, 15)
    ordering["SEARCH_CENTRE"] = [(0x0800, 28, 15)] * LANES
    ordering.update(DWELL_BLOCKS=3)

    centre = base_config(uw, 0x2000, 28, 15)
    centre.update(DWELL_BLOCKS=3, CENTRE_THRESHOLD=40)

    return {
        "workload": {"config": workload, "seed": 11, "frequency": 0x1234, "timing": 30, "amplitude": 24,
                     "noise": 16, "dwells": 7, "metric_dwells": [2, 2, 3, 3, 4, 4]},
        "fullscale": {"config": fullscale, "seed": 12, "frequency": 0, "timing": 30, "amplitude": 127,
                      "limited": True, "noise": 0, "dwells": 9, "metric_dwells": [3]},
        "ordering": {"config": ordering, "seed": 13, "frequency": 0x0800, "timing": 30, "amplitude": 30,
                     "noise": 0, "dwells": 3, "metric_dwells": [2]},
        "centre": {"config": centre, "seed": 14, "frequency": 0x2000, "timing": 30, "amplitude": 24,
                   "noise": 12, "dwells": 4, "metric_dwells": [2, 3]},
    }


def summary(name, scenario, receiver):
    first = receiver.dwell_records
    lines = ["%s: detections %d messages %d soft blocks %s" % (
        name, receiver.detections, len(receiver.messages), sorted(receiver.soft_blocks))]
    for dwell, record in enumerate(first):
        top = [(record[2 * k], (record[2 * k + 1] >> 23) & 7, record[2 * k + 1] >> 26, (record[2 * k + 1] >> 22) & 1)
               for k in range(3)]
        lines.append("  dwell %d top %s lock %08x" % (dwell, top, record[28]))
    for number, dwell in enumerate(scenario["metric_dwells"]):
        lane = number % LANES
        zero = int((receiver.finished[dwell][lane * SLOTS:(lane + 1) * SLOTS, 0] == 0).sum())
        lines.append("  dwell %d lane %d rows with bin 0 at zero: %d" % (dwell, lane, zero))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for name, scenario in scenarios().items():
        dwell_blocks = max(1, scenario["config"]["DWELL_BLOCKS"])
        length = (scenario["dwells"] * dwell_blocks + 8) * BLOCK_SAMPLES
        stream = make_signal(scenario, length)
        write_hex(os.path.join(arguments.out, name + "_samples.hex"),
                  [(int(i) & 255) << 8 | (int(q) & 255) for i, q in stream], 16)
        write_hex(os.path.join(arguments.out, name + "_registers.hex"), register_words(scenario), 32)
        for delay in DELAYS:
            receiver = simulate(scenario, stream, delay)
            if arguments.verbose:
                print("delay %d %s" % (delay, summary(name, scenario, receiver)))
            write_hex(os.path.join(arguments.out, "%s_expected_%d.hex" % (name, delay)),
                      expected_words(scenario, receiver), 32)


if __name__ == "__main__":
    main()
