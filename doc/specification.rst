=========================
Hudson-DBC specification
=========================

Hudson-DBC is the digital background calibration block of a dual-channel
8.5 GS/s RF-sampling ADC. Each channel interleaves eight pipelined-SAR
sub-ADC lanes, and each lane has its own tile. A tile takes the lane's raw
stage bits, drives the lane's dither, removes the dither again and turns the
bits into a calibrated 16-bit sample once per core cycle. The top of the
block holds one estimator for all lanes. It measures the gain and cubic
error of each of the 32 residue amplifiers in the background and rebuilds
their inverse tables. The two channels together deliver 16 samples per core
cycle (17 GS/s) as one 256-bit word, aligned to the JESD204C multiblocks of
the chip's link.

The block is built on ASAP7 at 1.0625 GHz in two levels. The tile
``dbc_tile`` is hardened once and placed 16 times. The top ``hudson_dbc``
places the tiles, two SRAMs and its own logic (the hub) around them.

The ports and registers are given in `Ports and registers
<interface.rst>`_, the tile pipeline in `Tile pipeline <tile.rst>`_, the
estimator's fixed-point arithmetic in `Estimator <estimator.rst>`_, the
layout in `Floorplan <floorplan.rst>`_ and the reference model in
`Reference model <model.rst>`_. The sizes and margins quoted here are
derived in `Sizes, budgets and margins <constraints_budget.rst>`_.


The lane and its tile
=====================

A lane has three stages. Stage 1 resolves 7 bits, stage 2 resolves 7 bits
and stage 3 resolves 5 bits. Amplifier 1 amplifies the residue of stage 1
into stage 2, and amplifier 2 the residue of stage 2 into stage 3. Both are
dynamic amplifiers, and their gain and cubic error drift with temperature.
Ahead of each amplifier the lane adds a dither of sign s and of one of two
amplitudes, both chosen by the tile.

The tile works from the back of the lane to the front. It inverts
amplifier 2 on the stage-3 code, removes amplifier 2's dither, adds the
stage-2 weights, inverts amplifier 1 on that result and removes amplifier
1's dither. It then adds the calibrated stage-1 weights and rounds the sum
to a 16-bit sample. Each amplifier's inverse is a table with linear
interpolation followed by a multiply by the inverse gain. The tile also
correlates each amplifier's inverted residue with its dither sign, which is
what the estimator works from.

A tile accepts a code and delivers a sample in each cycle, without stalls.
The latency from ``code_in`` to ``sample_out`` is exactly 15 cycles in every
tile, one less than the cap of 16, so that one stage is kept in reserve for
timing repair. The split of these cycles is derived in `Sizes, budgets and
margins <constraints_budget.rst>`_.


Number formats
==============

All values are integers, and signed values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Value
     - Format
     - Notes
   * - ``b1``, ``b2``
     - 7 bits
     - Stage 1 and stage 2 codes, bit 6 is the first decision
   * - ``b3``
     - 5 bits
     - Stage 3 code, bit 4 is the first decision
   * - ``y1``, ``y2``
     - 16-bit signed
     - Amplifier inputs
   * - ``e[k]``
     - 16-bit signed
     - Table entry
   * - ``k``
     - 0 to ``SEGMENTS`` - 1
     - Segment index
   * - ``f``
     - 12-bit unsigned
     - Fraction of a segment, units of 2\ :sup:`-12`
   * - ``v``
     - 18-bit signed
     - Interpolated table output
   * - ``ginv1``, ``ginv2``
     - 16-bit unsigned
     - Inverse gain, units of 2\ :sup:`-16` (32768 is 0.5)
   * - ``u1``, ``u2``
     - 18-bit signed
     - Inverted, scaled residue (inverse-output units)
   * - ``delta[i]``
     - 16-bit signed
     - Stage-1 weight correction, 1/16 output LSB
   * - ``w1[i]``
     - 20-bit signed
     - Calibrated stage-1 weight, 1/16 output LSB
   * - ``X``
     - 21-bit signed
     - Recombined value, 1/16 output LSB
   * - ``sample_out``
     - 16-bit signed
     - Output sample
   * - ``C[j][a]``
     - 40-bit signed
     - Correlation of amplifier j at amplitude a
   * - ``N[a]``
     - 25-bit unsigned
     - Sample count at amplitude a

