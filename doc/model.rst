===============
Reference model
===============

The reference model is a Python 3 program (with NumPy) in ``model/``. It
models the analog lane, reproduces the tile's arithmetic bit for bit and
cycle by cycle at the tile's ports, and runs the top with the estimator in
the loop. It writes the vectors that the tile and top testbenches replay from
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constants.py``
     - ``SEGMENTS``, ``DITHER_A1``, ``DITHER_A2`` and ``MBLK_CYCLES``, read
       from ``rtl/dbc_pkg.sv``, and the stage weights
   * - ``lane.py``
     - Three-stage lane, residue amplifiers with drift, input signals
   * - ``datapath.py``
     - Tile arithmetic: inverses, dither removal, recombination,
       correlation, snapshot words
   * - ``tile.py``
     - Tile at its ports: LFSR, dither history, chain words, strobe, tables,
       correlator, upstream shift register
   * - ``top.py``
     - Loaders, aligner, estimator schedule and the 16 tiles
   * - ``estimator.py``
     - The estimator's own bit-exact model (see `Estimator <estimator.rst>`_)
   * - ``make_cases.py``
     - Writes every file in ``tests/cases/``
   * - ``calibrate.py``
     - Closed-loop calibration of one lane over many windows


Lane model
==========

Each stage is a bipolar successive approximation. Stage 1 uses the nominal
stage-1 weights (or nominal plus a given error per bit), stages 2 and 3 use
``W2`` and ``W3``. A residue amplifier has a nominal gain of 32 and the
transfer

.. code-block:: text

   y = g*x + c*x^3

in which x is the ideal output and y the real one, both as a fraction of
the next stage's full scale. g and c follow a temperature offset T (in
kelvin) as g = g0*(1 + kg*T) and c = c0 + kc*T. The tile's table and inverse
gain cancel such an amplifier exactly when K = c/g^3 and
ginv = 32768/g.

The dither is added at each amplifier's input. Its size there is A/16 LSB of
that stage (A = ``DITHER_A1`` or ``DITHER_A2``), which is 96 or 192 LSB at
amplifier 1 and 96 or 192 stage-2 LSB at amplifier 2. After a gain of 32 and
the nominal inverse (u = y/2), the tile sees exactly A in inverse-output
units, so an ideal lane leaves no dither in the samples. The code on
``code_in`` in cycle t uses the dither that the tile drove in cycle
t - delay1 for amplifier 1 and t - delay2 for amplifier 2.

An ideal lane with nominal tables reproduces a full-scale sine with an error
of 0.73 LSB rms (1.6 LSB at most, SNDR 89.2 dB), set by the 5-bit stage 3.


Tile model
==========

``datapath.py`` follows the specification's tile arithmetic step by step on
NumPy integer arrays. ``tile.py`` adds the registers at the ports. It first
runs the parts that do not depend on the samples (reset, chain words, LFSR,
dither, strobe delay, settings), then computes every sample, then the
correlator and the upstream shift register.

The model uses the cycle figures of `Tile pipeline <tile.rst>`_. A cycle n
means the value after the rising edge that starts cycle n, and t is the
cycle in which a code is on ``code_in``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Sample of the code of cycle t on ``sample_out``
     - t + 15
   * - Word on ``dn_in`` in cycle c
     - ``dn_out`` in c + 1, target register changes at edge c + 2
   * - Dither delays, table 2, ginv2, table 1, ginv1, stage-1 weights
     - Read for the code of cycle t in cycles t, t + 1, t + 3, t + 7, t + 9
       and t + 12
   * - Correlator
     - Adds the code of cycle t in cycle t + 13, so the window that ends in
       aligned cycle A holds the codes of cycles A' - 12 to A - 13
   * - Strobe on ``strobe_in`` in cycle H
     - Aligned cycle H + 8 - position, snapshot word i on ``up_out`` in the
       aligned cycle + 1 + i
   * - ``rst_n`` low in cycle r
     - ``dn_out`` and ``strobe_out`` cleared at edge r + 1, every other
       register from edge r + 2: LFSR and seed to 1 | (tile_id << 8),
       ``dither_out`` and history 0, delays (2, 1), ginv 32768, weight
       corrections 0, correlation disabled, tables unchanged
   * - Correlation enable
     - A code of cycle t counts when correlation is enabled in cycles
       t + 12 and t + 13

``tile_update`` checks the specification's rule instead of the exact read
cycles. For a sample in flight while an entry or gain changes it lists every
value that the old and new settings can give for any read cycle of that
amplifier's five stages (up to four values), and the testbench accepts any
of them.


Top model
=========

