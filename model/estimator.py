# Hudson-DBC estimator, bit-exact model

"""Bit-exact model of dbc_estimator.

Amplifier j of the block is j = channel * 16 + position * 2 + (amplifier - 1), the order of the
estimator's register index. The state of every amplifier is two integers:

* ginv state, unsigned, 16 integer and 4 fraction bits; the tiles get ginv_state >> 4
* cubic state, signed 20 bits, K = cubic_state * 2**-21; the table uses cubic_state >> 4

Snapshot words are given per channel in the order the upstream chain delivers them, word
position * 16 + n with n as in the snapshot word list (two count words per amplitude, then three
words per correlation). Typical use::

    ginv, cubic = estimator.nominal_state()
    ginv, cubic, tables = estimator.update(snapshot, ginv, cubic)

where snapshot has shape (2, 128) and tables has shape (32, SEGMENTS).
"""

from fractions import Fraction

import numpy as np

from constants import SEGMENTS, DITHER_A1, DITHER_A2, ENTRIES_PER_WORD

AMPLIFIERS = 32
TILES_PER_CHANNEL = 8

# State formats
GINV_FRACTION_BITS = 4
GINV_STATE_NOMINAL = 32768 << GINV_FRACTION_BITS
GINV_STATE_MIN = 16384 << GINV_FRACTION_BITS
GINV_STATE_MAX = (1 << 20) - 1
CUBIC_BITS = 20
CUBIC_MIN = -(1 << (CUBIC_BITS - 1))
CUBIC_MAX = (1 << (CUBIC_BITS - 1)) - 1
CUBIC_TABLE_SHIFT = 4
CUBIC_FRACTION_BITS = 21

# Snapshot compression
COUNT_KEEP_BITS = 10
RESIDUE_BITS = 20

# Divider: quotient LSB 2**-20, magnitude below 2**19
QUOTIENT_FRACTION_BITS = 20
QUOTIENT_MAX = (1 << 19) - 1

# Loop gains: MU_G = 2**-GAIN_STEP_SHIFT, MU_K = (A2^2 - A1^2) * 2**-(28 + CUBIC_STEP_SHIFT)
GAIN_STEP_SHIFT = 4
CUBIC_STEP_SHIFT = 3
MU_G = 2.0 ** -GAIN_STEP_SHIFT
MU_K = (DITHER_A2 ** 2 - DITHER_A1 ** 2) * 2.0 ** -(28 + CUBIC_STEP_SHIFT)

# Table rebuild: fraction bits of the six difference registers and their widths
DIFFERENCE_FRACTION = (12, 18, 22, 26, 30, 34)
DIFFERENCE_WIDTH = (29, 32, 33, 34, 35, 35)
SETUP_STEPS = 16


def _sat(value, low, high):
    return max(low, min(high, value))


def _round_half_up(value):
    return (value.numerator * 2 + value.denominator) // (2 * value.denominator)


def _forward_differences(function, order):
    values = [function(k) for k in range(order + 1)]
    result = []
    for _ in range(order + 1):
        result.append(values[0])
        values = [values[n + 1] - values[n] for n in range(len(values) - 1)]
    return result


# Set-up constants of the difference engine, functions of SEGMENTS only
def _difference_constants(segments=SEGMENTS):
    breakpoint = lambda k: Fraction(2 * k - segments, segments)
    linear = [Fraction(-32768), Fraction(65536, segments), 0, 0, 0, 0]
    cubic = [-32768 * d for d in _forward_differences(lambda k: breakpoint(k) ** 3, 5)]
    quintic = [32768 * d for d in _forward_differences(lambda k: breakpoint(k) ** 5, 5)]
    x3, x5, y1 = [], [], []
    for i, q in enumerate(DIFFERENCE_FRACTION):
        x3.append(_round_half_up(cubic[i] * Fraction(2) ** (q - 1)))
        x5.append(_round_half_up(quintic[i] * Fraction(2) ** (q - 2)))
        y1.append(_round_half_up(linear[i] * Fraction(2) ** q))
    return tuple(x3), tuple(x5), tuple(y1)


CUBIC_CONSTANTS, QUINTIC_CONSTANTS, LINEAR_CONSTANTS = _difference_constants()