The constants are in the package ``dbc_pkg``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constant
     - Value
   * - ``SEGMENTS``
     - 96 table entries per amplifier (see `Sizing`_)
   * - ``DITHER_A1``, ``DITHER_A2``
     - 1536 and 3072, in inverse-output units
   * - ``W3[4:0]``
     - 15616, 8448, 4576, 2464, 1344 (``W3[4]`` first)
   * - ``W2[6:0]``
     - 16384, 8192, 4096, 2048, 1024, 512, 512 (``W2[6]`` first)
   * - ``W1NOM[6:0]``
     - 16 times ``W2``, that is 262144 down to 8192, in 1/16 output LSB
   * - ``MBLK_CYCLES``
     - 256 core cycles per JESD204C multiblock


Tile arithmetic
===============

In the formulas below ``>>>`` is an arithmetic shift right (it rounds toward
minus infinity) and ``>>`` a logical one. ``sat16(x)`` clamps x to the range
-32768 to 32767. The bipolar sum of a code b with weights W is::

   S(b, W) = sum over i of (2*b[i] - 1) * W[i]

The steps below are bit-exact. The reference model and the RTL must agree
on each sample.

Stage split
-----------

``code_in[18:12]`` is ``b1``, ``code_in[11:5]`` is ``b2`` and
``code_in[4:0]`` is ``b3``. The port register takes ``code_in`` with no
logic in front of it.

Dither and its history
----------------------

The dither comes from a 31-bit Fibonacci LFSR with the polynomial
x\ :sup:`31` + x\ :sup:`28` + 1. It steps once per cycle::

   state_next = {state[29:0], state[30] ^ state[27]}
   dither_out <= {state[30], state[15]}

``dither_out[1]`` is the sign s (1 is negative) and ``dither_out[0]`` the
amplitude select a (0 selects ``DITHER_A1``, 1 selects ``DITHER_A2``). Both
bits are taken from the current state into the output register while the
state steps. Below, A(a) is the selected amplitude and sgn is +1 when s is 0
and -1 when s is 1.

After reset the state and the seed register both hold
``31'h1 | (tile_id << 8)``, so that the 16 tiles differ before they are
seeded. A seed is written in two halves over the chain, and a restart
command loads it into the state. A seed of zero is replaced by 1.

The lane applies a dither to a residue some cycles before the code that
carries it reaches ``code_in``. Let dither(t) be the value driven on
``dither_out`` during cycle t. The code on ``code_in`` during cycle t carries
dither(t - delay1) for amplifier 1 and dither(t - delay2) for amplifier 2.
Each delay is programmable from 1 to 8 cycles, and the reset values are
delay1 = 2 and delay2 = 1. The tile keeps the last eight dither values and
carries the two selected pairs, (s1, a1) and (s2, a2), down its pipeline
with the sample.

Amplifier inverse
-----------------

Both amplifiers use the same inverse. For an input y it computes::

   t = (y + 32768) * SEGMENTS            unsigned, 23 bits
   k = t >> 16                           0 .. SEGMENTS-1
   f = (t >> 4) & 12'hFFF

   if k < SEGMENTS - 1:   lo = e[k],  d = e[k+1] - e[k]
   else:                  lo = e[k],  d = e[k]   - e[k-1]

   v = lo + ((d * f) >>> 12)
   u = (v * ginv) >>> 16

The even entries of a table sit in one bank and the odd entries in another,
so that e[k] and e[k+1] are read through two multiplexers of half the
depth. The last segment has no upper entry. It continues the slope of the
two entries below it, so the even bank is never addressed beyond its last
entry.

Amplifier 2 and its dither
--------------------------

::

   y2 = S(b3, W3)                        range -32448 .. 32448
   u2 = inverse(y2) with table 2 and ginv2
   r2 = u2 - sgn2 * A(a2)

Amplifier 2 sees only the 32 values that the 5-bit stage-3 code can take.
The stage-3 weights are sub-radix-2 so that these 32 values are spaced
unevenly. At 64 segments, 16 of them fall in even segments and 16 in odd
ones, none falls on a segment boundary (f is never 0) and 28 segments are
used. Binary weights would put all 32 values at f = 0 in odd segments,
which would leave the even bank and the interpolation unused.