``top.py`` runs the 16 tile models with the hub's chain words, strobes and
resets, and closes the loop through ``estimator.py``: the 128 upstream words
of each channel go to ``estimator.update`` and the new inverse gains and
tables go back down the chains in the estimator's item order. The cycle
figures follow `Ports and registers <interface.rst>`_, with record 0 the
first cycle with ``rst_core_n`` high.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Hub out of reset, multiblock counter 0
     - 3 (then every 256 cycles, or 2 cycles after a ``jesd_sysref`` edge)
   * - Tile ``rst_n`` high
     - 5
   * - Nominal load on tile 0's ``dn_in``
     - From 61: per amplifier one inverse gain, 16 idle cycles, 96 entries
   * - Settings load
     - 81 words from 4 cycles after the last table word
   * - First valid word, first strobe
     - 2051, 6147
   * - Rebuild after a strobe in cycle S
     - Same item schedule from S + 754
   * - Last cycle of collection after a strobe in cycle S
     - S + 140. A strobe before it abandons the window being collected, and
       the new window is collected from its own strobe.
   * - Next window accepted after a table load
     - From the cycle in which the load's last word is on tile 0's
       ``dn_in``. A window that ends earlier is dropped.
   * - Software load written in the register-clock cycle ending at edge W
     - First chain word 18 core cycles after W
   * - A core reset held low from record r for n records
     - Hub outputs reset from r + 4, tiles from r + 5 to r + n + 4, then the
       start-up above again from record r + n

The figures for the item schedule, the settings start and the rebuild
(61, 16, 4 and 754) do not depend on ``SEGMENTS``.


Vector files
============

Regenerate every case with::

   python3 model/make_cases.py

or a few of them by name (``python3 model/make_cases.py tile_cubic
top_calib``). The tile cases take about 4 s together, each top case up to a minute.
The script prints what each case checks and covers (last segment, saturation
of y1 and of the sample, rounding ties of either sign, the snapshots).

Every file starts with ``//`` comment lines naming the case, the generator
and the command, and saying that the file is generated. Then comes a header
line and one line per clock cycle (a record). Every line has the same number
of hexadecimal words, so you read a file with ``$readmemh`` into an array of
32-bit words. The header's second word is the number of records. You drive a
record's inputs during its cycle and compare the outputs that it expects in
that cycle, except the samples, which belong to the record's own codes and
appear 15 cycles later (the testbench measures that offset). After the last
record the model assumes 32 more cycles with all inputs at 0 (``rst_n``
high).

Tile files (``tile_*.hex``) have 8 words a line. The header is ``DBC7711E``,
the record count and ``tile_id``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31, 30, 18:0
     - ``rst_n``, ``strobe_in``, ``code_in`` to drive
   * - 1
     - 31:0
     - ``dn_in`` to drive
   * - 2
     - 16:0
     - ``up_in`` to drive
   * - 3
     - 31, 30, 29, 28, 27
     - Check ``dither_out``, this record's sample, ``dn_out``, ``up_out``,
       ``strobe_out``
   * - 3
     - 25:24
     - Number of alternative samples (0 to 3)
   * - 3
     - 17:16, 15:0
     - ``dither_out`` expected, sample of this record's code
   * - 4
     - 31:0
     - ``dn_out`` expected
   * - 5
     - 20, 16:0
     - ``strobe_out``, ``up_out`` expected
   * - 6
     - 31:16, 15:0
     - Alternative samples 1 and 2
   * - 7
     - 31:16, 15:0
     - Alternative sample 3, the record's number (for messages)

Top files (``top_*.hex``) have 26 words a line, written without leading
zeros. The header is ``DBC7707F``, the record count, the window length
(log2), the number of installed windows, the record of core ready and the
first record whose output word is valid.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 to 15
     - 18:0
     - ``lane_code`` of lane i to drive
   * - 16
     - 31:0
     - ``lane_dither`` expected
   * - 17 to 24
     - 31:0
     - Samples of this record's codes, word 17 + i holds lane 2i + 1 in
       31:16 and lane 2i in 15:0
   * - 25
     - 0, 2, 3
     - ``jesd_sysref``, ``rst_core_n``, ``rst_reg_n`` to drive
   * - 25
     - 8, 9
     - ``smp_valid`` and ``smp_mblk`` of the word that carries this record's
       samples (16 cycles later)
   * - 25
     - 16, 17
     - Check ``lane_dither``, check the samples and flags

