# Hudson-DBC analog lane model

import numpy as np

from constants import W1NOM, W2, W3, DITHER, AMPLIFIER_GAIN, FULL_SCALE


class Amplifier:
    """Residue amplifier y = g*x + c*x^3, x and y in units of the next stage's full scale.

    x is the ideal output (nominal gain times the input), so g = 1 and c = 0 is an ideal amplifier.
    Gain and cubic term drift linearly with the temperature offset (in kelvin).
    """

    def __init__(self, gain=1.0, cubic=0.0, gain_drift=0.0, cubic_drift=0.0):
        self.gain = gain
        self.cubic = cubic
        self.gain_drift = gain_drift
        self.cubic_drift = cubic_drift

    def coefficients(self, temperature):
        temperature = np.asarray(temperature, dtype=float)
        return self.gain * (1.0 + self.gain_drift * temperature), self.cubic + self.cubic_drift * temperature

    def apply(self, x, temperature):
        gain, cubic = self.coefficients(temperature)
        return gain * x + cubic * x ** 3


# Bipolar successive approximation on a residue, weights first decision first
def successive_approximation(residue, weights, offset=0.0):
    residue = np.array(residue, dtype=float)
    field = np.zeros(residue.shape, dtype=np.int64)
    for weight in weights:
        bit = (residue >= offset).astype(np.int64)
        residue -= (2 * bit - 1) * weight
        field = (field << 1) | bit
    return field, residue


# Dither at an amplifier input, in units of its stage's LSB (1/FULL_SCALE of full scale)
def dither_input(dither):
    dither = np.asarray(dither, dtype=np.int64)
    amplitude = np.where(dither & 1, DITHER[1], DITHER[0]) / 16.0
    return np.where(dither & 2, -amplitude, amplitude)


class Lane:
    """Three-stage pipelined lane: 7 + 7 + 5 bipolar decisions, two residue amplifiers.

    The input is in output LSB (full scale +-32768). stage1_error holds the deviation of each
    stage-1 weight from nominal in 1/16 LSB (index = bit number). The dither is referred to each
    amplifier's input so that the tile's digital amplitudes DITHER_A1 and DITHER_A2 cancel it exactly
    for an ideal lane.
    """

    def __init__(self, amplifier1=None, amplifier2=None, delay1=2, delay2=1, stage1_error=(0,) * 7,
                 noise=0.0, seed=1):
        self.amplifier1 = amplifier1 or Amplifier()
        self.amplifier2 = amplifier2 or Amplifier()
        self.delay1 = delay1
        self.delay2 = delay2
        self.stage1_weights = tuple((W1NOM[6 - bit] + stage1_error[bit]) / 16.0 for bit in range(6, -1, -1))
        self.noise = noise
        self.random = np.random.default_rng(seed)

    # Dither driven delay cycles earlier; undriven cycles count as positive A1
    @staticmethod
    def delayed(dither, delay):
        values = np.array([0 if value is None else value for value in dither], dtype=np.int64)
        shifted = np.zeros_like(values)
        shifted[delay:] = values[:len(values) - delay]
        return shifted

    def convert(self, signal, dither, temperature=0.0):
        signal = np.asarray(signal, dtype=float)
        temperature = np.broadcast_to(np.asarray(temperature, dtype=float), signal.shape)
        if self.noise:
            signal = signal + self.random.normal(0.0, self.noise, signal.shape)
        signal = np.clip(signal, -FULL_SCALE, FULL_SCALE - 1)
        dither1 = dither_input(self.delayed(dither, self.delay1))
        dither2 = dither_input(self.delayed(dither, self.delay2))

        # Stage 1 and amplifier 1
        b1, residue1 = successive_approximation(signal, self.stage1_weights)
        x1 = AMPLIFIER_GAIN * (residue1 + dither1) / FULL_SCALE
        stage2_input = FULL_SCALE * self.amplifier1.apply(x1, temperature)

        # Stage 2 and amplifier 2
        b2, residue2 = successive_approximation(stage2_input, W2)
        x2 = AMPLIFIER_GAIN * (residue2 + dither2) / FULL_SCALE
        stage3_input = FULL_SCALE * self.amplifier2.apply(x2, temperature)

        b3, _ = successive_approximation(stage3_input, W3)
        return (b1 << 12) | (b2 << 5) | b3


# Input signals in output LSB
def sine(cycles, amplitude, frequency, phase=0.0, offset=0.0):
    n = np.arange(cycles)
    return offset + amplitude * np.sin(2 * np.pi * frequency * n + phase)


def multitone(cycles, amplitudes, frequencies, phases=None):
    phases = phases or [0.0] * len(amplitudes)
    return sum(sine(cycles, a, f, p) for a, f, p in zip(amplitudes, frequencies, phases))


def ramp(cycles, start, stop):
    return np.linspace(start, stop, cycles)


def noise(cycles, rms, seed=1):
    return np.random.default_rng(seed).normal(0.0, rms, cycles)


# Coherent test frequency: an odd number of periods in a record
def coherent(cycles, periods):
    return periods / cycles

