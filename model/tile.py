# Hudson-DBC tile, cycle model at the ports

import itertools

import numpy as np

import datapath
from constants import (SEGMENTS, LATENCY, GINV_NOMINAL, DELAY1_RESET, DELAY2_RESET, CHAIN_TABLE1,
                       CHAIN_TABLE2, CHAIN_GINV, CHAIN_WEIGHT, CHAIN_SEED, CHAIN_DELAYS, CHAIN_COMMAND)

LFSR_MASK = (1 << 31) - 1

# Cycle, counted from the code_in cycle, in which the correlator adds a sample
CORRELATOR_LAG = 13

# Cycle in which each setting is read for a sample, counted from its code_in cycle, and the
# range in which any pipeline cut could read it. With exact_reads off, a sample in flight
# during an update gets every old/new combination of that range as an alternative.
SETTING_READS = {
    "table2": (1, 1, 6),
    "ginv2": (3, 1, 6),
    "table1": (7, 7, 12),
    "ginv1": (9, 7, 12),
    "delta": (12, 1, 14),
}
GROUPS = tuple(SETTING_READS)
MAX_ALTERNATIVES = 3


def lfsr_next(state):
    return ((state << 1) & LFSR_MASK) | (((state >> 30) ^ (state >> 27)) & 1)


def lfsr_reset(tile_id):
    return 1 | (tile_id << 8)


def dither_bits(state):
    return (((state >> 30) & 1) << 1) | ((state >> 15) & 1)


def chain_word(position, kind, payload, broadcast=False):
    return (1 << 31) | (int(broadcast) << 30) | ((position & 7) << 27) | ((kind & 7) << 24) | (payload & 0xFFFFFF)


# Chain words that load a whole tile configuration
def configuration_words(position, table1, table2, ginv1, ginv2, delta, broadcast=False):
    words = []
    for kind, table in ((CHAIN_TABLE1, table1), (CHAIN_TABLE2, table2)):
        for index, value in enumerate(table):
            words.append(chain_word(position, kind, (index << 16) | (value & 0xFFFF), broadcast))
    words.append(chain_word(position, CHAIN_GINV, ginv1, broadcast))
    words.append(chain_word(position, CHAIN_GINV, (1 << 16) | ginv2, broadcast))
    for index in range(7):
        words.append(chain_word(position, CHAIN_WEIGHT, (index << 16) | (delta[index] & 0xFFFF), broadcast))
    return words


# Both seed halves, then a command word
def seed_words(position, seed, restart=True, enable=True, broadcast=False):
    return [chain_word(position, CHAIN_SEED, seed & 0xFFFF, broadcast),
            chain_word(position, CHAIN_SEED, (1 << 16) | ((seed >> 16) & 0x7FFF), broadcast),
            command_word(position, restart, enable, broadcast)]


def command_word(position, restart, enable, broadcast=False):
    return chain_word(position, CHAIN_COMMAND, int(restart) | (int(enable) << 1), broadcast)


def delay_word(position, delay1, delay2, broadcast=False):
    return chain_word(position, CHAIN_DELAYS, ((delay2 - 1) << 3) | (delay1 - 1), broadcast)


class Settings:
    """Versioned tile settings: every change gets a new version number per group."""

    def __init__(self):
        self.values = {group: [] for group in GROUPS}
        self.current = {group: -1 for group in GROUPS}

    def set(self, group, value):
        self.values[group].append(value)
        self.current[group] = len(self.values[group]) - 1

    def set_entry(self, group, index, value):
        base = self.values[group][self.current[group]] if self.current[group] >= 0 else None
        table = list(base) if base is not None else [None] * SEGMENTS
        table[index] = value
        self.set(group, tuple(table))

    def set_delta(self, index, value):
        base = self.values["delta"][self.current["delta"]] if self.current["delta"] >= 0 else None
        delta = list(base) if base is not None else [None] * 7
        delta[index] = value
        self.set("delta", tuple(delta))

    # Tables keep their values through a reset, the other settings take their reset values
    def reset(self):
        self.set("ginv1", GINV_NOMINAL)
        self.set("ginv2", GINV_NOMINAL)
        self.set("delta", (0,) * 7)

    def get(self, group, version):
        if version < 0:
            return None
        value = self.values[group][version]
        if isinstance(value, tuple) and any(item is None for item in value):
            return None
        return value


class TileResult:
    pass