Each top case has a second file ``top_*_tables.hex``. Its header is
``DBC77AB1``, the number of installed windows and the words per window
(1 + 64 + 16 * ``SEGMENTS`` + 256). For every window whose result reaches
the tiles it holds the record of the window's strobe at tile 0, the 32 ginv
values, the 32 K register values, the SRAM words of channel A and then B
(each SRAM word as 32-bit words, the lowest first) and the 128 upstream
words of each channel. A comment line gives the record in which the
window's table load ends. The file ends with the dropped windows, each as
the record of its strobe and a flag that is 1 where a later strobe
abandoned its collection.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``tile_nominal``
     - Tile 3, nominal tables, words for other positions and type 7 (all
       ignored), ramp over the full range, then a sine
   * - ``tile_workload``
     - Tile 8, two tones through a non-ideal lane with noise, 3,600 samples
   * - ``tile_cubic``
     - Tile 13, broadcast load of cubic tables, inverse gains and weight
       corrections, random and corner codes, then the steepest tables
       (last segment, saturation of y1 and of the sample both ways, rounding
       ties of both signs)
   * - ``tile_delays``
     - Tile 11, delays (1, 8), (8, 1), (8, 8), (1, 1), (3, 6)
   * - ``tile_update``
     - Tile 1, a whole table set and then single entries and gains during
       traffic
   * - ``tile_snapshot``
     - Tile 5, two windows with correlations and counts, a strobe while
       correlation is disabled, recognisable words on ``up_in``
   * - ``tile_reset``
     - Tile 10, reset during traffic, a delay word in the first cycle after
       it, restart from the seed's reset value
   * - ``top_calib``
     - Nominal load after reset, four 2\ :sup:`12` windows with drifting
       gain and cubic terms in all 32 amplifiers, a ``jesd_sysref`` pulse
       that re-phases the multiblock and one on the current phase
   * - ``top_reset``
     - ``rst_reg_n`` alone low for 16 records (no effect on the samples),
       one window and its rebuild, ``rst_core_n`` alone low for 16 records,
       the second nominal load, weights, seeds and delays written through
       the register port with a software load, 700 records of random and
       corner codes in every lane, and one more window
   * - ``top_sysref``
     - Random input on every lane. A 2\ :sup:`12` window ends in cycle S,
       and ``jesd_sysref`` edges every third cycle from S + 2 to S + 59
       end the next window in S + 49, during the first one's collection.
       Then a level held for five cycles, a pulse on the current phase and
       a burst of edges every 37 cycles whose short windows the busy
       estimator drops


A rebuild whose load runs past the last record still starts, and the words
past the end are dropped, so the cases carry the new tables as far as the
record goes. The tables file of a top case ends with a block that gives the
settings of the software loads the bench makes.


Calibration runs
================

``model/calibrate.py`` closes the loop on one lane (tile A0) with
``model/estimator.py``: the lane converts a window, the tile arithmetic
produces the samples and the snapshot, and the estimator's new tables and
inverse gains apply from the next window. The lane starts with
g1 = 1.03, c1 = -0.04, g2 = 0.97, c2 = 0.03 and drifts over a 40 K
temperature swing. The error is measured against the same lane with ideal
amplifiers (same dither and input). The dither in this script is random
rather than the LFSR's, which makes no difference to the statistics.

.. list-table::
   :header-rows: 1

   * - Command (``python3 model/calibrate.py``)
     - Before: rms / max / SNDR
     - After: rms / max / SNDR
   * - ``--log2-window 12 --windows 8``
     - 6.13 / 12 LSB / 70.9 dB
     - 5.99 / 13 LSB / 71.2 dB
   * - ``--log2-window 12 --windows 8 --signal idle``
     - 4.04 / 8 LSB
     - 2.98 / 6 LSB
   * - ``--log2-window 16 --windows 100 --report-every 10``
     - 6.83 / 13 LSB / 70.0 dB
     - 2.92 / 6 LSB / 77.7 dB
   * - ``--log2-window 20 --windows 40 --report-every 4``
     - 7.01 / 13 LSB / 69.5 dB
     - 3.25 / 7 LSB / 76.8 dB

Calibration reduces the error in every run with windows of 2\ :sup:`16`
samples or more, and with an idle input also with 2\ :sup:`12` windows.
The error is lowest in the middle of the long runs (1.38 LSB rms in window
40 at 2\ :sup:`16`, 1.70 LSB rms in window 20 at 2\ :sup:`20`) and rises
again towards the end, where the temperature swing turns the gain back
faster than the loop follows. The cubic term converges with a time constant
of about 230 windows at the present loop gains, so amplifier 1's K has
reached only a sixth of its value after 40 windows, and the inverse gain
still absorbs part of the cubic error.

With a busy input a 2\ :sup:`12` window is too short. The correlation of
one window then carries the stage-1 residue (uniform over +-512 LSB, 4,700
inverse-output units rms) times the dither sign, which is far larger than
the dither itself (1,536 or 3,072). One window's gain estimate has a
standard deviation of 0.038 and its cubic estimate one of 3.0 (in units of
K), against errors of about 0.03 and 0.04. The error then wanders from
window to window (3.9 to 6.0 LSB rms in the first run above) instead of
falling. With an idle input the residue is small and the short windows
give clean estimates.

Amplifier 2's estimate is biased by the coarse stage 3. With an ideal lane
and long windows it reports a gain error of -0.006 and a cubic term of
+0.28, while amplifier 1 reports 0.0006 and 0.003. An error of 0.1 in
amplifier 2's K is worth about 1 LSB at the ends of its range.

In ``top_calib`` channel A has an idle input and channel B a full-scale
sine. ``python3 model/make_cases.py top_calib`` prints the error of every
interval between table loads. From before the first update to after the
fourth, channel A goes from 3.58 to 3.43 LSB rms (9 LSB at most in both)
and channel B from 6.55 to 5.47 LSB rms (21 to 17 LSB at most).

Lane B3 of ``top_calib`` is held on one code for 128 records around the
cycle in which the first rebuild rewrites entry 36 of its amplifier-1
table. The generator picks a code whose sample differs between the old and
the new entry for every dither, so the sample of the last code before the
write shows whether the tile uses a written entry too early.
