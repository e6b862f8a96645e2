#!/usr/bin/env python3
# Hudson-DBC test vector generator

import argparse
import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath
import estimator
import lane
import tile
import top
from constants import REPOSITORY, SEGMENTS, LATENCY, MBLK_CYCLES, DITHER as DITHER_A

CASES = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
TILE_MAGIC = 0xDBC7711E
TOP_MAGIC = 0xDBC7707F
TABLES_MAGIC = 0xDBC77AB1
SOFTWARE_MAGIC = 0xDBC750F7
DROPPED_MAGIC = 0xDBC7D0D5
RESET_CYCLES = 20
TAIL_CYCLES = 32


def cubic_table(cubic):
    table = []
    for k in range(SEGMENTS):
        y = (k * 65536 / SEGMENTS - 32768) / 32768
        value = y - cubic * y ** 3 + 3 * cubic ** 2 * y ** 5
        table.append(int(max(-32768, min(32767, np.floor(32768 * value + 0.5)))))
    return table


# Settings that invert a lane amplifier with gain g and cubic term c
def matched_settings(amplifier):
    gain, cubic = amplifier.gain, amplifier.cubic
    return cubic_table(cubic / gain ** 3), int(round(32768 / gain))


class Stimulus:
    """Per-cycle tile inputs, built step by step."""

    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.position = tile_id & 7
        self.rst_n = []
        self.dn = []
        self.strobe = []
        self.up_in = []
        self.signal = []
        self.codes = {}

    @property
    def cycle(self):
        return len(self.rst_n)

    def idle(self, cycles, signal=None, reset=False, up_words=None):
        signal = np.zeros(cycles) if signal is None else np.asarray(signal, dtype=float)
        for index in range(cycles):
            self.rst_n.append(0 if reset else 1)
            self.dn.append(0)
            self.strobe.append(0)
            self.up_in.append(0 if up_words is None else up_words[index % len(up_words)])
            self.signal.append(signal[index])

    def reset(self, cycles=RESET_CYCLES):
        self.idle(cycles, reset=True)

    # Send chain words back to back while the input keeps running
    def send(self, words, signal=None, gap=0):
        start = self.cycle
        total = len(words) * (gap + 1)
        signal = np.zeros(total) if signal is None else np.asarray(signal, dtype=float)
        for index in range(total):
            self.rst_n.append(1)
            self.dn.append(words[index // (gap + 1)] if index % (gap + 1) == 0 else 0)
            self.strobe.append(0)
            self.up_in.append(0)
            self.signal.append(signal[index])
        return start

    def pulse_strobe(self, offset=-1):
        self.strobe[offset] = 1


class TileCase:
    def __init__(self, name, title, tile_id, exact_reads=True):
        self.name = name
        self.title = title
        self.stimulus = Stimulus(tile_id)
        self.model = tile.Tile(tile_id, exact_reads=exact_reads)
        self.lanes = []

    # Use one lane model from a cycle onwards
    def use_lane(self, start, model):
        self.lanes.append((start, model))

    def build(self):
        stim = self.stimulus
        self.records = stim.cycle

        # Run on past the last record as the bench does (code_in = 0) so every record has its sample
        stim.idle(TAIL_CYCLES)
        cycles = stim.cycle
        self.model.control(stim.rst_n, stim.dn, stim.strobe)
        dither = self.model.dither()
        codes = np.zeros(cycles, dtype=np.int64)
        signal = np.asarray(stim.signal)
        for index, (start, model) in enumerate(self.lanes):
            stop = self.lanes[index + 1][0] if index + 1 < len(self.lanes) else self.records
            converted = model.convert(signal, dither)
            codes[start:stop] = converted[start:stop]
        for cycle, code in stim.codes.items():
            codes[cycle] = code
        self.codes = codes
        self.result = self.model.run(stim.rst_n, codes, stim.dn, stim.up_in, stim.strobe, reuse_control=True)
        return self.result

    def write(self, notes=()):
        stim = self.stimulus
        result = self.result
        cycles = self.records
        path = os.path.join(CASES, f"{self.name}.hex")
        lines = [
            f"// {self.title}",
            "// Generated file, do not edit.",
            f"// Generator: model/make_cases.py, command: {COMMAND}",
            "// Tile vector format: doc/model.rst, section Vector files.",
        ]
        lines += [f"// {note}" for note in notes]
        lines.append(" ".join(f"{w:08x}" for w in (TILE_MAGIC, cycles, stim.tile_id, 0, 0, 0, 0, 0)))
        checked = {"dither": 0, "sample": 0, "dn": 0, "up": 0, "strobe": 0, "alternatives": 0}
        for cycle in range(cycles):
            words = [0] * 8
            words[0] = (stim.rst_n[cycle] << 31) | (stim.strobe[cycle] << 30) | int(self.codes[cycle])
            words[1] = stim.dn[cycle]
            words[2] = stim.up_in[cycle]
            flags = 0
            dither = result.dither[cycle]
            if dither is not None:
                flags |= 1 << 31
                words[3] |= dither << 16
                checked["dither"] += 1
            if result.sample_ok[cycle + LATENCY]:
                flags |= 1 << 30
                words[3] |= int(result.sample[cycle + LATENCY]) & 0xFFFF
                checked["sample"] += 1
            if result.dn_out[cycle] is not None:
                flags |= 1 << 29
                words[4] = result.dn_out[cycle]
                checked["dn"] += 1
            if result.up_out[cycle] is not None:
                flags |= 1 << 28
                words[5] |= result.up_out[cycle]
                checked["up"] += 1
            if result.strobe_out[cycle] is not None:
                flags |= 1 << 27
                words[5] |= result.strobe_out[cycle] << 20
                checked["strobe"] += 1
            others = result.alternatives[cycle + LATENCY]
            if others:
                checked["alternatives"] += 1
            padded = [value & 0xFFFF for value in others] + [0] * (3 - len(others))
            flags |= len(others) << 24
            words[3] |= flags
            words[6] = (padded[0] << 16) | padded[1]
            words[7] = (padded[2] << 16) | (cycle & 0xFFFF)
            lines.append(" ".join(f"{w:08x}" for w in words))
        os.makedirs(CASES, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        coverage = result.coverage
        print(f"{self.name}: {cycles} cycles, checked " + ", ".join(f"{k} {v}" for k, v in checked.items()))
        print(f"{self.name}: coverage " + ", ".join(f"{k} {v}" for k, v in coverage.items()))
        for cycle, snapshot, words in result.snapshots:
            state = "undefined" if snapshot is None else f"N {snapshot[0]} C1 {snapshot[1]} C2 {snapshot[2]}"
            print(f"{self.name}: snapshot at aligned cycle {cycle}: {state}")
        return checked


def nominal_words(position, broadcast=False):
    table1, table2, ginv1, ginv2, delta = tile.nominal_settings()
    return tile.configuration_words(position, table1, table2, ginv1, ginv2, delta, broadcast)


# Ramp and sine through an ideal lane with nominal tables
def case_nominal():
    case = TileCase("tile_nominal", "Tile, nominal tables, ramp then sine, ideal lane", 0x3)
    stim = case.stimulus
    stim.reset()
    case.use_lane(0, lane.Lane())
    foreign = [tile.chain_word(p, kind, 0x7F5555) for p in (2, 4) for kind in (0, 1, 2, 3, 5, 6)]
    stim.send(foreign[:6] + nominal_words(3) + foreign[6:] + [tile.chain_word(3, 7, 0xFFFFFF)])
    stim.idle(40)
    stim.idle(1300, lane.ramp(1300, -32768, 32767))
    stim.idle(1400, lane.sine(1400, 32000, lane.coherent(1400, 13)))
    stim.idle(20)
    case.build()
    return case


def case_workload():
    case = TileCase("tile_workload", "Tile, sustained workload, two-tone input, non-ideal lane", 0x8)
    stim = case.stimulus
    stim.reset()
    amplifier1 = lane.Amplifier(1.012, -0.02)
    amplifier2 = lane.Amplifier(0.991, 0.015)
    table1, ginv1 = matched_settings(amplifier1)
    table2, ginv2 = matched_settings(amplifier2)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2, noise=0.5, seed=11))
    stim.send(tile.configuration_words(0, table1, table2, ginv1, ginv2, [0] * 7))
    stim.send(tile.seed_words(0, 0x2468ACE, restart=True, enable=True))
    cycles = 3600
    stim.idle(cycles, lane.multitone(cycles, [20000, 11000], [lane.coherent(cycles, 97), lane.coherent(cycles, 371)]))
    case.build()
    return case


# Codes that reach the corners of the datapath
def corner_codes(rng, count):
    codes = []
    for _ in range(count):
        b1 = int(rng.choice([0x7F, 0x00, int(rng.integers(0, 128))]))
        b2 = int(rng.choice([0x7F, 0x00, int(rng.integers(0, 128))]))
        b3 = int(rng.choice([0x1F, 0x00, int(rng.integers(0, 32))]))
        codes.append((b1 << 12) | (b2 << 5) | b3)
    return codes


def case_cubic():
    case = TileCase("tile_cubic", "Tile, cubic tables, inverse gains and weight corrections, corner codes", 0xD)
    stim = case.stimulus
    rng = np.random.default_rng(2024)
    stim.reset()
    amplifier1 = lane.Amplifier(1.035, -0.045)
    amplifier2 = lane.Amplifier(0.97, 0.03)
    delta = [37, -52, 120, -211, 405, -640, 1003]
    table1, ginv1 = matched_settings(amplifier1)
    table2, ginv2 = matched_settings(amplifier2)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2, stage1_error=delta, seed=5))
    stim.send(tile.configuration_words(5, table1, table2, ginv1, ginv2, delta, broadcast=True))
    stim.send(tile.seed_words(5, 0x5A5A5A5, restart=True, enable=False))
    stim.idle(30)
    stim.idle(1200, lane.sine(1200, 32600, lane.coherent(1200, 7)))

    # Random and corner codes straight into the port
    start = stim.cycle
    stim.idle(1500)
    random_codes = [int(rng.integers(0, 1 << 19)) for _ in range(700)] + corner_codes(rng, 800)
    for offset, code in enumerate(random_codes):
        stim.codes[start + offset] = code

    # Steepest tables: the last segment and saturation of the entries
    stim.send(tile.configuration_words(5, cubic_table(-0.09), cubic_table(0.12), 65535, 20000, [-2000] * 7))
    start = stim.cycle
    stim.idle(900)
    for offset, code in enumerate(corner_codes(rng, 900)):
        stim.codes[start + offset] = code
    stim.idle(20)
    case.build()
    return case