class Tile:
    def __init__(self, tile_id, correlator_lag=CORRELATOR_LAG, exact_reads=True):
        self.tile_id = tile_id
        self.exact_reads = exact_reads
        self.position = tile_id & 7
        self.correlator_lag = correlator_lag

    # Control pass: registers that do not depend on the datapath
    def _control(self, rst_n, dn, strobe):
        cycles = len(rst_n)
        settings = Settings()
        versions = {group: np.full(cycles, -1, dtype=np.int64) for group in GROUPS}
        dither = [None] * cycles
        dn_out = [None] * cycles
        strobe_out = [None] * cycles
        aligned = np.zeros(cycles, dtype=bool)
        delays = [None] * cycles
        enable = np.zeros(cycles, dtype=bool)
        cleared = np.full(cycles, -1, dtype=np.int64)

        state = None
        seed = None
        delay = None
        enabled = False
        line = [None] * (7 - self.position)
        strobe_q = None
        dn_q = None
        dither_q = None
        for cycle in range(cycles):
            for group in GROUPS:
                versions[group][cycle] = settings.current[group]
            dither[cycle] = dither_q
            dn_out[cycle] = dn_q
            strobe_out[cycle] = strobe_q
            aligned[cycle] = bool(line[-1]) if line else bool(strobe_q)
            delays[cycle] = delay
            enable[cycle] = enabled

            # Apply the edge at the end of this cycle. The dn and strobe capture registers take rst_n
            # directly, every other register resets from the tile's registered copy of rst_n.
            if rst_n[cycle] == 0 and (dn[cycle] != 0 or strobe[cycle] != 0):
                raise ValueError(f"cycle {cycle}: chain or strobe input driven during reset")
            capture = rst_n[cycle] != 0
            if cycle > 0 and rst_n[cycle - 1] == 0:
                dither_q = 0
                state = lfsr_reset(self.tile_id)
                seed = state
                delay = (DELAY1_RESET, DELAY2_RESET)
                enabled = False
                line = [0] * len(line)
                settings.reset()
                if cycle + 1 < cycles:
                    cleared[cycle + 1:] = cycle + 1
                strobe_q = strobe[cycle] if capture else 0
                dn_q = dn[cycle] if capture else 0
                continue

            dither_q = dither_bits(state) if state is not None else None
            next_state = lfsr_next(state) if state is not None else None
            if line:
                line = [strobe_q] + line[:-1]
            if dn_q is not None and (dn_q >> 31) & 1:
                broadcast = (dn_q >> 30) & 1
                position = (dn_q >> 27) & 7
                kind = (dn_q >> 24) & 7
                payload = dn_q & 0xFFFFFF
                if broadcast or position == self.position:
                    if kind in (CHAIN_TABLE1, CHAIN_TABLE2):
                        index = (payload >> 16) & 0x7F
                        value = payload & 0xFFFF
                        value -= (value & 0x8000) << 1
                        if index < SEGMENTS:
                            settings.set_entry("table1" if kind == CHAIN_TABLE1 else "table2", index, value)
                    elif kind == CHAIN_GINV:
                        settings.set("ginv2" if (payload >> 16) & 1 else "ginv1", payload & 0xFFFF)
                    elif kind == CHAIN_WEIGHT:
                        index = (payload >> 16) & 7
                        value = payload & 0xFFFF
                        value -= (value & 0x8000) << 1
                        if index < 7:
                            settings.set_delta(index, value)
                    elif kind == CHAIN_SEED:
                        if seed is not None:
                            if (payload >> 16) & 1:
                                seed = (seed & 0xFFFF) | ((payload & 0x7FFF) << 16)
                            else:
                                seed = (seed & ~0xFFFF & LFSR_MASK) | (payload & 0xFFFF)
                    elif kind == CHAIN_DELAYS:
                        delay = ((payload & 7) + 1, ((payload >> 3) & 7) + 1)
                    elif kind == CHAIN_COMMAND:
                        if payload & 1 and seed is not None:
                            next_state = seed if seed != 0 else 1
                        enabled = bool((payload >> 1) & 1)
            state = next_state
            strobe_q = strobe[cycle] if capture else 0
            dn_q = dn[cycle] if capture else 0

        self.settings = settings
        return versions, dither, dn_out, strobe_out, aligned, delays, enable, cleared

    # Sample for one code cycle with a given version per setting group
    def _convert(self, code, pairs, chosen):
        values = {group: self.settings.get(group, chosen[group]) for group in GROUPS}
        (s1, a1), (s2, a2) = pairs
        sample, u1, u2, x, y1 = datapath.convert(
            code, s1, a1, s2, a2, values["table1"], values["table2"],
            values["ginv1"], values["ginv2"], values["delta"])
        return int(sample), int(u1), int(u2), int(x), int(y1)

    def control(self, rst_n, dn, strobe):
        self.control_state = self._control(np.asarray(rst_n, dtype=np.int64), dn, strobe)
        return self.control_state

    def dither(self):
        return self.control_state[1]

    # Datapath of every sample: vectorised where no setting changes in flight
    def _datapath(self, rst_n, code, versions, dither, delays, cleared):
        cycles = len(rst_n)
        span = cycles - LATENCY
        sample = np.zeros(cycles, dtype=np.int64)
        sample_ok = np.zeros(cycles, dtype=bool)
        alternatives = [[] for _ in range(cycles)]
        terms = {name: np.zeros(cycles, dtype=np.int64) for name in ("u1", "u2", "s1", "a1", "s2", "a2")}
        term_ok = np.zeros(cycles, dtype=bool)
        extra = {name: np.zeros(cycles, dtype=np.int64) for name in ("x", "y1")}
        if span <= 0:
            return sample, sample_ok, alternatives, terms, term_ok, extra
        windows = np.lib.stride_tricks.sliding_window_view

        # Reset (the registered copy lags rst_n by one cycle), delays and dither history
        valid = windows(rst_n, LATENCY).min(axis=1)[:span] == 1
        valid[1:] &= rst_n[:span - 1] == 1
        delay_code = np.array([-1 if d is None else d[0] * 16 + d[1] for d in delays], dtype=np.int64)
        valid &= delay_code[:span] >= 0
        delay1 = np.maximum(delay_code[:span] >> 4, 1)
        delay2 = np.maximum(delay_code[:span] & 15, 1)
        index = np.arange(span)
        valid &= index - np.maximum(delay1, delay2) >= 0
        # A history entry from before a reset was cleared to 0
        dither_code = np.array([-1 if d is None else d for d in dither], dtype=np.int64)
        first_kept = cleared[:span]
        pair1 = np.where(index - delay1 < first_kept, 0, dither_code[np.maximum(index - delay1, 0)])
        pair2 = np.where(index - delay2 < first_kept, 0, dither_code[np.maximum(index - delay2, 0)])
        valid &= (pair1 >= 0) & (pair2 >= 0)

        # Settings: complete in the whole read range, single or several versions
        chosen = {}
        single = np.ones(span, dtype=bool)
        for group, (default, first, last) in SETTING_READS.items():
            version = versions[group]
            complete = np.array([self.settings.get(group, v) is not None for v in range(len(self.settings.values[group]))] + [False], dtype=bool)
            defined = complete[np.where(version < 0, len(complete) - 1, version)]
            chosen[group] = version[default:default + span]
            if self.exact_reads:
                valid &= defined[default:default + span]
                continue
            width = last - first + 1
            lows = windows(version[first:], width).min(axis=1)[:span]
            highs = windows(version[first:], width).max(axis=1)[:span]
            valid &= windows(defined[first:], width).min(axis=1)[:span]
            single &= lows == highs

        # Single-version samples, one vectorised call per combination of versions
        keys = np.stack([chosen[group] for group in GROUPS], axis=1)
        plain = np.nonzero(valid & single)[0]
        if len(plain):
            combos, inverse = np.unique(keys[plain], axis=0, return_inverse=True)
            for number, combo in enumerate(combos):
                members = plain[inverse.reshape(-1) == number]
                values = {group: self.settings.get(group, int(v)) for group, v in zip(GROUPS, combo)}
                result = datapath.convert(
                    code[members], pair1[members] >> 1, pair1[members] & 1, pair2[members] >> 1,
                    pair2[members] & 1, values["table1"], values["table2"], values["ginv1"], values["ginv2"],
                    values["delta"])
                sample[members + LATENCY] = result[0]
                terms["u1"][members] = result[1]
                terms["u2"][members] = result[2]
                extra["x"][members] = result[3]
                extra["y1"][members] = result[4]
            sample_ok[plain + LATENCY] = True
            term_ok[plain] = True
        terms["s1"][:span] = pair1 >> 1
        terms["a1"][:span] = pair1 & 1
        terms["s2"][:span] = pair2 >> 1
        terms["a2"][:span] = pair2 & 1

        # Samples in flight during an update: every old/new combination
        dropped = 0
        for n in np.nonzero(valid & ~single)[0]:
            pairs = ((int(pair1[n]) >> 1, int(pair1[n]) & 1), (int(pair2[n]) >> 1, int(pair2[n]) & 1))
            options = {group: sorted(set(int(v) for v in versions[group][n + first:n + last + 1]))
                       for group, (default, first, last) in SETTING_READS.items()}
            value, u1, u2, x, y1 = self._convert(code[n], pairs, {g: int(chosen[g][n]) for g in GROUPS})
            others = set()
            residues = set()
            for combination in itertools.product(*(options[group] for group in GROUPS)):
                other = self._convert(code[n], pairs, dict(zip(GROUPS, combination)))
                residues.add(other[1:3])
                if other[0] != value:
                    others.add(other[0])
            extra["x"][n] = x
            extra["y1"][n] = y1
            if len(residues) == 1:
                terms["u1"][n] = u1
                terms["u2"][n] = u2
                term_ok[n] = True
            if len(others) > MAX_ALTERNATIVES:
                dropped += 1
                continue
            sample[n + LATENCY] = value
            sample_ok[n + LATENCY] = True
            alternatives[n + LATENCY] = sorted(others)
        self.ambiguous = int(np.count_nonzero(valid & ~single))
        self.dropped = dropped
        return sample, sample_ok, alternatives, terms, term_ok, extra

    def _coverage(self, code, sample_ok, extra):
        checked = np.nonzero(sample_ok)[0] - LATENCY
        x = extra["x"][checked]
        y1 = extra["y1"][checked]
        rounded = (x + 8) >> 4
        k1, _ = datapath.segment_of(y1)
        k2, _ = datapath.segment_of(datapath.bipolar(code[checked] & 0x1F, datapath.W3))
        return {
            "samples": len(checked),
            "ambiguous": self.ambiguous,
            "dropped": self.dropped,
            "last1": int(np.count_nonzero(k1 == SEGMENTS - 1)),
            "last2": int(np.count_nonzero(k2 == SEGMENTS - 1)),
            "y1_high": int(np.count_nonzero(y1 == 32767)),
            "y1_low": int(np.count_nonzero(y1 == -32768)),
            "sat_high": int(np.count_nonzero(rounded > 32767)),
            "sat_low": int(np.count_nonzero(rounded < -32768)),
            "tie_positive": int(np.count_nonzero(((x & 15) == 8) & (x > 0))),
            "tie_negative": int(np.count_nonzero(((x & 15) == 8) & (x < 0))),
        }

    def run(self, rst_n, code, dn, up_in, strobe, reuse_control=False):
        rst_n = np.asarray(rst_n, dtype=np.int64)
        code = np.asarray(code, dtype=np.int64)
        cycles = len(rst_n)
        if not reuse_control:
            self.control(rst_n, dn, strobe)
        versions, dither, dn_out, strobe_out, aligned, delays, enable, cleared = self.control_state
        sample, sample_ok, alternatives, terms, term_ok, extra = self._datapath(
            rst_n, code, versions, dither, delays, cleared)

        # Correlator and upstream shift register
        lag = self.correlator_lag
        up_out = [None] * cycles
        register = [None] * 16
        accumulator = None
        snapshots = []
        zero = ([0, 0], [0, 0], [0, 0])
        for cycle in range(cycles):
            up_out[cycle] = register[0]
            if cycle > 0 and rst_n[cycle - 1] == 0:
                if up_in[cycle] not in (0, None):
                    raise ValueError(f"cycle {cycle}: up_in driven during reset")
                accumulator = zero
                register = [0] * 16
                continue
            # A code counts only when correlation is enabled in this cycle and the one before
            term = None
            counted = enable[cycle] and cycle > 0 and enable[cycle - 1]
            if counted:
                n = cycle - lag
                if n >= 0 and term_ok[n]:
                    term = tuple(int(terms[name][n]) for name in ("s1", "a1", "s2", "a2", "u1", "u2"))
            if aligned[cycle]:
                if not enable[cycle]:
                    snapshot = zero
                elif accumulator is None or (counted and term is None):
                    snapshot = None
                else:
                    snapshot = self._accumulate(accumulator, term) if counted else accumulator
                accumulator = zero
                words = None if snapshot is None else [(1 << 16) | w for w in datapath.snapshot_words(*snapshot)]
                snapshots.append((cycle, snapshot, words))
                register = list(words) if words is not None else [None] * 16
                continue
            if not enable[cycle]:
                accumulator = zero
            elif accumulator is not None and counted:
                accumulator = None if term is None else self._accumulate(accumulator, term)
            incoming = up_in[cycle]
            register = register[1:] + [None if incoming is None else int(incoming)]

        result = TileResult()
        result.dither = dither
        result.sample = sample
        result.sample_ok = sample_ok
        result.alternatives = alternatives
        result.dn_out = dn_out
        result.strobe_out = strobe_out
        result.up_out = up_out
        result.aligned = aligned
        result.snapshots = snapshots
        result.coverage = self._coverage(code, sample_ok, extra)
        return result

    @staticmethod
    def _accumulate(accumulator, term):
        counts, c1, c2 = (list(part) for part in accumulator)
        s1, a1, s2, a2, u1, u2 = term
        t1 = max(-32768, min(32767, u1))
        t2 = max(-32768, min(32767, u2))
        counts[a1] = (counts[a1] + 1) & datapath.MASK25
        c1[a1] = datapath.wrap(c1[a1] + (-t1 if s1 else t1), 40)
        c2[a2] = datapath.wrap(c2[a2] + (-t2 if s2 else t2), 40)
        return counts, c1, c2


def nominal_settings():
    table = datapath.nominal_table()
    return table, table, GINV_NOMINAL, GINV_NOMINAL, [0] * 7
