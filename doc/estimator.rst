=========
Estimator
=========

The estimator (``dbc_estimator``) closes the calibration loop of the 32
residue amplifiers. After every window it reads the channel snapshots that
the loaders collect, measures each amplifier's remaining gain and cubic
error, updates the amplifier's inverse gain ``ginv`` and cubic term K, and
rebuilds all 32 inverse tables. It writes every table into the channel's
SRAM and hands each entry and each ``ginv`` to the loader in the cycle it
is produced. Both channels run in lockstep, each with its own datapath
(``dbc_est_channel``), under one sequencer.

This page gives the fixed-point arithmetic bit for bit, the schedule and
the ports. The reference model ``model/estimator.py`` implements exactly
this arithmetic, and the RTL matches it bit for bit. Amplifier j of the
block is j = 16 * channel + 2 * position + (amplifier - 1), which is also
the order of the estimator registers.


Operation
=========

A window is handled in four phases.

1. **Collection.** On ``window_end`` the estimator starts to accept snapshot
   words. It compresses each tile's 16 words as they arrive and pushes the
   result into a small store, tile 0 first.
2. **Solve.** When word 127 of both channels has arrived, the estimator
   divides each correlation by its count and amplitude, and updates
   ``ginv`` and K of every amplifier that is not skipped. The 16 amplifiers
   of a channel are handled in a pipeline of 17 slots of 33 cycles.
3. **Request.** The estimator raises ``load_req`` and waits for
   ``load_grant``.
4. **Rebuild and load.** For each amplifier in order the estimator sets up
   its table generator, sends ``ginv``, then produces the SEGMENTS entries
   at one entry per cycle and channel. Every group of ENTRIES_PER_WORD
   entries is written as one SRAM word.

After ``rst_n`` the estimator sets every amplifier to the nominal state
(``ginv`` = 32768, K = 0) and goes straight to phase 3, which loads the
nominal tables. ``busy`` is high from reset and from every accepted
``window_end`` until ``load_req`` falls. A ``window_end`` that arrives
while ``busy`` is high gives a one-cycle ``dropped`` pulse. During
collection it also restarts the collection with the new window's words,
because the tiles have replaced the old window's remaining words. After
collection it is ignored, and so is a ``window_end`` while ``core_ready``
is low.


Number formats
==============

All values are integers. Signed values are two's complement. ``>>`` is an
arithmetic shift (rounding toward minus infinity) and sat\ :sub:`n` clamps
to the n-bit signed range.

State
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Quantity
     - Format
     - Meaning
   * - ``ginv`` state G
     - 20 bits unsigned
     - ``ginv`` with 4 fraction bits. The tiles get G >> 4. G is kept in
       [16384 * 16, 2\ :sup:`20` - 1]. Nominal 32768 * 16.
   * - K state C
     - 20 bits signed
     - K = C * 2\ :sup:`-21`, kept in [-0.25, 0.25). Nominal 0.

Snapshot compression
--------------------

Each tile's snapshot holds two counts N\ :sub:`i` (25 bits, amplitude i =
1, 2) and four correlations C\ :sub:`a,i` (40 bits, amplifier a, amplitude
i). The solve needs the ratio of each correlation to its count with a
relative precision near 2\ :sup:`-20`, so the store keeps only the bits that
carry it:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Field
     - Format
     - Rule
   * - shift s\ :sub:`i`
     - 0 to 15
     - s\ :sub:`i` = max(0, bitlength(N\ :sub:`i`) - 10)
   * - count N'\ :sub:`i`
     - 10 bits unsigned
     - N'\ :sub:`i` = N\ :sub:`i` >> s\ :sub:`i`
   * - residue R'\ :sub:`a,i`
     - 20 bits signed
     - R'\ :sub:`a,i` = sat\ :sub:`20`\ ((C\ :sub:`a,i` - N\ :sub:`i` *
       A\ :sub:`i`) >> s\ :sub:`i`), A\ :sub:`1` = DITHER_A1,
       A\ :sub:`2` = DITHER_A2