def case_delays():
    case = TileCase("tile_delays", "Tile, dither delays 1 and 8, equal and unequal per amplifier", 0xB)
    stim = case.stimulus
    stim.reset()
    amplifier1 = lane.Amplifier(1.02, -0.03)
    amplifier2 = lane.Amplifier(0.985, 0.02)
    table1, ginv1 = matched_settings(amplifier1)
    table2, ginv2 = matched_settings(amplifier2)
    signal_cycles = 4000
    signal = lane.sine(signal_cycles, 31000, lane.coherent(signal_cycles, 31))
    used = 0

    def run(cycles):
        nonlocal used
        stim.idle(cycles, signal[used:used + cycles])
        used += cycles

    stim.send(tile.configuration_words(3, table1, table2, ginv1, ginv2, [0] * 7))
    stim.send(tile.seed_words(3, 0x13579BD, restart=True, enable=True))
    for delay1, delay2 in ((1, 8), (8, 1), (8, 8), (1, 1), (3, 6)):
        start = stim.send([tile.delay_word(3, delay1, delay2)], signal[used:used + 1])
        used += 1
        case.use_lane(start + 2, lane.Lane(amplifier1, amplifier2, delay1=delay1, delay2=delay2))
        run(700)
    stim.idle(20)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2))
    case.lanes.sort(key=lambda item: item[0])
    case.build()
    return case


