# Tile datapath arithmetic

import numpy as np

from constants import SEGMENTS, DITHER, W1NOM, W2, W3

MASK40 = (1 << 40) - 1
MASK25 = (1 << 25) - 1


def sat16(value):
    return np.clip(value, -32768, 32767)


# Split a 19-bit code word into its three stage fields
def split_code(code):
    code = np.asarray(code, dtype=np.int64)
    return (code >> 12) & 0x7F, (code >> 5) & 0x7F, code & 0x1F


# Sum (2*b[i]-1)*W[i], weights given first decision first
def bipolar(bits, weights):
    bits = np.asarray(bits, dtype=np.int64)
    count = len(weights)
    total = np.zeros(bits.shape, dtype=np.int64)
    for position, weight in enumerate(weights):
        bit = (bits >> (count - 1 - position)) & 1
        total += (2 * bit - 1) * np.asarray(weight, dtype=np.int64)
    return total


# Stage-1 weights in 1/16 LSB with the corrections delta[i] (i = bit index)
def stage1_weights(delta):
    return tuple(W1NOM[6 - bit] + int(delta[bit]) for bit in range(6, -1, -1))


def segment_of(y):
    t = (np.asarray(y, dtype=np.int64) + 32768) * SEGMENTS
    return t >> 16, (t >> 4) & 0xFFF


# Table interpolation and inverse gain, one amplifier
def inverse(y, table, ginv):
    table = np.asarray(table, dtype=np.int64)
    k, f = segment_of(y)
    last = k >= SEGMENTS - 1
    lo = table[k]
    upper = table[np.minimum(k + 1, SEGMENTS - 1)]
    lower = table[np.maximum(k - 1, 0)]
    d = np.where(last, lo - lower, upper - lo)
    v = lo + ((d * f) >> 12)
    return (v * np.asarray(ginv, dtype=np.int64)) >> 16


def dither_value(sign, select):
    amplitude = np.where(np.asarray(select) != 0, DITHER[1], DITHER[0])
    return np.where(np.asarray(sign) != 0, -amplitude, amplitude)


# Amplifier 2 path up to the amplifier 1 input
def amplifier2(code, sign2, select2, table2, ginv2):
    _, b2, b3 = split_code(code)
    y2 = bipolar(b3, W3)
    u2 = inverse(y2, table2, ginv2)
    r2 = u2 - dither_value(sign2, select2)
    y1 = sat16(bipolar(b2, W2) + (r2 >> 4))
    return u2, y1


def amplifier1(y1, table1, ginv1):
    return inverse(y1, table1, ginv1)


# Stage-1 sum, residue and dither removal, round half up, saturation
def recombine(code, u1, sign1, select1, delta):
    b1, _, _ = split_code(code)
    x = bipolar(b1, stage1_weights(delta)) + u1 - dither_value(sign1, select1)
    return sat16((x + 8) >> 4), x


# Whole datapath for one set of settings
def convert(code, sign1, select1, sign2, select2, table1, table2, ginv1, ginv2, delta):
    u2, y1 = amplifier2(code, sign2, select2, table2, ginv2)
    u1 = amplifier1(y1, table1, ginv1)
    sample, x = recombine(code, u1, sign1, select1, delta)
    return sample, u1, u2, x, y1


def nominal_table():
    return [(k * 131072 + SEGMENTS) // (2 * SEGMENTS) - 32768 for k in range(SEGMENTS)]


# Correlator sums over a set of samples: counts, C[amp][amplitude]
def correlate(u1, u2, sign1, select1, sign2, select2):
    term1 = sat16(np.asarray(u1, dtype=np.int64))
    term2 = sat16(np.asarray(u2, dtype=np.int64))
    signed1 = np.where(np.asarray(sign1) != 0, -term1, term1)
    signed2 = np.where(np.asarray(sign2) != 0, -term2, term2)
    select1 = np.asarray(select1)
    select2 = np.asarray(select2)
    counts = [int(np.count_nonzero(select1 == a)) for a in (0, 1)]
    c1 = [int(signed1[select1 == a].sum()) for a in (0, 1)]
    c2 = [int(signed2[select2 == a].sum()) for a in (0, 1)]
    return counts, c1, c2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sixteen upstream data words of one snapshot
def snapshot_words(counts, c1, c2):
    words = []
    for count in counts:
        count &= MASK25
        words += [count & 0xFFFF, count >> 16]
    for value in (c1[0], c1[1], c2[0], c2[1]):
        value &= MASK40
        top = value >> 32
        words += [value & 0xFFFF, (value >> 16) & 0xFFFF, top | (0xFF00 if top & 0x80 else 0)]
    return words
