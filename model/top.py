# Hudson-DBC top, cycle model at the ports

import numpy as np

import estimator
import tile
from constants import (SEGMENTS, MBLK_CYCLES, LATENCY, TILES_PER_CHANNEL, CHAIN_TABLE1, CHAIN_TABLE2,
                       CHAIN_GINV, CHAIN_WEIGHT, CHAIN_SEED, CHAIN_DELAYS, DELAY1_RESET, DELAY2_RESET)

CHANNELS = 2
LANES = CHANNELS * TILES_PER_CHANNEL


class HubTiming:
    """Cycle figures of the hub. Record 0 is the first cycle with rst_core_n high."""

    # Reset synchronizer and tile reset tree
    core_release = 3
    tile_release = 5

    # Items on tile 0's dn_in: the nominal load, a rebuild after the strobe, set-up per amplifier
    nominal_first_item = 61
    rebuild_first_item = 754
    item_setup = 16

    # Settings words after the last table word, core ready after the command word
    settings_gap = 4
    ready_delay = 9

    # Software load: first table word after the register clock edge on which the testbench drives the CONTROL write
    software_first_item = 18

    # Last cycle of snapshot collection after the strobe. A strobe before it restarts the collection.
    collect_last = 140

    # The estimator takes the next window from the cycle in which the last word of its table load is on
    # tile 0's dn_in, one cycle before the load ends
    accept_lead = 1


def hub_seed(lane):
    return tile.lfsr_reset(lane)


class Aligner:
    """Multiblock counter, window strobe and sample-word flags, cycle by cycle.

    jesd_sysref is captured by one flop; its rising edge restarts the multiblock. A window opens at the
    first multiblock boundary after core ready and ends on a boundary; strobe[c] is strobe_in of tile 0.
    valid[c] and mblk[c] are smp_valid and smp_mblk during cycle c, whose word holds sample_out of c - 1.
    """

    def __init__(self, records, release, ready, window, sysref):
        self.strobe = np.zeros(records, dtype=np.int64)
        self.valid = np.zeros(records, dtype=np.int64)
        self.mblk = np.zeros(records, dtype=np.int64)
        self.count = np.zeros(records, dtype=np.int64)
        last_window = window // MBLK_CYCLES - 1
        sysref_q = sysref_previous = 0
        count = 0
        window_open = False
        window_count = 0
        strobe = 0
        valid = mblk = 0
        for cycle in range(records):
            self.strobe[cycle] = strobe
            self.valid[cycle] = valid
            self.mblk[cycle] = mblk
            self.count[cycle] = count
            if cycle < release:
                continue
            is_ready = cycle >= ready
            rise = sysref_q and not sysref_previous
            boundary = rise or count == MBLK_CYCLES - 1
            valid = int(window_open or (boundary and is_ready))
            mblk = int(boundary and (window_open or is_ready))
            strobe = 0
            if boundary and is_ready:
                strobe = int(window_open and window_count >= last_window)
                window_count = 0 if (not window_open or window_count >= last_window) else window_count + 1
                window_open = True
            count = 0 if boundary else count + 1
            sysref_previous = sysref_q
            sysref_q = int(sysref[cycle])


class Channel:
    """Downstream words and strobes of one channel at tile 0's inputs."""

    def __init__(self, records):
        self.dn = np.zeros(records, dtype=np.int64)
        self.strobe = np.zeros(records, dtype=np.int64)

    # A word from cycle stop on is never sent, because the hub is in reset by then
    def put(self, cycle, word, stop):
        if cycle < min(len(self.dn), stop):
            if self.dn[cycle]:
                raise ValueError(f"two chain words in cycle {cycle}")
            self.dn[cycle] = word


# Items of one channel's table load in estimator order, with their cycle offsets
def item_schedule(ginv_values, table_set, channel, timing):
    items = []
    cycle = 0
    for position in range(TILES_PER_CHANNEL):
        for amplifier in range(2):
            j = channel * 16 + position * 2 + amplifier
            items.append((cycle, tile.chain_word(position, CHAIN_GINV, (amplifier << 16) | int(ginv_values[j]))))
            cycle += 1 + timing.item_setup
            kind = CHAIN_TABLE1 if amplifier == 0 else CHAIN_TABLE2
            for index in range(SEGMENTS):
                value = int(table_set[j][index]) & 0xFFFF
                items.append((cycle, tile.chain_word(position, kind, (index << 16) | value)))
                cycle += 1
    return items, cycle