def nominal_state():
    """Return (ginv_state, cubic_state) after reset: ginv 32768, K = 0, for all 32 amplifiers."""
    return (np.full(AMPLIFIERS, GINV_STATE_NOMINAL, dtype=np.int64),
            np.zeros(AMPLIFIERS, dtype=np.int64))


def ginv_value(ginv_state):
    """16-bit inverse gain sent to the tiles (and read as the ginv register)."""
    return np.asarray(ginv_state, dtype=np.int64) >> GINV_FRACTION_BITS


def cubic_value(cubic_state):
    """K as a real number."""
    return np.asarray(cubic_state, dtype=np.float64) * 2.0 ** -CUBIC_FRACTION_BITS


def cubic_register(cubic_state):
    """32-bit register value of the cubic term (the state sign-extended)."""
    return np.asarray(cubic_state, dtype=np.int64) & 0xFFFFFFFF


def write_register(ginv_state, cubic_state, amplifier, cubic, value):
    """Apply an accepted GINV (cubic False) or CUBIC register write to the state arrays in place."""
    if cubic:
        cubic_state[amplifier] = _sat(_signed(int(value), 32), CUBIC_MIN, CUBIC_MAX)
    else:
        ginv_state[amplifier] = max(int(value) & 0xFFFF, GINV_STATE_MIN >> GINV_FRACTION_BITS) << GINV_FRACTION_BITS


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Compress one tile's 16 snapshot words to the divisors and residues the solve uses
def compress_tile(words):
    """Return (counts, residues, skip) of one tile.

    counts[i] is the count of amplitude i truncated to 10 significant bits, residues[a][i] is
    sat20((C[a][i] - N[i] * A[i]) >> shift[i]) with the same shift, skip is True when a count is zero
    after truncation.
    """
    words = [int(w) & 0xFFFF for w in words]
    counts = [words[0] | (words[1] & 0x1FF) << 16, words[2] | (words[3] & 0x1FF) << 16]
    shifts = [max(0, n.bit_length() - COUNT_KEEP_BITS) for n in counts]
    amplitude = (DITHER_A1, DITHER_A2)
    residues = [[0, 0], [0, 0]]
    for amp in range(2):
        for select in range(2):
            base = 4 + 6 * amp + 3 * select
            correlation = words[base] | words[base + 1] << 16 | _signed(words[base + 2], 8) << 32
            residue = (correlation - counts[select] * amplitude[select]) >> shifts[select]
            limit = 1 << (RESIDUE_BITS - 1)
            residues[amp][select] = _sat(residue, -limit, limit - 1)
    kept = [counts[i] >> shifts[i] for i in range(2)]
    return kept, residues, kept[0] == 0 or kept[1] == 0