def case_update():
    case = TileCase("tile_update", "Tile, table and inverse gain update during traffic (old or new per entry)", 0x1,
                    exact_reads=False)
    stim = case.stimulus
    stim.reset()
    amplifier1 = lane.Amplifier(1.03, -0.04)
    amplifier2 = lane.Amplifier(0.98, 0.025)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2))
    stim.send(nominal_words(1))
    stim.send(tile.seed_words(1, 0x0F0F0F0, restart=True, enable=True))
    cycles = 3200
    signal = lane.sine(cycles, 31500, lane.coherent(cycles, 23))
    stim.idle(600, signal[:600])

    # Whole new tables back to back, then single entries with gaps
    table1, ginv1 = matched_settings(amplifier1)
    table2, ginv2 = matched_settings(amplifier2)
    words = tile.configuration_words(1, table1, table2, ginv1, ginv2, [0] * 7)
    stim.send(words, signal[600:600 + len(words)])
    used = 600 + len(words)
    stim.idle(400, signal[used:used + 400])
    used += 400
    rng = np.random.default_rng(7)
    single = []
    for _ in range(40):
        index = int(rng.integers(0, SEGMENTS))
        kind = int(rng.integers(0, 2))
        value = (table1 if kind == 0 else table2)[index] + int(rng.integers(-40, 41))
        single.append(tile.chain_word(1, kind, (index << 16) | (value & 0xFFFF)))
    single.append(tile.chain_word(1, 2, ginv1 + 300))
    single.append(tile.chain_word(1, 2, (1 << 16) | (ginv2 - 200)))
    stim.send(single, signal[used:used + 8 * len(single)], gap=7)
    used += 8 * len(single)
    stim.idle(cycles - used, signal[used:cycles])
    case.build()
    return case


def case_snapshot():
    case = TileCase("tile_snapshot", "Tile, correlator windows and upstream snapshot words", 0x5)
    stim = case.stimulus
    stim.reset()
    amplifier1 = lane.Amplifier(1.025, -0.035)
    amplifier2 = lane.Amplifier(0.975, 0.02)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2))
    stim.send(nominal_words(5))
    stim.idle(20)
    stim.send(tile.seed_words(5, 0x6D2B79F, restart=True, enable=True))
    cycles = 3000
    signal = lane.multitone(cycles, [18000, 12000], [lane.coherent(cycles, 41), lane.coherent(cycles, 153)])
    upstream = [(1 << 16) | (0xA000 + index) for index in range(16)]

    # Window 1 from the enable, window 2 between two strobes, then a strobe while disabled
    stim.idle(900, signal[:900])
    stim.pulse_strobe()
    stim.idle(1400, signal[900:2300], up_words=upstream)
    stim.pulse_strobe()
    stim.idle(300, signal[2300:2600])
    stim.send([tile.command_word(5, restart=False, enable=False)], signal[2600:2601])
    stim.idle(200, signal[2601:2801], up_words=upstream)
    stim.pulse_strobe()
    stim.idle(199, signal[2801:3000])
    case.build()
    return case


def case_reset():
    case = TileCase("tile_reset", "Tile, reset in mid-traffic, chain word in the first cycle after reset", 0xA)
    stim = case.stimulus
    stim.reset()
    amplifier1 = lane.Amplifier(1.01, -0.02)
    amplifier2 = lane.Amplifier(0.99, 0.01)
    case.use_lane(0, lane.Lane(amplifier1, amplifier2, delay1=4, delay2=7))
    stim.send(nominal_words(2))
    stim.send(tile.seed_words(2, 0x7654321, restart=True, enable=True))
    stim.send([tile.delay_word(2, 4, 7)])
    cycles = 2000
    signal = lane.sine(cycles, 30000, lane.coherent(cycles, 17))
    stim.idle(500, signal[:500])
    stim.reset()

    # Delays in the first cycle after the reset, no seed: the restart takes the seed's reset value
    start = stim.send([tile.delay_word(2, 5, 3)], signal[500:501])
    case.use_lane(start + 2, lane.Lane(amplifier1, amplifier2, delay1=5, delay2=3))
    words = nominal_words(2)
    used = 501 + len(words)
    stim.send(words, signal[501:used])
    stim.send([tile.command_word(2, restart=True, enable=True)], signal[used:used + 1])
    stim.idle(cycles - used - 1, signal[used + 1:])
    case.build()
    return case


# Lanes of the top: every amplifier with its own gain, cubic term and drift
def top_lanes(seed):
    rng = np.random.default_rng(seed)
    lanes = []
    for _ in range(top.LANES):
        amplifiers = [lane.Amplifier(1 + rng.uniform(-0.04, 0.04), rng.uniform(-0.05, 0.05),
                                     gain_drift=rng.uniform(-4e-4, 4e-4), cubic_drift=rng.uniform(-3e-4, 3e-4))
                      for _ in range(2)]
        lanes.append(lane.Lane(*amplifiers))
    return lanes


