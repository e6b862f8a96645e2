#!/usr/bin/env python3
# Closed-loop calibration run of lane, tile datapath and estimator

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath
import estimator
import lane
from constants import SEGMENTS

CHUNK = 1 << 18


# Lane under calibration: gain and cubic errors that drift with a temperature swing
def drifting_lane(delay1=2, delay2=1):
    amplifier1 = lane.Amplifier(1.03, -0.04, gain_drift=-3e-4, cubic_drift=2e-4)
    amplifier2 = lane.Amplifier(0.97, 0.03, gain_drift=3e-4, cubic_drift=-2e-4)
    return lane.Lane(amplifier1, amplifier2, delay1=delay1, delay2=delay2)


def input_signal(kind, n):
    if kind == "sine":
        return 30000 * np.sin(2 * np.pi * 0.0123457 * n)
    if kind == "multitone":
        return 17000 * np.sin(2 * np.pi * 0.0123457 * n) + 12000 * np.sin(2 * np.pi * 0.0911 * n + 1.0)
    if kind == "idle":
        return np.random.default_rng(int(n[0]) + 1).normal(0.0, 3.0, len(n))
    if kind == "noise":
        return np.clip(lane.noise(len(n), 9000.0, seed=int(n[0]) + 1), -32768, 32767)
    raise ValueError(kind)


# Error of a sine record against its best-fit sine, in dB
def sndr(samples, n, frequency):
    basis = np.column_stack([np.sin(2 * np.pi * frequency * n), np.cos(2 * np.pi * frequency * n),
                             np.ones(len(n))])
    fit, *_ = np.linalg.lstsq(basis, samples, rcond=None)
    error = samples - basis @ fit
    return 10 * np.log10(np.sum((basis[:, :2] @ fit[:2]) ** 2) / np.sum(error ** 2))


def snapshot_of(counts, c1, c2):
    return datapath.snapshot_words(counts, c1, c2)


def run(log2_window, windows, kind, swing, seed, report_every):
    window = 1 << log2_window
    total = window * windows
    model = drifting_lane()
    ideal_model = lane.Lane(delay1=2, delay2=1)
    rng = np.random.default_rng(seed)
    ginv_state, cubic_state = estimator.nominal_state()
    table_set = estimator.nominal_tables()
    nominal = datapath.nominal_table()
    history = []
    previous = np.zeros(8, dtype=np.int64)
    for index in range(windows):
        counts = [0, 0]
        c1 = [0, 0]
        c2 = [0, 0]
        squared = 0.0
        worst = 0
        fit_samples = None
        for start in range(index * window, (index + 1) * window, CHUNK):
            n = np.arange(start, min(start + CHUNK, (index + 1) * window))
            temperature = swing * np.sin(np.pi * n / total)
            dither = np.concatenate([previous, rng.integers(0, 4, len(n))])
            previous = dither[-8:]
            signal = np.concatenate([np.zeros(8), input_signal(kind, n)])
            codes = model.convert(signal, list(dither), np.concatenate([np.zeros(8), temperature]))[8:]
            ideal_codes = ideal_model.convert(signal, list(dither))[8:]
            pair1 = model.delayed(list(dither), 2)[8:]
            pair2 = model.delayed(list(dither), 1)[8:]
            args = (pair1 >> 1, pair1 & 1, pair2 >> 1, pair2 & 1)
            samples, u1, u2, _, _ = datapath.convert(codes, *args, table_set[0], table_set[1],
                                                     int(estimator.ginv_value(ginv_state[0])),
                                                     int(estimator.ginv_value(ginv_state[1])), [0] * 7)
            reference, *_ = datapath.convert(ideal_codes, *args, nominal, nominal, 32768, 32768, [0] * 7)
            error = samples - reference
            squared += float(np.sum(error.astype(float) ** 2))
            worst = max(worst, int(np.abs(error).max()))
            if fit_samples is None:
                fit_samples = (samples.astype(float), n)
            part = datapath.correlate(u1, u2, *args)
            for a in (0, 1):
                counts[a] += part[0][a]
                c1[a] += part[1][a]
                c2[a] += part[2][a]
        gain1, cubic1 = model.amplifier1.coefficients(swing * np.sin(np.pi * (index + 1) * window / total))
        gain2, cubic2 = model.amplifier2.coefficients(swing * np.sin(np.pi * (index + 1) * window / total))
        record = {
            "window": index,
            "error_rms": np.sqrt(squared / window),
            "error_max": worst,
            "sndr": sndr(*fit_samples, 0.0123457) if kind == "sine" else float("nan"),
            "ginv1": int(estimator.ginv_value(ginv_state[0])),
            "ginv1_target": 32768 / gain1,
            "k1": float(estimator.cubic_value(cubic_state[0])),
            "k1_target": cubic1 / gain1 ** 3,
            "ginv2": int(estimator.ginv_value(ginv_state[1])),
            "ginv2_target": 32768 / gain2,
            "k2": float(estimator.cubic_value(cubic_state[1])),
            "k2_target": cubic2 / gain2 ** 3,
        }
        history.append(record)
        if index % report_every == 0 or index == windows - 1:
            print(f"window {index:4d}  error rms {record['error_rms']:7.3f} max {record['error_max']:4d}  "
                  f"SNDR {record['sndr']:6.2f} dB  ginv1 {record['ginv1']} ({record['ginv1_target']:.0f})  "
                  f"K1 {record['k1']:+.4f} ({record['k1_target']:+.4f})  ginv2 {record['ginv2']} "
                  f"({record['ginv2_target']:.0f})  K2 {record['k2']:+.4f} ({record['k2_target']:+.4f})",
                  flush=True)

        # Only tile A0 carries a lane here; the other tiles report zero counts and are skipped
        snapshot = np.zeros((2, 128), dtype=np.int64)
        snapshot[0, :16] = snapshot_of(counts, c1, c2)
        ginv_state, cubic_state, table_set = estimator.update(snapshot, ginv_state, cubic_state)
    return history


def main():
    parser = argparse.ArgumentParser(description="Closed-loop calibration of one lane over several windows")
    parser.add_argument("--log2-window", type=int, default=12)
    parser.add_argument("--windows", type=int, default=8)
    parser.add_argument("--signal", default="sine", choices=("sine", "multitone", "noise", "idle"))
    parser.add_argument("--swing", type=float, default=40.0, help="temperature swing over the run, kelvin")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report-every", type=int, default=1)
    arguments = parser.parse_args()
    print(f"calibration: window 2^{arguments.log2_window}, {arguments.windows} windows, "
          f"{arguments.signal} input, swing {arguments.swing} K, SEGMENTS {SEGMENTS}")
    history = run(arguments.log2_window, arguments.windows, arguments.signal, arguments.swing,
                  arguments.seed, arguments.report_every)
    first = history[0]
    best = min(history[1:], key=lambda record: record["error_rms"]) if len(history) > 1 else first
    last = history[-1]
    print(f"before: error rms {first['error_rms']:.3f} LSB, max {first['error_max']} LSB, "
          f"SNDR {first['sndr']:.2f} dB")
    print(f"after:  error rms {last['error_rms']:.3f} LSB, max {last['error_max']} LSB, "
          f"SNDR {last['sndr']:.2f} dB (last window; best window {best['window']}: rms {best['error_rms']:.3f})")


if __name__ == "__main__":
    main()