# Divide a residue by count * amplitude: truncated toward zero, LSB 2**-20, saturated
def divide(residue, count, amplitude):
    divisor = count * amplitude
    if divisor == 0:
        return QUOTIENT_MAX if residue >= 0 else -QUOTIENT_MAX
    magnitude = min((abs(residue) << QUOTIENT_FRACTION_BITS) // divisor, QUOTIENT_MAX)
    return -magnitude if residue < 0 else magnitude


# Update one amplifier from its two ratio errors e1 = m1 - 1 and e2 = m2 - 1
def update_amplifier(ginv_state, cubic_state, error1, error2):
    gain = ginv_state >> GINV_FRACTION_BITS
    mean = error1 + error2
    difference = error2 - error1
    square = (gain * gain) >> 16
    gain_step = ((gain * mean) >> 16) >> (GAIN_STEP_SHIFT + 1)
    cubic_step = (((square * difference) >> 16) << 3) >> CUBIC_STEP_SHIFT
    ginv_state = _sat(ginv_state - gain_step, GINV_STATE_MIN, GINV_STATE_MAX)
    cubic_state = _sat(cubic_state + cubic_step, CUBIC_MIN, CUBIC_MAX)
    return ginv_state, cubic_state


def _as_channels(snapshot):
    words = np.asarray(snapshot, dtype=np.int64).reshape(2, TILES_PER_CHANNEL * 16)
    return words


def solve(snapshot, ginv_state, cubic_state):
    """Return (ginv_state, cubic_state, skipped) after one window.

    snapshot: 2 x 128 words (channel, position * 16 + word); skipped: 32 booleans.
    """
    words = _as_channels(snapshot)
    ginv_state = np.array(ginv_state, dtype=np.int64)
    cubic_state = np.array(cubic_state, dtype=np.int64)
    skipped = np.zeros(AMPLIFIERS, dtype=bool)
    for channel in range(2):
        for position in range(TILES_PER_CHANNEL):
            counts, residues, skip = compress_tile(words[channel, 16 * position:16 * position + 16])
            for amp in range(2):
                j = channel * 16 + position * 2 + amp
                if skip:
                    skipped[j] = True
                    continue
                error1 = divide(residues[amp][0], counts[0], DITHER_A1)
                error2 = divide(residues[amp][1], counts[1], DITHER_A2)
                ginv_state[j], cubic_state[j] = update_amplifier(int(ginv_state[j]), int(cubic_state[j]),
                                                                 error1, error2)
    return ginv_state, cubic_state, skipped


def table_cubic(cubic_state):
    """16-bit signed K used by the table rebuild, LSB 2**-17."""
    return int(cubic_state) >> CUBIC_TABLE_SHIFT


def table_quintic(cubic_state):
    """3*K^2 used by the table rebuild, 16-bit unsigned, LSB 2**-18."""
    k = abs(table_cubic(cubic_state))
    return (3 * k * k) >> 16


def build_table(cubic_state):
    """Table of one amplifier from its cubic state, exactly as the difference engine builds it."""
    k = table_cubic(cubic_state) & 0xFFFF
    k2 = table_quintic(cubic_state)
    registers = [0] * 6
    for step in range(SETUP_STEPS):
        last = step == SETUP_STEPS - 1
        for i in range(6):
            term = QUINTIC_CONSTANTS[i] if (k2 >> step) & 1 else 0
            if (k >> step) & 1:
                term += -CUBIC_CONSTANTS[i] if last else CUBIC_CONSTANTS[i]
            if last:
                term += 2 * LINEAR_CONSTANTS[i]
            registers[i] = (registers[i] + term) >> 1
    entries = []
    for _ in range(SEGMENTS):
        for i in range(6):
            limit = 1 << (DIFFERENCE_WIDTH[i] - 1)
            assert -limit <= registers[i] < limit
        q0 = DIFFERENCE_FRACTION[0]
        entries.append(_sat((registers[0] + (1 << (q0 - 1))) >> q0, -32768, 32767))
        nxt = list(registers)
        for i in range(5):
            shift = DIFFERENCE_FRACTION[i + 1] - DIFFERENCE_FRACTION[i]
            nxt[i] = registers[i] + (registers[i + 1] >> shift) + ((registers[i + 1] >> (shift - 1)) & 1)
        registers = nxt
    return entries


def tables(cubic_state):
    """Tables of all 32 amplifiers, shape (32, SEGMENTS)."""
    return np.array([build_table(int(c)) for c in cubic_state], dtype=np.int64)


def nominal_tables():
    """Tables after reset (K = 0): entry k = round(k * 65536 / SEGMENTS) - 32768."""
    return tables(np.zeros(AMPLIFIERS, dtype=np.int64))


def update(snapshot, ginv_state, cubic_state):
    """One window: return (ginv_state, cubic_state, tables)."""
    ginv_state, cubic_state, _ = solve(snapshot, ginv_state, cubic_state)
    return ginv_state, cubic_state, tables(cubic_state)


def sram_image(table_set):
    """SRAM words of both channels, shape (2, 16 * SEGMENTS / ENTRIES_PER_WORD), Python ints."""
    table_set = np.asarray(table_set, dtype=np.int64).reshape(2, 16, SEGMENTS)
    words_per_table = SEGMENTS // ENTRIES_PER_WORD
    image = []
    for channel in range(2):
        row = []
        for amp in range(16):
            for word in range(words_per_table):
                value = 0
                for n in range(ENTRIES_PER_WORD):
                    value |= (int(table_set[channel, amp, word * ENTRIES_PER_WORD + n]) & 0xFFFF) << (16 * n)
                row.append(value)
        image.append(row)
    return image


def ideal_table(k_value, segments=SEGMENTS):
    """Reference: sat16(round(32768 * T(yk))) with T(y) = y - K y^3 + 3 K^2 y^5, K a float."""
    y = (np.arange(segments) * 65536.0 / segments - 32768.0) / 32768.0
    t = y - k_value * y ** 3 + 3.0 * k_value ** 2 * y ** 5
    return np.clip(np.floor(32768.0 * t + 0.5), -32768, 32767).astype(np.int64)