Amplifier 1 and its dither
--------------------------

::

   y1 = sat16(S(b2, W2) + (r2 >>> 4))
   u1 = inverse(y1) with table 1 and ginv1

Amplifier 1's dither is removed in the recombination.

Recombination, rounding and saturation
--------------------------------------

The calibrated stage-1 weights are ``w1[i] = W1NOM[i] + delta[i]``. They
depend only on register values, so they are computed ahead of the samples.
The recombination works in 1/16 of an output LSB::

   X = S(b1, w1) + u1 - sgn1 * A(a1)
   sample_out = sat16((X + 8) >>> 4)

The rounding is half up (a tie goes toward plus infinity) and the
saturation follows the rounding.

Correlation and counts
----------------------

The correlators take the inverted, scaled residue of each amplifier before
its dither is removed::

   term1 = sat16(u1)
   term2 = sat16(u2)
   C[1][a1] += (s1 ? -term1 : +term1)
   C[2][a2] += (s2 ? -term2 : +term2)
   N[a1]    += 1

There are four 40-bit signed accumulators and two 25-bit counts. The counts
follow amplifier 1's amplitude select. A term is at most 2\ :sup:`15` in
magnitude, and an accumulator sees fewer than 2\ :sup:`24` samples of a
window because the LFSR never keeps one amplitude for more than 31 cycles.
The accumulators therefore cannot overflow. Each accumulator is a loop of
one cycle.

On the aligned strobe cycle (see `The chain`_) the accumulators and counts
are copied to the snapshot registers, including the sample of that cycle,
and cleared. The first sample of the next window is the one after. While
correlation is disabled by command, the accumulators and counts are held
at zero.

Tables
------

Each amplifier's table holds ``SEGMENTS`` 16-bit entries in flip-flops. The
register of every entry has its own clock gate, which opens for one cycle
when a chain word writes that entry. A written entry is used from the cycle
after its word arrives at the tile. A sample that is in flight during an
update uses, for each entry, either the old value or the new one.


The chain
=========

Each channel's eight tiles are connected by an east-west chain that starts
at the hub. Tile position p (``tile_id[2:0]``) counts from 0 next to the
hub. ``tile_id[3]`` gives the channel (0 is A, 1 is B). The chain words are
registered once in each tile on their way through.

Downstream words
----------------

The loader of each channel drives a 32-bit word into ``dn_in`` of tile 0.
Each tile registers it (``dn_out`` is ``dn_in`` one cycle later) and acts
on it in the cycle after it registers it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31]
     - Valid
   * - [30]
     - Broadcast, taken by every tile of the channel
   * - [29:27]
     - Position of the addressed tile
   * - [26:24]
     - Type
   * - [23:0]
     - Payload

A tile ignores a word that is not valid, or that carries another position
without the broadcast bit.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Type
     - Word
     - Payload
   * - 0
     - Table entry, amplifier 1
     - [22:16] entry index, [15:0] value
   * - 1
     - Table entry, amplifier 2
     - [22:16] entry index, [15:0] value
   * - 2
     - Inverse gain
     - [16] amplifier (0 for amplifier 1, 1 for amplifier 2), [15:0] ``ginv``
   * - 3
     - Stage-1 weight correction
     - [18:16] weight index i (0 to 6), [15:0] ``delta[i]``
   * - 4
     - LFSR seed half
     - [16] half (0 for bits 15:0, 1 for bits 30:16), [15:0] data
   * - 5
     - Dither delays
     - [5:3] delay2 - 1, [2:0] delay1 - 1
   * - 6
     - Command
     - [0] restart the LFSR from the seed register, [1] enable
       correlation (0 holds the accumulators clear)
   * - 7
     - Reserved
     - Ignored

Strobe and upstream words
-------------------------

The hub drives ``strobe_in`` of tile 0 for one cycle at the end of each
window. Each tile registers the strobe and passes it east, and the tile at
position p delays its own copy by 7 - p more cycles. All 16 tiles therefore
act on the same cycle, the aligned strobe cycle, eight cycles after the hub
drove the strobe.