The top correlation word contributes its bits [7:0] (sign-extended) and the
upper count word its bits [8:0]. The residue is the correlation minus its
value for an exact inverse, so it stays small when the loop has settled and
its truncation then costs nothing. The store holds 100 bits per tile, 800
flip-flops per channel. Each count has an 8-deep column, and each amplitude
has a 16-deep residue column that holds amplifier 1 and amplifier 2 of each
tile in turn, so the column heads always belong to the amplifier that the
solve takes next.

Ratio division
--------------

For amplifier a the solve forms the two ratio errors
e\ :sub:`i` = m\ :sub:`i` - 1 = R'\ :sub:`a,i` / (N'\ :sub:`i` *
A\ :sub:`i`)::

   q_i = min(floor(|R'| * 2^20 / (N'_i * A_i)), 2^19 - 1)
   e_i = sign(R') * q_i                      (LSB 2^-20, |e_i| < 0.5)

The quotient is truncated toward zero, and its magnitude saturates just
below one half. The divider writes A = a * 2\ :sup:`z` with a odd, so its divisor
is N' * a (12 bits for the nominal amplitudes) and its numerator is
\|R'\| * 2\ :sup:`20 - z`. It checks for saturation when it loads and then
takes 19 restoring steps, one quotient bit per cycle. Two dividers per
channel handle e\ :sub:`1` and e\ :sub:`2` in parallel.

Update
------

With g = G >> 4 (the ``ginv`` in use), the estimator computes::

   sigma = e_1 + e_2                  (21 bits)
   delta = e_2 - e_1                  (21 bits)
   square = floor(g * g / 2^16)       (16 bits)
   G <- clamp(G - floor(g * sigma / 2^21))
   C <- clamp(C + floor(square * delta / 2^16))

These are the loop updates ``ginv <- ginv * (1 - MU_G * alpha)`` and
``K <- K + MU_K * beta * (ginv * 32768 / 65536)^2`` of the specification
with alpha = sigma / 2, beta = (e\ :sub:`1` - e\ :sub:`2`) /
(A\ :sub:`1`\ :sup:`2` - A\ :sub:`2`\ :sup:`2`) and

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Loop gain
     - Value
     - Note
   * - MU_G
     - 2\ :sup:`-4` = 0.0625
     - fraction of the gain error removed per window
   * - MU_K
     - (A\ :sub:`2`\ :sup:`2` - A\ :sub:`1`\ :sup:`2`) * 2\ :sup:`-31`
       = 27/8192
     - fraction of the cubic error removed per window; the value makes
       MU_K * beta * s\ :sup:`2` a plain product of delta and g\ :sup:`2`

All products use ``floor``. The state uses the ``ginv`` of the same window
for both updates. Two serial multipliers, shared by both channels, form the
products. Each takes two bits of its 16-bit unsigned factor per cycle, LSB
first, and keeps its running sum in carry-save form with a bias of
2\ :sup:`20`, so every step is exactly floor((sum + b * x) / 2) and no
carry ripples until the product is read 8 cycles after the start.

An amplifier is skipped for the window, and its state kept, when either
truncated count N'\ :sub:`1` or N'\ :sub:`2` of its tile is zero. Each
count is shifted by its own s\ :sub:`i`, which keeps its 10 leading bits,
so N'\ :sub:`i` is zero only when N\ :sub:`i` is zero. A small count is
used as it is, however unequal the two counts are.

Table rebuild
-------------

The table uses K\ :sub:`t` = C >> 4 (16 bits signed, LSB 2\ :sup:`-17`) and
Q = floor(3 * K\ :sub:`t`\ :sup:`2` / 2\ :sup:`16`) (16 bits unsigned, 3K\
:sup:`2` with LSB 2\ :sup:`-18`). Entry k is a polynomial of degree 5 in k,
so a difference engine of six registers D\ :sub:`0` to D\ :sub:`5` produces
one entry per cycle with additions only. Register i counts in units of
2\ :sup:`-f(i)` table LSB:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Register
     - D\ :sub:`0`
     - D\ :sub:`1`
     - D\ :sub:`2`
     - D\ :sub:`3`
     - D\ :sub:`4`
     - D\ :sub:`5`
   * - f(i)
     - 12
     - 18
     - 22
     - 26
     - 30
     - 34
   * - Width
     - 29
     - 32
     - 33
     - 34
     - 35
     - 35

The constants are functions of SEGMENTS only. With y\ :sub:`k` = (2k -
SEGMENTS) / SEGMENTS and the forward differences at k = 0, rounded half
up::

   X3_i = round(-32768 * D^i(y^3) * 2^(f(i)-1))
   X5_i = round( 32768 * D^i(y^5) * 2^(f(i)-2))
   Y_0  = -32768 * 2^f(0),  Y_1 = round(65536 * 2^f(1) / SEGMENTS),  Y_2..Y_5 = 0

Set-up multiplies K\ :sub:`t` and Q into the registers, LSB first, in 16
cycles. Every register starts at 0, and in step j = 0 .. 15::

   t   = Q[j] * X5_i + Kt[j] * (j < 15 ? X3_i : -X3_i) + (j == 15 ? 2 * Y_i : 0)
   D_i <- floor((D_i + t) / 2)

Then each cycle gives one entry and advances every register at once::

   entry_k = sat16(floor(D_0 / 2^12 + 1/2))
   D_i <- D_i + floor(D_(i+1) / 2^(f(i+1) - f(i)) + 1/2)      (i = 0 .. 4)

For K = 0 the engine gives the nominal entries exactly, round(k * 65536 /
SEGMENTS) - 32768. For any K it stays within 0.59 LSB of 32768 *
T(y\ :sub:`k`) before rounding at 32, 64 and 96 segments, worst at entry 0,
so every entry is within 1 LSB of sat16(round(32768 *
T(y\ :sub:`k`))). The registers hold 198 flip-flops per channel.


Schedule
========

The figures count ``clk_core`` cycles. Collection starts with the
``window_end`` pulse. The words reach the estimator 10 cycles later, one
per cycle, and the last one is stored two cycles after it arrives. A
``window_end`` during collection starts it again: for the next two cycles
the store refuses words, which keeps out the abandoned window's last words
still in the loader and store pipelines, and the new window's words arrive
10 cycles after the new ``window_end``. The schedule below then counts from
that ``window_end``. During
collection the state rings turn until head 5 and stop there, so the solve
always starts 10 cycles after the last word is stored, with amplifier 0 at
the ring head. A register access that arrives during collection therefore
waits for the solve unless its amplifier is at the parked head. A slot of
33 cycles is one more than a multiple of 16, so each slot finds its own
amplifier at the ring head.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Phase
     - Cycles
     - 32
     - 64
     - 96
   * - Collection
     - 10 + 128 + 2
     - 140
     - 140
     - 140
   * - Ring alignment
     - 10
     - 10
     - 10
     - 10
   * - Solve
     - 17 * 33
     - 561
     - 561
     - 561
   * - Request
     - 2
     - 2
     - 2
     - 2
   * - Grant at once
     - 1
     - 1
     - 1
     - 1
   * - Rebuild and load
     - 16 * SEGMENTS + 311
     - 823
     - 1335
     - 1847
   * - Total
     -
     - 1537
     - 2049
     - 2561

The rebuild figure is 1 cycle of grant, 36 cycles to fetch the first
amplifier's K and square it for both channels, 16 * (SEGMENTS + 17) cycles
for the 16 amplifiers (1 load cycle, 16 set-up cycles and SEGMENTS entries
each) and 2 cycles for the last item to leave. While an amplifier's
entries go out, the multipliers square the next amplifier's K.

Within one slot the dividers take cycles 1 to 19 for the slot's amplifier.
The multipliers make three products each, in cycles 1 to 8, 10 to 17 and
19 to 26: the gain products of the previous amplifier of both channels,
its two cubic products, and ``ginv``\ :sup:`2` of the slot's amplifier of
both channels. The unclamped new state is formed in cycle 29 from the ring
entry two places behind the head, and it is clamped as it is written in
cycle 31.
The solve therefore stays below its 600-cycle budget with 39 cycles to
spare. At 96 segments the whole window takes 2,561 of the 4,096 cycles of
the shortest window. A window that ends while a software load holds the
chains waits for its grant, and if that makes the estimator still busy at
the next ``window_end``, that window is counted as dropped.

Port timing
-----------

The schedule does not depend on the snapshot contents, on skipped
amplifiers or on register accesses, so the items leave at fixed cycles that
a model of the chains can rely on. Cycle numbers below are those in which a
signal is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - ``load_req`` rises after reset
     - R + 17, where R is the first cycle with ``rst_n`` high
   * - ``load_req`` rises after a window
     - W + 713, where W is the cycle of the accepted ``window_end``, with
       snapshot word i arriving in cycle W + 10 + i
   * - ``ginv`` item of amplifier j
     - G + 39 + j * (SEGMENTS + 17), where G is the first cycle with
       ``load_grant`` high
   * - Entry k of amplifier j
     - G + 39 + j * (SEGMENTS + 17) + 17 + k (16 set-up cycles after the
       ``ginv`` item)
   * - ``load_req`` falls
     - G + 16 * SEGMENTS + 311, one cycle after the last entry

The nominal load after reset has the same item cycles relative to its
grant.


Ports
=====

All ports are on ``clk_core``. Channel c is index 0 (A) or 1 (B) of the
packed arrays, and every output is driven by a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - Clock, synchronous active-low reset
   * - ``test_mode``
     - in
     - 1
     - Opens the estimator's clock gates
   * - ``core_ready``
     - in
     - 1
     - A ``window_end`` is accepted only while it is high
   * - ``window_end``
     - in
     - 1
     - One-cycle pulse at the end of each window
   * - ``snap_valid``, ``snap_index``, ``snap_data``
     - in
     - [1:0], [1:0][6:0], [1:0][15:0]
     - Snapshot word ``snap_index`` of channel c, in index order
   * - ``busy``, ``dropped``
     - out
     - 1, 1
     - Busy with a window or the nominal load; a ``window_end`` while
       busy, whose window or the one being collected is not used
   * - ``load_req``, ``load_grant``
     - out, in
     - 1, 1
     - Chain request, held until the cycle after the last item; grant
   * - ``item_valid``, ``item_gain``
     - out
     - [1:0], [1:0]
     - One item per cycle and channel at most; 1 for a ``ginv`` item
   * - ``item_position``, ``item_amp``, ``item_index``, ``item_value``
     - out
     - [1:0][2:0], [1:0], [1:0][6:0], [1:0][15:0]
     - Tile position, amplifier - 1, entry index k, entry or ``ginv``
   * - ``sram_we``, ``sram_addr``, ``sram_wdata``
     - out
     - [1:0], [1:0][7:0], [1:0][SRAM_WIDTH-1:0]
     - One whole SRAM word in the cycle after its last entry
   * - ``gain_read_index``, ``gain_read_value``
     - in, out
     - [1:0][3:0], [1:0][15:0]
     - ``ginv`` of amplifier 2 * position + (amplifier - 1) of channel c,
       one cycle later
   * - ``reg_valid``, ``reg_write``, ``reg_cubic``, ``reg_index``,
       ``reg_wdata``, ``reg_wstrb``
     - in
     - 1, 1, 1, 5, 32, 4
     - Register request: ``ginv`` (0) or K (1) of amplifier ``reg_index``
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - One acknowledge per request, 2 to 18 cycles later, or during
       collection at most 160 cycles after the last ``window_end``

Items of each channel come in amplifier order j = 0 to 15. For each
amplifier the ``ginv`` item comes first and the entries follow 16 cycles
later, k = 0 to SEGMENTS - 1 in consecutive cycles. ``item_valid`` is high
only after ``load_grant``, and the estimator assumes the grant stays high
until ``load_req`` falls. The whole table set is rebuilt after every
accepted window, also when amplifiers were skipped.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Register
     - Read and write
   * - ``ginv``
     - Reads G >> 4 zero-extended. A write takes [15:0] and raises values
       below 16384 to 16384; the 4 fraction bits are cleared.
   * - K
     - Reads C sign-extended to 32 bits (LSB 2\ :sup:`-21`). A write takes
       the 32-bit signed value and saturates it to 20 bits.

A write needs ``reg_wstrb`` = 4'hF and ``busy`` = 0, otherwise it is
acknowledged with ``reg_error`` and has no effect. A written value is the
starting point of the next window's update and reaches the tiles with that
window's rebuild. The state sits in a 16-entry ring per channel that
rotates while the estimator or a register access needs it, so an access
waits until its amplifier reaches the ring head. The head entry has a
clock gate of its own, so a write served at the parked head during
collection replaces that entry without turning the ring.


Loop behaviour
==============

The loop settles where both ratio errors are zero. With the ratio errors
of a settled table near zero, the truncation of the counts to 10
significant bits changes them by less than their own LSB. The update steps
are floors of small products, so a settled loop can keep a bias of about
one LSB of the state (2\ :sup:`-4` of a ``ginv`` LSB, 2\ :sup:`-21` in K).

Each window's measurement carries the noise of the input signal, which is
large against the dither. With a busy full-scale input the per-window
noise of e\ :sub:`1` - e\ :sub:`2` is about 2 * 10\ :sup:`-3` at
2\ :sup:`24` samples and 0.15 at 2\ :sup:`12`, while a cubic error of 0.01
moves it by only 2.6 * 10\ :sup:`-4`. The loop gains above average this
noise over many windows: the gain settles with a time constant of about 16
windows and K of about 300 windows. With 2\ :sup:`24`-sample windows the
residual wander of K is about 0.002. Shorter windows settle in fewer
cycles but wander more, in proportion to the square root of the ratio of
the window lengths, so use the longest window that your tracking needs.

On noise-free correlations from amplifiers with gain errors up to 8 % and
cubic terms up to 0.06, the model settles within 12 ``ginv`` LSB and 0.0012
in K of the exact inverse after 1,200 windows. The remaining difference is
the part of the cubic error that the fifth-order series inverse cannot
remove. With the signal noise of 2\ :sup:`24`-sample windows added, the
largest errors over the 32 amplifiers after 1,200 windows are about 70
``ginv`` LSB and 0.006 in K.


Implementation
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``dbc_estimator``
     - Sequencer, status, register access, the two shared multipliers,
       two channel datapaths
   * - ``dbc_est_channel``
     - Snapshot compression and store, state ring, dividers and update,
       table rebuild, items and SRAM words of one channel
   * - ``dbc_est_column``
     - One field of the snapshot store (8 or 16 deep) behind a clock gate
   * - ``dbc_est_divider``
     - Restoring divider for one ratio error
   * - ``dbc_est_multiplier``
     - Serial carry-save multiplier, floor(a * b / 2\ :sup:`16`) in 8 steps
   * - ``dbc_est_difference``
     - Table set-up and difference engine

The snapshot store, the state ring, the difference engine, the dividers,
the multipliers, the SRAM word and the registers that load once per slot
or amplifier are behind ``dbc_clock_gate`` instances, so their flip-flops
need no enable multiplexers. The second multiplier is clocked only during
the solve, because the rebuild uses the first one alone. The sequencer
decodes its strobes one cycle ahead and registers them.

Each order of the difference engine keeps its own set-up flags, decoded two
cycles ahead from ``start_early`` and ``setup_early``. Every flag depends on
its own state, so synthesis cannot merge the twelve copies into one
flip-flop with a fan-out of several hundred. During set-up a register holds
floor(D\ :sub:`i` / 2) and, in a separate flip-flop, the LSB of
D\ :sub:`i`, and the halving is applied at the register input, so the
adder's first operand is the register itself. Each divider keeps its own
phase flag in the same way, which works because every load of a divider
follows an idle cycle.

The long carry chains of the difference engine (up to 35 bits) are the
critical paths of the estimator. Each engine adder forms the upper half of
its sum for both carries and selects one with the carry of the lower half,
and the residue subtraction does the same for its top byte. These adders
need prefix carry trees in synthesis; mapped to rippling full-adder cells
they miss the clock period by far.