# Channel A sees an idle input (3 LSB noise), channel B an interleaved full-scale sine
def top_signals(records, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(records)
    signals = []
    for index in range(top.LANES):
        if index < 8:
            signals.append(rng.normal(0.0, 3.0, records))
        else:
            phase = 8 * n + (index - 8)
            signals.append(30000.0 * np.sin(2 * np.pi * 0.0123457 * phase / 8))
    return signals


class TopCase:
    def __init__(self, name, title, records, sysref=(), core_resets=(), register_resets=(), seed=1,
                 software_loads=(), forced_codes=None, signals=None, register_writes=None, checked_until=None):
        self.name = name
        self.checked_until = records if checked_until is None else checked_until
        self.appendix = []
        self.title = title
        self.records = records
        self.lanes = top_lanes(seed)
        self.signals = top_signals(records, seed) if signals is None else signals
        self.temperature = 40.0 * np.arange(records) / records
        self.model = top.Top(records, self.lanes, self.signals, self.temperature, sysref=sysref,
                             core_resets=core_resets, software_loads=software_loads, forced_codes=forced_codes,
                             register_writes=register_writes)
        self.rst_core_n = np.ones(records, dtype=np.int64)
        self.rst_reg_n = np.ones(records, dtype=np.int64)
        for first, length in core_resets:
            self.rst_core_n[first:first + length] = 0
        for first, length in register_resets:
            self.rst_reg_n[first:first + length] = 0

    def build(self):
        self.model.run()
        return self

    # Output error of every window against the same lanes with ideal amplifiers
    def errors(self):
        model = self.model
        values, checked = model.samples()
        nominal = datapath.nominal_table()
        report = []
        ideal = np.zeros_like(values)
        for index in range(top.LANES):
            dither = model.results[index].dither
            codes = lane.Lane().convert(self.signals[index], dither)
            pairs = [lane.Lane.delayed(dither, d) for d in (2, 1)]
            ideal[index], *_ = datapath.convert(codes, pairs[0] >> 1, pairs[0] & 1, pairs[1] >> 1, pairs[1] & 1,
                                                nominal, nominal, 32768, 32768, [0] * 7)
        installed = [h for h in model.history if not h["dropped"]]
        starts = [model.aligner_start] + [h["load_end"] for h in installed]
        stops = [h["load_start"] for h in installed] + [self.records - LATENCY]
        for start, stop in zip(starts, stops):
            for channel in range(2):
                lanes = slice(8 * channel, 8 * channel + 8)
                mask = checked[lanes, start:stop]
                error = (values[lanes, start:stop] - ideal[lanes, start:stop])[mask]
                if error.size:
                    report.append((start, stop, channel, float(np.sqrt(np.mean(error.astype(float) ** 2))),
                                   int(np.abs(error).max())))
        return report

    def write(self):
        model = self.model
        values, checked = model.samples()
        dither = model.dither()
        aligner = model.aligner
        lines = [
            f"// {self.title}",
            "// Generated file, do not edit.",
            f"// Generator: model/make_cases.py, command: {COMMAND}",
            "// Top vector format: doc/model.rst, section Vector files.",
        ]
        installed = sum(1 for entry in model.history if not entry["dropped"])
        header = (TOP_MAGIC, self.records, model.window.bit_length() - 1, installed, model.ready[0],
                  model.aligner_start)
        lines.append(" ".join(f"{w:x}" for w in header + (0,) * 20))
        checked_samples = 0
        for record in range(self.records):
            words = [int(model.codes[index][record]) for index in range(top.LANES)]
            lane_dither = 0
            dither_ok = all(dither[index][record] is not None for index in range(top.LANES))
            if dither_ok:
                for index in range(top.LANES):
                    lane_dither |= dither[index][record] << (2 * index)
            words.append(lane_dither)
            sample_ok = bool(checked[:, record].all()) and record + LATENCY + 1 < self.records
            kept = record < self.checked_until
            sample_ok &= kept
            for pair in range(8):
                words.append(((int(values[2 * pair + 1, record]) & 0xFFFF) << 16) |
                             (int(values[2 * pair, record]) & 0xFFFF) if kept else 0)
            output = min(record + LATENCY + 1, self.records - 1)
            control = int(model.sysref[record])
            control |= int(self.rst_core_n[record]) << 2
            control |= int(self.rst_reg_n[record]) << 3
            control |= int(aligner.valid[output]) << 8
            control |= int(aligner.mblk[output]) << 9
            control |= int(dither_ok) << 16
            control |= int(sample_ok) << 17
            checked_samples += int(sample_ok)
            words.append(control)
            lines.append(" ".join(f"{w:x}" for w in words))
        path = os.path.join(CASES, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{self.name}: {self.records} records, samples checked in {checked_samples}, "
              f"core ready {model.ready}, first window {model.aligner_start}, "
              f"window ends {[int(end) for _, end in model.window_ends]}")
        self.write_tables()

    def write_tables(self):
        model = self.model
        installed = [h for h in model.history if not h["dropped"]]
        words_per_window = 1 + 32 + 32 + 16 * SEGMENTS + 256
        lines = [
            f"// {self.title}: ginv, K, SRAM words and snapshot words after each window",
            "// Generated file, do not edit.",
            f"// Generator: model/make_cases.py, command: {COMMAND}",
            f"{TABLES_MAGIC:08x} {len(installed):08x} {words_per_window:08x}",
        ]
        for entry in installed:
            lines.append(f"// window {entry['window']}, strobe at the hub in record {entry['end'] + 1}, "
                         f"load ends in record {entry['load_end']}")
            lines.append(f"{entry['end'] + 1:08x}")
            lines.append(" ".join(f"{int(v):08x}" for v in entry["ginv"]))
            lines.append(" ".join(f"{int(v):08x}" for v in estimator.cubic_register(entry["cubic"])))
            image = estimator.sram_image(entry["tables"])
            for channel in range(2):
                for word in image[channel]:
                    for part in range(estimator.ENTRIES_PER_WORD // 2):
                        lines.append(f"{(word >> (32 * part)) & 0xFFFFFFFF:08x}")
            for channel in range(2):
                lines.append(" ".join(f"{(1 << 16) | int(w):05x}" for w in entry["snapshot"][channel]))

        # Software loads: the record of the CONTROL write, its value, then WEIGHT, SEED and DELAY as read back
        loads = [entry["load"] for entry in model.software_history]
        lines.append("// software loads")
        lines.append(f"{SOFTWARE_MAGIC:08x} {len(loads):08x}")
        for load, entry in zip(loads, model.software_history):
            lines.append(f"// CONTROL write in record {load.record}, first word in record {entry['load_start']}, "
                         f"last in record {entry['load_end'] - 1}")
            lines.append(f"{load.record:08x} {load.control:08x}")
            for lane_index in range(top.LANES):
                lines.append(" ".join(f"{load.weights[lane_index][i] & 0xFFFFFFFF:08x}" for i in range(7)))
            lines.append(" ".join(f"{seed:08x}" for seed in load.seeds))
            lines.append(" ".join(f"{((delay2 - 1) << 3) | (delay1 - 1):08x}" for delay1, delay2 in load.delays))

        # List the dropped windows: the record of each strobe, 1 if a later strobe abandoned its collection
        dropped = [entry for entry in model.history if entry["dropped"]]
        lines.append("// dropped windows")
        lines.append(f"{DROPPED_MAGIC:08x} {len(dropped):08x}")
        for entry in dropped:
            lines.append(f"{entry['end'] + 1:08x} {int(entry.get('abandoned', False)):08x}")
        lines += self.appendix
        path = os.path.join(CASES, f"{self.name}_tables.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for entry in installed:
            print(f"{self.name}: window {entry['window']}: ginv A0 {int(entry['ginv'][0])}/{int(entry['ginv'][1])}, "
                  f"K A0 {float(estimator.cubic_value(entry['cubic'][0])):+.4f}/"
                  f"{float(estimator.cubic_value(entry['cubic'][1])):+.4f}")
        for entry in dropped:
            reason = "abandoned during collection" if entry.get("abandoned") else "estimator busy"
            print(f"{self.name}: window {entry['window']} dropped, strobe in record {entry['end'] + 1}, {reason}")


# Cycle in which the first rebuild's word for one amplifier-1 entry sits in the tile's chain register, the last
# code that must still read the old value, and the codes whose sample differs between the two values whatever
# the dither of that code
def entry_rewrite(model, lane_index, entry):
    node = model.tiles[lane_index]
    versions = node.control_state[0]
    settings = node.settings
    version = versions["table1"]
    tables = settings.values["table1"]
    rebuild = next(h for h in model.history if not h["dropped"])
    cycle = next(c for c in range(rebuild["load_start"], rebuild["load_end"])
                 if version[c] >= 0 and tables[version[c + 1]][entry] != tables[version[c]][entry])
    record = cycle - tile.SETTING_READS["table1"][0]
    used = {group: settings.get(group, int(versions[group][record + read]))
            for group, (read, _, _) in tile.SETTING_READS.items()}
    written = settings.get("table1", int(version[cycle + 1]))
    codes = np.arange(1 << 19, dtype=np.int64)
    differs = np.ones(len(codes), dtype=bool)
    for sign1, select1, sign2, select2 in itertools.product((0, 1), repeat=4):
        pairs = [np.full(len(codes), bit, dtype=np.int64) for bit in (sign1, select1, sign2, select2)]
        old = datapath.convert(codes, *pairs, used["table1"], used["table2"], used["ginv1"], used["ginv2"], used["delta"])
        new = datapath.convert(codes, *pairs, written, used["table2"], used["ginv1"], used["ginv2"], used["delta"])
        differs &= old[0] != new[0]
    return cycle, record, codes[differs]


def case_top_calib():
    records = 20480
    title = "Top, nominal load, then 2^12 windows with drifting gain and cubic terms"
    probe = top.Top(records, top_lanes(1), top_signals(records, 1), 0.0, sysref=(6001,))
    probe_aligner = probe_phase(probe)

    # Second pulse where the multiblock counter already restarts (no re-phase)
    second = next(c for c in range(11000, records) if probe_aligner.count[c + 1] == MBLK_CYCLES - 1)

    # Hold lane B3 on one code while the first rebuild rewrites entry 36 of its amplifier-1 table. The code is
    # chosen so that the old and the new entry round to different samples, which makes the sample of the last
    # code before the write show in which cycle the tile starts to use a written entry.
    lane_index, entry = 11, 36
    plain = TopCase("top_calib", title, records, sysref=(6001, second)).build()
    cycle, record, codes = entry_rewrite(plain.model, lane_index, entry)
    if not len(codes):
        raise RuntimeError(f"no code tells entry {entry} of lane {lane_index} before and after its rewrite")
    code = int(codes[len(codes) // 2])
    forced = {lane_index: [(record - 64, np.full(128, code, dtype=np.int64))]}
    case = TopCase("top_calib", title, records, sysref=(6001, second), forced_codes=forced)
    case.build()
    _, checked = case.model.samples()
    if entry_rewrite(case.model, lane_index, entry)[:2] != (cycle, record) or not checked[lane_index, record]:
        raise RuntimeError(f"the sample of record {record} does not check the rewrite of entry {entry}")
    print(f"top_calib: lane {lane_index} holds code {code:05x} from record {record - 64}, entry {entry} of its "
          f"table 1 is written in cycle {cycle}, record {record} is the last code that reads the old value")
    for start, stop, channel, rms, worst in case.errors():
        print(f"top_calib: records {start}..{stop} channel {'AB'[channel]}: error rms {rms:.3f} LSB, max {worst} LSB")
    return case


# Core reset alone after the first window's load, register reset alone before it. After the second start-up
# every lane takes random and corner codes for a while, which reach every table segment, then a software load
# sends new weight corrections and seeds with an LFSR restart.
def case_top_reset():
    records = 16384
    rng = np.random.default_rng(29)
    forced = {}
    for index in range(top.LANES):
        codes = [int(rng.integers(0, 1 << 19)) for _ in range(400)] + corner_codes(rng, 300)
        forced[index] = [(12200, np.array(codes, dtype=np.int64))]
    # Small negative corrections set every bit below each weight's leading one, so a bit stuck at 0 shows.
    # The two smallest weights get large corrections that carry into the next bits both ways.
    weights = [[-3 - (7 * index + 3 * i) % 41 * 3 for i in range(5)] + [9000 + 37 * index, -9000 - 53 * index]
               for index in range(top.LANES)]
    seeds = [(0x2468ACE * (index + 3) ^ 0x5A5A5A5) & 0x7FFFFFFF for index in range(top.LANES)]
    delays = [(2, 1)] * top.LANES
    load = top.SoftwareLoad(13901, weights, seeds, delays)
    case = TopCase("top_reset", "Top, core reset alone in mid-traffic, second nominal load, register reset alone, "
                   "corner codes and a software load with new settings", records,
                   core_resets=((9400, 16),), register_resets=((3000, 16),), seed=2,
                   software_loads=(load,), forced_codes=forced)
    case.build()
    model = case.model
    print(f"top_reset: epochs start in records {model.epochs}, core ready in {model.ready}")
    return case


# Random input on every lane. A window of 2^12 ends in cycle S, and SYSREF edges every third cycle from S + 2 to
# S + 59 end the next window in S + 49, during the first one's collection. Then come a level held for five cycles,
# a pulse on the current phase and edges every 37 cycles, whose short windows the busy estimator drops.
def case_top_sysref():
    records = 20480
    title = "Top, random input, a window ending during the collection of the one before, SYSREF held, on the phase and in a burst"
    rng = np.random.default_rng(37)
    lanes = top_lanes(3)
    signals = [rng.uniform(-30000.0, 30000.0, records) for _ in range(top.LANES)]

    # Place edges every third cycle after the first strobe
    strobes = probe_strobes(records, lanes, signals, ())
    first = strobes[0]
    sysref = [first + 2 + 3 * index for index in range(20)]
    strobes = probe_strobes(records, lanes, signals, sysref)
    if strobes[1] - strobes[0] >= top.HubTiming.collect_last:
        raise RuntimeError(f"the second window ends {strobes[1] - strobes[0]} cycles after the first, after its collection")

    # Place the held level and the on-phase pulse after the fourth strobe, then the burst
    held = strobes[3] + 300
    sysref += list(range(held, held + 5))
    probe = top.Top(records, lanes, signals, 0.0, sysref=sysref)
    count = probe_phase(probe).count
    on_phase = next(c for c in range(held + 300, records) if count[c + 1] == MBLK_CYCLES - 1)
    sysref.append(on_phase)
    burst = on_phase + 300
    sysref += list(range(burst, burst + 3000, 37))

    case = TopCase("top_sysref", title, records, sysref=sysref, seed=3, signals=signals)
    case.build()

    # Compare the abandoned window's own estimate, from the tiles' snapshots, with that of the window replacing it
    model = case.model
    abandoned = next(entry for entry in model.history if entry.get("abandoned"))
    solved = next(entry for entry in model.history if not entry["dropped"])
    aligned = abandoned["end"] + 1 + 8
    snapshot = np.zeros((2, 128), dtype=np.int64)
    for index in range(top.LANES):
        words = next(words for cycle, _, words in model.results[index].snapshots if cycle == aligned)
        snapshot[index // 8, 16 * (index % 8):16 * (index % 8 + 1)] = [word & 0xFFFF for word in words]
    ginv, cubic = estimator.nominal_state()
    ginv, cubic, _ = estimator.update(snapshot, ginv, cubic)
    alone = estimator.ginv_value(ginv)
    for amplifier in (0, 1, 16, 17):
        print(f"top_sysref: GINV[{amplifier}] {int(alone[amplifier]):04x} from the window of record "
              f"{abandoned['end'] + 1} alone, {int(solved['ginv'][amplifier]):04x} from the window that replaces it")
    if all(alone[amplifier] == solved["ginv"][amplifier] for amplifier in (0, 1, 16, 17)):
        raise RuntimeError("the abandoned window alone gives the same GINV as the window that replaces it")
    print(f"top_sysref: edges every third cycle from record {sysref[0]}, level held from {held}, "
          f"pulse on the phase in {on_phase}, edges every 37 cycles from {burst} to {sysref[-1]}")
    return case


# GINV and CUBIC writes whose handshakes fall 0 to 30 cycles before a window's strobe. The testbench writes both
# registers of each amplifier written late in the window before back to the model's value, reads GINV of one
# amplifier to set the ring head and then makes one or two late writes. Amplifiers 5 and 21 cover every offset
# between them, and amplifiers 10 and 29 stand for the rest of each channel.
LATE_MAGIC = 0xDBC71A7E
LATE_FIRST_STROBE = 2501
LATE_SPACING = 2912
LATE_TAIL = 2800
LATE_OTHERS = (10, 29)
LATE_LANES = (2, 10, 5, 14)

# Codes of the late-write lanes whose dither correlations reach the residue rails for any table and inverse gain.
# The tiles get the result of whichever way the estimator took a late write, and with ordinary codes that would
# change every later snapshot of the lane. On the rails each update depends on the state and the counts alone.
CODE_HIGH1 = 0x7F
CODE_HIGH2 = 0x1F


def late_plan():
    plan = []
    heads = []

    # Pairs 16 cycles apart, the first write with the ring head on its amplifier and the second 15 places away
    for index in range(15):
        first = 5 if index % 2 == 0 else 21
        cubic = index % 4 >= 2
        plan.append([(first, cubic, 30 - index), (26 - first, not cubic, 14 - index)])
        heads.append(20 if index % 2 else 4)

    # Single and other amplifiers, from other heads
    plan.append([(21, False, 15)])
    heads.append(12)
    plan.append([(LATE_OTHERS[0], True, 30), (LATE_OTHERS[1], False, 10)])
    heads.append(8)
    return plan, heads


# Window strobes with the parity each plan needs, and SYSREF edges that end every window there
def late_strobes(plan, first_window):
    strobes = []
    start = first_window
    for writes in plan:
        strobe = LATE_FIRST_STROBE if not strobes else strobes[-1] + LATE_SPACING
        if (strobe - writes[0][2]) % 2:
            strobe += 1
        strobes.append(strobe)
    edges = []
    for strobe in strobes:
        edges += [start + (k * (strobe - start)) // 16 - 2 for k in range(1, 17)]
        start = strobe
    return strobes, edges


# Dither of one lane, from the control words of a run without the closed loop
def lane_dither(probe, index):
    channel, position = divmod(index, 8)
    dn = list(probe.channels[channel].dn)
    strobe = list(probe.channels[channel].strobe)
    for step in range(position + 1):
        state = tile.Tile(channel * 8 + step).control(probe.rst_n, dn, strobe)
        dn = [0 if word is None else word for word in state[2]]
        strobe = [0 if bit is None else bit for bit in state[3]]
    return np.array([0 if code is None else code for code in state[1]], dtype=np.int64)


# Smallest inverse output of the rail codes over the extreme tables and inverse gains, with its sign checked
def rail_margin():
    codes = np.array([(b2 << 5) | b3 for b2 in (0, CODE_HIGH1) for b3 in (0, CODE_HIGH2)], dtype=np.int64)
    pairs = np.array(list(itertools.product((0, 1), repeat=4)), dtype=np.int64)
    code = np.repeat(codes, len(pairs))
    bits = [np.tile(pairs[:, index], len(codes)) for index in range(4)]
    tables = [estimator.build_table(c) for c in (estimator.CUBIC_MIN, 0, estimator.CUBIC_MAX)]
    smallest = 1 << 16
    for table1, table2, ginv1, ginv2 in itertools.product(tables, tables, (16384, 65535), (16384, 65535)):
        _, u1, u2, _, _ = datapath.convert(code, *bits, table1, table2, ginv1, ginv2, [0] * 7)
        if np.any((u1 > 0) != ((code >> 5) == CODE_HIGH1)) or np.any((u2 > 0) != ((code & 0x1F) == CODE_HIGH2)):
            raise RuntimeError("a rail code gives an inverse output of the wrong sign")
        smallest = min(smallest, int(np.abs(u1).min()), int(np.abs(u2).min()))
    return smallest


def case_top_estwrite():
    rng = np.random.default_rng(41)
    plan, heads = late_plan()
    lanes = top_lanes(4)
    probe = top.Top(1 << 14, lanes, [np.zeros(1 << 14)] * top.LANES, 0.0)
    probe.startup()
    strobes, edges = late_strobes(plan, probe.aligner_start)
    records = strobes[-1] + LATE_TAIL
    signals = [np.zeros(records)] * top.LANES
    found = probe_strobes(records, lanes, signals, edges)
    if found[:len(strobes)] != strobes or len(found) != len(strobes):
        raise RuntimeError(f"the SYSREF edges give strobes {found}, the plan needs {strobes}")

    # Update mode of each late-write amplifier in each window: the gain after a GINV write, K after a CUBIC
    # write. The direction alternates so that the state stays in range.
    late_amplifiers = [2 * lane + amp for lane in LATE_LANES for amp in (0, 1)]
    signs = {}
    turns = {(j, cubic): 0 for j in late_amplifiers for cubic in (False, True)}
    for window, writes in enumerate(plan):
        written = {j: cubic for j, cubic, _ in writes}
        for j in late_amplifiers:
            cubic = written.get(j, False)
            increase = turns[j, cubic] % 2 == 0
            turns[j, cubic] += 1
            if cubic:
                signs[window, j] = (-1, 1) if increase else (1, -1)
            else:
                signs[window, j] = (-1, -1) if increase else (1, 1)

    # Random codes on every lane, rail codes on the late-write lanes. The snapshot of window w holds the codes
    # of cycles strobe(w - 1) - 4 to strobe(w) - 5.
    forced = {}
    bounds = [strobe - 4 for strobe in strobes]
    control = probe_run(records, lanes, signals, edges)
    for index in range(top.LANES):
        codes = rng.integers(0, 1 << 19, records).astype(np.int64)
        if index in LATE_LANES:
            dither = lane_dither(control, index)
            window = np.searchsorted(bounds, np.arange(records), side="right")
            window = np.minimum(window, len(plan) - 1)
            for amp, shift, delay, high in ((0, 5, 2, CODE_HIGH1), (1, 0, 1, CODE_HIGH2)):
                j = 2 * index + amp
                pair = np.concatenate([np.zeros(delay, dtype=np.int64), dither[:-delay]])
                target = np.array([signs[w, j] for w in range(len(plan))])[window, pair & 1]
                positive = np.where(pair >> 1, -target, target) > 0
                mask = 0x7F if amp == 0 else 0x1F
                codes &= ~(mask << shift)
                codes |= np.where(positive, high, 0) << shift
        forced[index] = [(0, codes)]

    # Restore writes: the testbench writes back both registers of each amplifier written late in the window before
    def restores(number, ginv_state, cubic_state):
        if number == 0:
            return []
        return [write for j, _, _ in plan[number - 1]
                for write in ((j, False, int(ginv_state[j]) >> 4), (j, True, int(cubic_state[j]) & 0xFFFFFFFF))]

    title = "Top, random codes, GINV and CUBIC writes 0 to 30 cycles before the strobes of short windows"
    case = TopCase("top_estwrite", title, records, sysref=edges, seed=4, signals=signals, forced_codes=forced,
                   register_writes=restores, checked_until=strobes[0] + 700)
    case.build()
    model = case.model
    installed = [entry for entry in model.history if not entry["dropped"]]
    if len(installed) != len(plan) or [entry["end"] + 1 for entry in installed] != strobes:
        raise RuntimeError("the model does not solve every planned window")

    # Every late-write amplifier's residues sit on their rails, with room for any settings and for one code at
    # each end of the window
    for index in LATE_LANES:
        aligned = [cycle for cycle, _, _ in model.results[index].snapshots]
        if any(strobe + 8 not in aligned for strobe in strobes):
            raise RuntimeError(f"lane {index} takes its snapshots in cycles {aligned}, not 8 cycles after each strobe")
    smallest = rail_margin()
    rail = 1 << 19
    for window, entry in enumerate(installed):
        for index in LATE_LANES:
            channel, position = divmod(index, 8)
            _, residues, skip = estimator.compress_tile(entry["snapshot"][channel][16 * position:16 * position + 16])
            words = entry["snapshot"][channel][16 * position:16 * position + 4]
            totals = [int(words[0]) | int(words[1]) << 16, int(words[2]) | int(words[3]) << 16]
            for amp in range(2):
                for select, amplitude in enumerate(DITHER_A):
                    sign = signs[window, 2 * index + amp][select]
                    shift = max(0, totals[select].bit_length() - estimator.COUNT_KEEP_BITS)
                    room = ((totals[select] - 2) * smallest - 2 * 32768 - sign * totals[select] * amplitude) >> shift
                    expected = rail - 1 if sign > 0 else -rail
                    if skip or residues[amp][select] != expected or room < rail:
                        raise RuntimeError(f"window {window} lane {index} amplifier {amp + 1} amplitude {select + 1}: "
                                           f"residue {residues[amp][select]}, room {room}")

    # Results of each late write taken and refused
    appendix = ["// late writes: strobe record, head amplifier and its GINV, then per write the amplifier, register,",
                "// value, offset, GINV and CUBIC when refused, GINV and CUBIC when taken",
                f"{LATE_MAGIC:08x} {len(plan):08x}"]
    for window, (entry, writes) in enumerate(zip(installed, plan)):
        ginv_before, cubic_before = entry["state_before"]
        head = heads[window]
        head_ginv = installed[window - 1]["ginv"][head] if window else estimator.GINV_STATE_NOMINAL >> 4
        words = [strobes[window], head, int(head_ginv)]
        for slot in range(2):
            if slot >= len(writes):
                words += [0xFFFFFFFF] + [0] * 7
                continue
            j, cubic, offset = writes[slot]
            if cubic:
                start = int(cubic_before[j])
                value = start - 0x24000 if signs[window, j][1] > 0 else start + 0x24000
            else:
                start = int(ginv_before[j]) >> 4
                value = start - 0x1357 if start > 0x9000 else start + 0x1357
            ginv, cubic_state = ginv_before.copy(), cubic_before.copy()
            estimator.write_register(ginv, cubic_state, j, cubic, value & 0xFFFFFFFF)
            ginv, cubic_state, _ = estimator.solve(entry["snapshot"], ginv, cubic_state)
            refused = (int(entry["ginv"][j]), int(estimator.cubic_register(entry["cubic"])[j]))
            taken = (int(ginv[j]) >> 4, int(estimator.cubic_register(cubic_state)[j]))
            if refused[int(cubic)] == taken[int(cubic)]:
                raise RuntimeError(f"window {window}: the late write to amplifier {j} gives the same result taken and refused")
            words += [j, int(cubic), value & 0xFFFFFFFF, offset, *refused, *taken]
            print(f"top_estwrite: window {window} strobe {strobes[window]}: {'CUBIC' if cubic else 'GINV'}[{j}] "
                  f"= {value & 0xFFFFFFFF:08x} at S - {offset}, refused {refused[0]:04x}/{refused[1]:08x}, "
                  f"taken {taken[0]:04x}/{taken[1]:08x}")
        appendix.append(" ".join(f"{word:08x}" for word in words))
    case.appendix = appendix
    print(f"top_estwrite: {len(plan)} windows, strobes {strobes[0]} to {strobes[-1]}, smallest rail output {smallest}")
    return case


# Top without the closed loop, its dither and control words in place
def probe_run(records, lanes, signals, sysref):
    model = top.Top(records, lanes, signals, 0.0, sysref=sysref)
    model.startup()
    return model


# Strobe cycles of a run without the closed loop
def probe_strobes(records, lanes, signals, sysref):
    model = top.Top(records, lanes, signals, 0.0, sysref=sysref)
    return [int(cycle) for cycle in np.nonzero(probe_phase(model).strobe)[0]]


# Aligner of a run without the closed loop, to place sysref pulses
def probe_phase(model):
    model.startup()
    return model.aligner


TILE_CASES = {
    "tile_nominal": case_nominal,
    "tile_workload": case_workload,
    "tile_cubic": case_cubic,
    "tile_delays": case_delays,
    "tile_update": case_update,
    "tile_snapshot": case_snapshot,
    "tile_reset": case_reset,
}

TOP_CASES = {
    "top_calib": case_top_calib,
    "top_reset": case_top_reset,
    "top_sysref": case_top_sysref,
    "top_estwrite": case_top_estwrite,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the tile and top vectors in tests/cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    cases = {**TILE_CASES, **TOP_CASES}
    for name in arguments.cases or list(cases):
        print(f"generating {name}")
        cases[name]().write()


if __name__ == "__main__":
    main()