On the aligned cycle every tile takes its snapshot and loads 16 words into
its upstream shift register. All tiles shift in each cycle. ``up_out`` is
the head of the register, and the tail takes ``up_in`` from the east
neighbour. The eight tiles of a channel thus form one shift register of 128
words, and the hub receives the words in order, word i of the channel
coming from tile i/16. The last tile's ``up_in`` is tied to zero. The cycle
on which the first word reaches the hub is given in `Tile pipeline
<tile.rst>`_.

An upstream word has 17 bits: [16] valid and [15:0] data.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Words
     - Contents, low part first
   * - 0, 1
     - ``N[A1]`` bits 15:0 and 24:16, zero-extended
   * - 2, 3
     - ``N[A2]``
   * - 4 to 6
     - ``C[1][A1]`` bits 15:0, 31:16 and 39:32, the last sign-extended
   * - 7 to 9
     - ``C[1][A2]``
   * - 10 to 12
     - ``C[2][A1]``
   * - 13 to 15
     - ``C[2][A2]``


The top
=======

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``dbc_axi_regs``
     - ``clk_reg``
     - AXI4-Lite slave, register file, access windows onto the SRAMs
   * - ``dbc_estimator``
     - ``clk_core``
     - Solves gain and cubic term per amplifier after each window and
       rebuilds the tables
   * - ``dbc_sram`` (2)
     - ``clk_core``
     - One per channel, holds that channel's 16 tables
   * - ``dbc_loader`` (2)
     - ``clk_core``
     - Sends table entries and settings down the chain, collects snapshot
       words
   * - ``dbc_aligner``
     - ``clk_core``
     - Multiblock counter, ``jesd_sysref`` phase, window strobe, sample word
   * - ``dbc_reset_sync`` (2)
     - each
     - Reset synchronizers

Estimator
---------

After each window the estimator reads the 32 snapshots. For each amplifier
it divides each correlation by its count and by its dither amplitude, which
gives one ratio per amplitude. Both ratios are 1 when the inverse is exact,
apart from a small bias that the coarse stage 3 leaves in amplifier 2's
ratios (see `Reference model <model.rst>`_). Their difference measures the
remaining cubic term and their mean the remaining gain error. The
estimator updates ``ginv`` and the cubic term K of that amplifier by a
fraction of the measured error and rebuilds its table as the series
inverse of z + Kz\ :sup:`3`::

   T(y)  = y - K*y^3 + 3*K^2*y^5
   yk    = (k * 65536 / SEGMENTS - 32768) / 32768
   e[k]  within 1 LSB of sat16(round(32768 * T(yk)))

The nominal state is K = 0 and ``ginv`` = 32768, where e[k] is
round(k * 65536 / SEGMENTS) - 32768 exactly. An amplifier whose snapshot
holds no sample at one of the amplitudes is skipped for that window. The
fixed-point formats, the divider, the loop gains and the exact integer
procedure that produces the entries are given in `Estimator
<estimator.rst>`_.

The estimator produces one table entry per cycle for each channel. It
writes each group of ``ENTRIES_PER_WORD`` entries as one SRAM word and
hands each entry to the loader in the cycle it is produced, so that
rebuilding and loading overlap. The inverse gains, stage-1 weight
corrections, seeds and dither delays are registers in the hub and never
SRAM words.

SRAM organisation
-----------------

Each channel's SRAM holds that channel's tables and nothing else. Up to 64
segments it is a 256 x 64 macro with four entries per word. Above 64
segments it is a 256 x 128 macro with eight entries per word. The macro has
no write mask, so each write is a whole word. For amplifier a of the tile
at position p, entry k is at::

   word = (2*p + a - 1) * (SEGMENTS / ENTRIES_PER_WORD) + k / ENTRIES_PER_WORD
   bits = [16*(k % ENTRIES_PER_WORD) + 15 : 16*(k % ENTRIES_PER_WORD)]

Samples and alignment
---------------------

The aligner places tile i's sample in ``smp_data[16i+15:16i]``, with
channel A positions 0 to 7 in lanes 0 to 7 and channel B in lanes 8 to 15.
``smp_valid`` stays high once the core is ready. ``smp_mblk`` is high on
the cycle whose word is the first of a multiblock. The latency
from ``lane_code`` to ``smp_data`` is the same for every lane.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 941.175 ps
     - Tiles, estimator, loaders, SRAMs, aligner
   * - ``clk_reg``
     - 1882.35 ps
     - AXI4-Lite port and register file