# Settings load: weights, seeds, delays of every position, then one broadcast command
def settings_words(channel, delays, weights=None, seeds=None, restart=True, enable=True):
    words = []
    for position in range(TILES_PER_CHANNEL):
        for index in range(7):
            delta = 0 if weights is None else weights[channel * 8 + position][index]
            words.append(tile.chain_word(position, CHAIN_WEIGHT, (index << 16) | (delta & 0xFFFF)))
    for position in range(TILES_PER_CHANNEL):
        seed = hub_seed(channel * 8 + position) if seeds is None else seeds[channel * 8 + position]
        words.append(tile.chain_word(position, CHAIN_SEED, seed & 0xFFFF))
        words.append(tile.chain_word(position, CHAIN_SEED, (1 << 16) | (seed >> 16)))
    for position in range(TILES_PER_CHANNEL):
        delay1, delay2 = delays[channel * 8 + position]
        words.append(tile.chain_word(position, CHAIN_DELAYS, ((delay2 - 1) << 3) | (delay1 - 1)))
    words.append(tile.command_word(0, restart=restart, enable=enable, broadcast=True))
    return words


class SoftwareLoad:
    """A software load that the testbench starts with a CONTROL write, and the settings it writes beforehand.

    weights[lane][i], seeds[lane] and delays[lane] (delay1, delay2) are the WEIGHT, SEED and DELAY
    registers at the load. The testbench waits for record and writes CONTROL = LOAD | CORR_EN | RESTART.
    The load resends the tables of the last rebuild, so the testbench must write no table entry between
    that rebuild and the load, and must leave the SRAM alone while the load runs (its reads would stall it).
    """

    def __init__(self, record, weights, seeds, delays, restart=True, enable=True):
        self.record = record
        self.weights = weights
        self.seeds = seeds
        self.delays = delays
        self.restart = restart
        self.enable = enable

    @property
    def control(self):
        return 1 | (int(self.enable) << 1) | (int(self.restart) << 2)

    # The write starts on the next clk_reg edge, which rises at the start of every even record
    def first_item(self, timing):
        drive = self.record + 1 if self.record % 2 else self.record + 2
        return drive + timing.software_first_item