``clk_reg`` is ``clk_core`` divided by two outside the block. Each rising
edge of ``clk_reg`` coincides with a rising edge of ``clk_core``, and the
paths between the two clocks are timed as synchronous. The periods are
written as above because they are exactly 2:1 and each is a little shorter
than the true period. The nearer values 941.176 ps and 1882.35 ps differ
from 2:1 by more than the timer's tolerance, and the crossings would then
be timed against a few femtoseconds.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - Both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Both clock ports at 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1,
       every clock gate open

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active-low inputs. Each
goes through its own synchronizer in the hub, two flip-flops and an output
flip-flop, which releases the reset on the domain's clock. The core
synchronizer passes the assertion on clock edges as well, and every core
register is reset synchronously. The register synchronizer is cleared as
soon as ``rst_reg_n`` falls, because an AXI slave must drive its valid
outputs low during reset. Its output clears the register port's ready and
valid flip-flops asynchronously and resets the rest of the register domain
synchronously. Every signal between the two domains therefore has a
synchronous reset and changes only on a clock edge. When ``test_mode`` is 1
each synchronizer passes the pin straight through. The register
synchronizer's three flip-flops and the port's ready and valid flip-flops
are the only registers in the design with an asynchronous clear, and they
are not on a scan chain.

The tiles get a synchronous ``rst_n`` from the core reset through a small
register tree in the hub. All tiles see the same number of flip-flops on
that path, so all tiles leave reset on the same cycle.

A reset of one domain leaves the other domain working. No port accepts a
transfer while the logic behind it is in reset. While the register domain
is in reset, from the moment ``rst_reg_n`` falls, every ready and valid
output of the register port is low, so no response of a transaction lost
in the reset appears after it. The settings that the core uses (window length, stage-1 weight
corrections, seeds, dither delays, the software-load request) live in
``clk_core`` registers in the hub. Only ``rst_core_n`` returns them to their
reset values and only a completed AXI write changes them, so a register
reset leaves them unchanged.


Core ready
==========

After ``rst_core_n`` is released the core prepares its tiles before it
counts windows:

1. The tiles leave reset together with the hub.
2. The estimator writes the nominal tables (K = 0, ``ginv`` = 32768) into
   both SRAMs.
3. The loaders send the nominal tables and inverse gains, the hub's stage-1
   weight corrections, seeds and dither delays, and a command that restarts
   the LFSR and enables correlation.
4. When both loads are complete the core is ready.

Until the core is ready the correlators are held clear, the window counter
is stopped, ``smp_valid`` is low and any AXI access to a core-side
resource completes with SLVERR and has no side effect. The first window
opens at the first multiblock boundary after the core is ready.


Windows and multiblocks
=======================

A multiblock lasts ``MBLK_CYCLES`` (256) core cycles. The aligner counts
multiblocks and re-phases its counter to ``jesd_sysref``, which is
synchronous to ``clk_core`` and captured by one flip-flop. Each re-phasing
that moves the counter is counted in the REALIGN register.

You set the window length as a power of two, 2\ :sup:`12` to
2\ :sup:`24` samples per tile, which is the same number of core cycles.
Each window length is a whole number of multiblocks, and a window always
ends on a multiblock boundary. At the end of a window the aligner drives the
strobe, the tiles take their snapshots on the aligned cycle, and the
loaders collect the 128 words of each channel. The estimator then solves,
rebuilds and loads, which fits inside the shortest window at every
``SEGMENTS`` value (see `Sizes, budgets and margins
<constraints_budget.rst>`_). A window that ends while the estimator solves
or rebuilds is counted in the DROPPED register and not used. A window that
ends during snapshot collection replaces the window being collected, which
is counted in DROPPED instead. DROPPED therefore counts one for every window
that ends while the estimator is busy, and every estimate comes from the
snapshot of one window alone.

The estimate of one window is noisy when the input is busy, because the
stage-1 residue of the signal is much larger than the dither. On a busy
input you should use windows of 2\ :sup:`16` samples or more. The
calibration runs in `Reference model <model.rst>`_ show how the error
falls with the window length.


Where requests meet
===================

Six cases in which two requests can meet on one resource are settled as
follows.

1. The correlators take the inverted, scaled residue before dither removal,
   and the estimator adjusts ``ginv`` and K in a closed loop. The loop
   settles where both amplitude ratios are 1, which does not depend on the
   power of the input signal.
2. The release of each reset passes through its synchronizer, and every
   signal between the two domains has a synchronous reset. Only the
   register port's ready and valid outputs, which do not cross, are
   cleared asynchronously.
3. A software table load and an estimator rebuild never share the chain. A
   software load that is requested during a rebuild waits until the
   rebuild's load has ended. A window that ends during a software load
   waits until that load has ended, and if this leaves too little time the
   window is counted as dropped. Either order fits inside the shortest
   window.
4. ``jesd_sysref`` is synchronous to ``clk_core``, is captured by one
   flip-flop and has the input budget of the lane codes (see
   `Timing budgets across the tile boundary`_).
5. An AXI write to an SRAM window reads the SRAM word, changes the entries
   that the write carries and writes the word back, atomically. An
   estimator write to the same SRAM that arrives meanwhile waits in a
   one-word buffer and is written after the write-back, so the estimator's
   values win for the entries it wrote.
6. Core settings are held in ``clk_core`` registers, and ``rst_reg_n``
   leaves them unchanged.

The outcome of each case at the ports is given in `Ports and registers
<interface.rst>`_.


Sizing
======

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Level
     - Estimate
     - Ceiling
     - Main contents
   * - ``dbc_tile``
     - 24,000 cells
     - 48,000
     - About 3,300 flip-flops (2,048 of them in tables), 2,000
       multiplexers, four multipliers, correlators
   * - ``hudson_dbc`` (hub)
     - 40,000 cells
     - 30,000 (size setting)
     - Estimator snapshot columns and state rings, two difference engines
       and SRAM ports, settings of all 32 amplifiers, loaders, aligner
       (about 800 flip-flops), AXI port

The table segments set the tile's size more than anything else.
``SEGMENTS`` is a constant of ``dbc_pkg`` and is never overridden at an
instance. It is set once, at the first synthesis, to the value that brings
the tile nearest 24,000 cells. The accepted range is 32 to 96. The value
must be a whole multiple of ``ENTRIES_PER_WORD`` (a multiple of 4 up to 64
and of 8 above 64), so that each table occupies whole SRAM words and the
even and odd banks are equal. More segments make the inverse finer, so the
added cells serve the function. The throughput does not depend on
``SEGMENTS``. The hub, the SRAM placement and the estimator's schedule are
sized for 96 segments.

The hub's first estimate was 15,000 cells. Its first synthesis at 96
segments gave 39,717 cells, so the estimate is corrected to 40,000 cells at
synthesis. The size setting of sign-off stays at 30,000 cells and holds the
synthesized hub to 45,000 (1.5 times the setting). The hub is larger than
first estimated for three reasons. The estimator keeps a snapshot of every
correlation and a state ring for each amplifier. Each channel has its own
difference engine and SRAM port. The stage-1 weights, LFSR seeds and dither
delays of all 32 amplifiers are registers. The split by module is below
(synthesized with each module kept apart, about 1.3% above the flat count).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module (copies)
     - Cells
     - Flip-flops
   * - ``dbc_est_channel`` (2)
     - 10,377
     - 2,414
   * - ``dbc_settings`` (2)
     - 8,013
     - 2,462
   * - ``dbc_est_difference`` (2)
     - 4,673
     - 458
   * - ``dbc_sram_port`` (2)
     - 4,090
     - 818
   * - ``dbc_est_column`` (8)
     - 3,208
     - 1,600
   * - ``dbc_loader`` (2)
     - 2,532
     - 502
   * - ``dbc_est_divider`` (4)
     - 2,273
     - 264
   * - ``dbc_estimator``
     - 1,631
     - 245
   * - ``dbc_core_regs``
     - 1,092
     - 170
   * - ``dbc_est_multiplier`` (2)
     - 886
     - 158
   * - ``dbc_aligner``
     - 848
     - 323
   * - ``dbc_axi_regs``
     - 516
     - 98
   * - Others
     - 84
     - 23