class Top:
    def __init__(self, records, lanes, signals, temperature, log2_window=12, timing=None,
                 delays=None, sysref=(), core_resets=(), software_loads=(), forced_codes=None,
                 register_writes=None):
        self.records = records
        self.register_writes = register_writes
        self.software_loads = sorted(software_loads, key=lambda load: load.record)
        self.forced_codes = forced_codes or {}
        self.sysref = np.zeros(records, dtype=np.int64)
        for cycle in sysref:
            self.sysref[cycle] = 1
        self.lanes = lanes
        self.signals = signals
        self.temperature = temperature
        self.window = 1 << log2_window
        self.timing = timing or HubTiming()
        self.delays = delays or [(DELAY1_RESET, DELAY2_RESET)] * LANES
        self.channels = [Channel(records) for _ in range(CHANNELS)]
        self.tiles = [tile.Tile(lane) for lane in range(LANES)]
        self.history = []
        self.software_history = []

        # Core resets: (first record with rst_core_n low, number of records); each release starts an epoch
        timing = self.timing
        self.rst_n = np.ones(records, dtype=np.int64)
        self.rst_n[:timing.tile_release] = 0
        self.epochs = [0]
        self.stops = []
        for first, length in core_resets:
            self.rst_n[first + timing.tile_release:first + length + timing.tile_release] = 0
            self.stops.append(first + timing.core_release + 1)
            self.epochs.append(first + length)
        self.stops.append(records)

    # Table load with its first word on tile 0's dn_in in cycle start; returns the cycle after the last word
    def _load(self, start, ginv_values, table_set, stop):
        end = start
        for channel in range(CHANNELS):
            items, length = item_schedule(ginv_values, table_set, channel, self.timing)
            for offset, word in items:
                self.channels[channel].put(start + offset, word, stop)
            end = max(end, start + length)
        return end

    # Run every tile over the whole record with the chain inputs known so far
    def _simulate(self):
        results = [None] * LANES
        self.codes = np.zeros((LANES, self.records), dtype=np.int64)
        for channel in range(CHANNELS):
            up_in = [0] * self.records
            dn_in = list(self.channels[channel].dn)
            strobe_in = list(self.channels[channel].strobe)
            chain = []
            for position in range(TILES_PER_CHANNEL):
                lane = channel * 8 + position
                model = self.tiles[lane]
                model.control(self.rst_n, dn_in, strobe_in)
                dither = model.dither()
                codes = self.lanes[lane].convert(self.signals[lane], dither, self.temperature)
                for start, forced in self.forced_codes.get(lane, ()):
                    codes[start:start + len(forced)] = forced
                self.codes[lane] = codes
                chain.append((model, codes, dn_in, strobe_in))
                result_control = model.control_state
                dn_in = [0 if w is None else w for w in result_control[2]]
                strobe_in = [0 if s is None else s for s in result_control[3]]
            for position in reversed(range(TILES_PER_CHANNEL)):
                model, codes, dn, strobe = chain[position]
                result = model.run(self.rst_n, codes, dn, up_in, strobe, reuse_control=True)
                results[channel * 8 + position] = result
                up_in = result.up_out
        return results

    # Software load: the tables and inverse gains in use, then the settings words of the load
    def _software(self, load, ginv_values, table_set, stop):
        start = load.first_item(self.timing)
        for channel in range(CHANNELS):
            words = []
            for position in range(TILES_PER_CHANNEL):
                for amplifier in range(2):
                    j = channel * 16 + position * 2 + amplifier
                    kind = CHAIN_TABLE1 if amplifier == 0 else CHAIN_TABLE2
                    words += [tile.chain_word(position, kind, (index << 16) | (int(table_set[j][index]) & 0xFFFF))
                              for index in range(SEGMENTS)]
            for position in range(TILES_PER_CHANNEL):
                for amplifier in range(2):
                    value = int(ginv_values[channel * 16 + position * 2 + amplifier])
                    words.append(tile.chain_word(position, CHAIN_GINV, (amplifier << 16) | value))
            words += settings_words(channel, load.delays, load.weights, load.seeds, load.restart, load.enable)
            for offset, word in enumerate(words):
                self.channels[channel].put(start + offset, word, stop)
        return start + len(words)

    # Software loads that the testbench starts before a cycle; returns the new tile results, if any
    def _software_before(self, pending, cycle, epoch, stop, busy_until, ginv_state, table_set):
        installed = False
        while pending and pending[0].record < cycle:
            load = pending.pop(0)
            if not epoch <= load.record < stop:
                raise RuntimeError(f"software load at record {load.record} before core ready")
            start = load.first_item(self.timing)
            if start < busy_until:
                raise RuntimeError(f"software load at record {load.record} meets a rebuild")
            end = self._software(load, estimator.ginv_value(ginv_state), table_set, stop)
            self.software_history.append({"load": load, "load_start": start, "load_end": end})
            installed = True
        return self._simulate() if installed else None

    # Nominal load, settings, core ready and the aligner of every epoch; none of them depends on the samples
    def startup(self):
        timing = self.timing
        ginv_state, _ = estimator.nominal_state()
        table_set = estimator.nominal_tables()
        self.aligner = Aligner(self.records, self.records, self.records, self.window, self.sysref)
        self.ready = []
        self.window_ends = []
        for base, stop in zip(self.epochs, self.stops):
            load_end = self._load(base + timing.nominal_first_item, estimator.ginv_value(ginv_state), table_set, stop)

            # Settings after the table load, then core ready
            cycle = load_end - 1 + timing.settings_gap
            for channel in range(CHANNELS):
                for offset, word in enumerate(settings_words(channel, self.delays)):
                    self.channels[channel].put(cycle + offset, word, stop)
            ready = cycle + len(settings_words(0, self.delays)) - 1 + timing.ready_delay
            self.ready.append(ready)
            aligner = Aligner(self.records, base + timing.core_release, ready, self.window, self.sysref)
            for name in ("strobe", "valid", "mblk", "count"):
                getattr(self.aligner, name)[base:stop] = getattr(aligner, name)[base:stop]
            self.window_ends += [(base, c - 1) for c in np.nonzero(aligner.strobe[base:stop])[0] + base]
        opened = np.nonzero(self.aligner.valid)[0]
        self.aligner_start = int(opened[0]) if len(opened) else self.records
        for channel in range(CHANNELS):
            self.channels[channel].strobe[:] = self.aligner.strobe

    def run(self):
        timing = self.timing
        self.startup()

        # Closed loop: each window's snapshot gives the next table load. A software load resends the
        # tables and gains in use, so it goes in once the loads before it are known.
        epoch = None
        pending = list(self.software_loads)
        results = self._simulate()
        for number, (base, end) in enumerate(self.window_ends + [(self.records, self.records)]):
            strobe_cycle = end + 1
            if base != epoch and epoch is not None:
                results = self._software_before(pending, base, epoch, stop, busy_until, ginv_state, table_set) or results
            if base >= self.records:
                break
            if base != epoch:
                epoch = base
                stop = self.stops[self.epochs.index(base)]
                ginv_state, cubic_state = estimator.nominal_state()
                table_set = estimator.nominal_tables()
                busy_until = 0
            before = strobe_cycle + timing.rebuild_first_item
            results = self._software_before(pending, before, epoch, stop, busy_until, ginv_state, table_set) or results
            if strobe_cycle < busy_until - timing.accept_lead:
                self.history.append({"window": number, "end": end, "dropped": True})
                continue

            # Abandon this window if the next strobe of the epoch comes during its collection
            following = self.window_ends[number + 1] if number + 1 < len(self.window_ends) else None
            if following is not None and following[0] == base and following[1] + 1 < strobe_cycle + timing.collect_last:
                self.history.append({"window": number, "end": end, "dropped": True, "abandoned": True})
                continue
            if any(entry["load_start"] < before < entry["load_end"] for entry in self.software_history):
                raise RuntimeError(f"window {number}: its rebuild would wait for a software load")
            if strobe_cycle + timing.rebuild_first_item >= min(self.records, stop):
                continue
            snapshot = np.zeros((2, 128), dtype=np.int64)
            for channel in range(CHANNELS):
                hub_words = results[channel * 8].up_out[strobe_cycle + 9:strobe_cycle + 9 + 128]
                if any(w is None or not (w >> 16) & 1 for w in hub_words):
                    raise RuntimeError(f"window {number}: snapshot words of channel {channel} not defined")
                snapshot[channel] = [w & 0xFFFF for w in hub_words]

            # Register writes that the testbench makes before this window ends
            if self.register_writes is not None:
                for amplifier, cubic, value in self.register_writes(number, ginv_state, cubic_state):
                    estimator.write_register(ginv_state, cubic_state, amplifier, cubic, value)
            state_before = (ginv_state.copy(), cubic_state.copy())
            ginv_state, cubic_state, table_set = estimator.update(snapshot, ginv_state, cubic_state)
            load_start = strobe_cycle + timing.rebuild_first_item

            # A load that runs past the last record still starts, so its first words reach the tiles
            busy_until = self._load(load_start, estimator.ginv_value(ginv_state), table_set, stop)
            if busy_until > stop and stop < self.records:
                raise RuntimeError(f"window {number}: core reset during its table load")
            self.history.append({"window": number, "end": end, "dropped": False, "snapshot": snapshot,
                                 "load_start": load_start,
                                 "ginv": estimator.ginv_value(ginv_state).copy(),
                                 "cubic": cubic_state.copy(), "tables": table_set.copy(),
                                 "load_end": busy_until, "state_before": state_before})
            results = self._simulate()
        self.results = results
        return results

    # Sample of each record's codes, with a flag where it is defined and unambiguous
    def samples(self):
        values = np.zeros((LANES, self.records), dtype=np.int64)
        checked = np.zeros((LANES, self.records), dtype=bool)
        for lane, result in enumerate(self.results):
            values[lane, :self.records - LATENCY] = result.sample[LATENCY:]
            checked[lane, :self.records - LATENCY] = result.sample_ok[LATENCY:] & np.array(
                [not alternatives for alternatives in result.alternatives[LATENCY:]], dtype=bool)
        return values, checked

    def dither(self):
        return [result.dither for result in self.results]