Area can be recovered in the hub after the first release, by holding
alternate entries of the snapshot columns and state rings inverted and by
keeping the settings in clock-gated rings. That change is kept as a patch
with its measurements in the run record "Top size: first attempt at the hub's ceiling".


Timing budgets across the tile boundary
=======================================

All registers of the block, in the tiles and in the hub and on both
clocks, are clocked at one common arrival, the mean arrival at the tile
flip-flops. The hub's registers get that arrival as their latency target,
so the port budgets, which are counted from the mean arrival at the top's
own registers, also hold at the tiles. Each path then has the period less
28 ps of setup uncertainty, 913 ps on ``clk_core``. The delays in the table
are before the 5% derate. A share that holds a launching register includes
its clock-to-output, and a share that holds a capturing register includes
its setup time.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Path
     - Outside
     - Top
     - Tile
   * - ``lane_code`` to tile port register
     - 375 ps
     - 250 ps
     - 230 ps
   * - ``jesd_sysref`` to capture register
     - 375 ps
     - 480 ps
     - none
   * - Tile output register to ``lane_dither``
     - 330 ps
     - 250 ps
     - 250 ps
   * - Tile ``sample_out`` to aligner register
     - none
     - 450 ps
     - 250 ps
   * - Aligner output register to ``smp_*``
     - 470 ps
     - 280 ps
     - none
   * - Chain link, tile to tile
     - none
     - 400 ps
     - 200 ps on each side
   * - ``s_axi_*`` to or from an AXI register (``clk_reg``)
     - 850 ps
     - 900 ps
     - none

Every tile output is driven straight from a register, and every data input
of the tile goes straight into one, ``code_in`` into the port register. The
tile's share of a path is therefore its wiring and the clock-to-output or
setup time of that register. The tile's own SDC sets its port delays from
the tile column of this table, and the flat timing of the top checks them.


Floorplan
=========

The tile is a rectangle of about 72 by 72 um with its data flowing from
south to north. Codes and dither are on the south edge, samples on the
north edge, and the chain and strobe on the west and east edges, each east
pin at the same offset as its west twin. The tile routes on M1 to M6.

The top is an L. Its bounding box holds a grid of 6 columns by 4 rows of
tile slots with 10 um channels and a 10 um ring, about 502 by 338 um for a
72 um tile. The north-east quarter, bounded by the middle of the channels
next to it, is left to the sample-clock buffer, and the clocks enter at its
inner corner. The hub
fills column 2 of rows 2 and 3, next to the notch and the clock entry.
Channel A runs south from the hub and snakes through rows 1 and 0, and
channel B runs west and snakes through columns 0 and 1. Tiles that carry
the chain westward are mirrored about the y axis. The top routes on M1 to
M7, and M8 and M9 carry power. The placement, pins and grid are given in
`Floorplan <floorplan.rst>`_.


Clock tree and power
====================

The clock root is at the notch's inner corner. The top's tree reaches each
tile's clock pin within 245 ps and with at most 20 ps between tiles.
Inside the tile the insertion is at most 350 ps and the skew at most 80 ps,
so all tile flip-flops are reached within 595 ps of the root with at most
100 ps of skew. The hub's registers on both clocks are balanced to the mean
arrival at the tile flip-flops, expected between 520 and 560 ps. The
registers on the top's port paths must also fall within the sign-off
port-skew window around that mean.

Synthesis uses LVT, RVT and SLVT cells, with SLVT at most 32% of the cells
at each level.

The static IR drop limit of 3% per rail is split between the levels
because their drops add. The tile takes 1.0% and the top 2.0%.

The ASAP7 SRAM macros come with a typical timing view only and without a
power model. Each counts as 2.5 mW in the IR drop analysis, and its timing
arcs are derated by 10% instead of 5%. Any power, IR drop or timing
result that includes an SRAM is therefore an estimate.


RTL freeze
==========

The RTL is frozen at commit ``505e30c``, the last commit that changed
``rtl/``. Both benches reach more than 90% of lines and branches on it, and
CI runs the coverage check of both levels from then on. A later change to
the RTL needs a reason from a report, a review finding or a failing test,
and that reason goes into its commit message.
