=============
Tile pipeline
=============

A lane tile (``dbc_tile``) takes one 19-bit code per ``clk_core`` cycle and
returns one 16-bit sample per cycle, exactly 15 cycles later. Between the
two it inverts the second amplifier, removes that amplifier's dither, adds
the stage-2 weights, inverts the first amplifier and recombines the result
with the stage-1 weights. Beside the datapath the tile generates its own
dither, correlates both inverted residues with it, and takes part in the
channel's downstream and upstream chains. The arithmetic is the one given in
the specification, bit for bit. This page describes how the tile is built
and gives the cycle figures you need to check it.

Cycle numbers follow `Ports and registers <interface.rst>`_: cycle n is the
interval after rising edge n, an input driven in cycle n is sampled at edge
n + 1, and a register loaded at edge n shows its value in cycle n. In the
tables below, t is the cycle in which a code is on ``code_in`` and c is the
cycle in which a chain word is on ``dn_in``.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``dbc_tile``
     - Input registers, stage-7 logic, output register, side pipelines
   * - ``dbc_chain_node``
     - ``dn`` register and decode, strobe alignment, upstream shift register
   * - ``dbc_tile_settings``
     - Inverse gains, stage-1 weights, dither delays, correlation enable
   * - ``dbc_dither``
     - LFSR, seed register, ``dither_out`` register, dither history
   * - ``dbc_table``
     - Table of one amplifier in flops, one clock gate per entry
   * - ``dbc_clock_gate``
     - Wrapper of the ``ICGx1_ASAP7_75t_R`` cell
   * - ``dbc_amp_inverse``
     - Segment index, bank reads, interpolation, inverse gain (5 stages)
   * - ``dbc_recombine``
     - Stage-1 weights, residue and dither in carry-save form (2 stages)
   * - ``dbc_correlator``
     - Term register, four accumulators, two counts, snapshot words
   * - ``dbc_accumulator``
     - One 40-bit accumulator as a split adder
   * - ``dbc_delay_line``
     - Plain register delay for the decisions and dither pairs


Pipeline
========

Each row is one register stage. The register of stage n is loaded at edge
t + n, so the sample of the code in cycle t is on ``sample_out`` in cycle
t + 15.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - Work before the register
   * - 1
     - Port
     - ``code_in`` straight into the code register, dither pairs picked
       from the history
   * - 2
     - Amplifier 2, step 1
     - y2 from the stage-3 decisions, segment index and fraction, both bank
       reads, radix-4 digits of the fraction
   * - 3
     - Amplifier 2, step 2
     - Base entry, difference of the two bank values, interpolation partial
       products compressed from nine rows to four
   * - 4
     - Amplifier 2, step 3
     - Last two compressions and carry-propagate add, v
   * - 5
     - Amplifier 2, step 4
     - Inverse-gain partial products, compressed from ten rows to two
   * - 6
     - Amplifier 2, step 5
     - Carry-propagate add, u2. Beside it, 16 x S(b2, W2) less the dither-2
       term
   * - 7
     - Dither and weights
     - u2 added to that sum, shifted by 4 and saturated (y1), u2 saturated
       for the correlator
   * - 8 to 12
     - Amplifier 1
     - As stages 2 to 6, from y1, giving u1
   * - 13
     - Recombination, step 1
     - Seven weight rows, u1 and the dither and rounding row compressed to
       two rows, correlator term register
   * - 14
     - Recombination, step 2
     - Carry-propagate add, shift by 4, saturation
   * - 15
     - Output
     - ``sample_out`` register

The decisions and dither pairs that later stages need travel beside the
datapath in ``dbc_delay_line`` instances, so every stage works on the
values of its own sample.

Both multiplications use radix-4 digits of the unsigned operand (the
fraction, 7 digits, and ``ginv``, 9 digits). Each partial-product row enters
the compressor with its sign bit inverted, and one constant row restores
the removed sign weights together with the +1 of every negative digit.
Instead of forming the slope e[k+1] - e[k] or e[k] - e[k-1], step 2 forms
only the difference of the even and odd bank values, and every fraction
digit is negated when the slope is the opposite difference, which gives
the negated product. The digits of ``ginv`` are registered once, so a new
inverse gain reaches the product one cycle after it is written.

Stage 7 adds u2 to 16 x S(b2, W2) - sgn2 x A(a2) and shifts the sum right
by 4. Because 16 x S(b2, W2) is a multiple of 16, the result equals
S(b2, W2) + ((u2 - sgn2 x A(a2)) >>> 4) exactly.

Segment index
-------------

The even bank holds e[0], e[2], ... and the odd bank e[1], e[3], ... With
j = floor(k / 2), the odd bank is read at j. The even bank is read at
j + 1 when k is odd and below SEGMENTS - 1, and at j otherwise. Because
SEGMENTS is even, the last segment always has an odd k, so both reads
cover the two entries every segment needs, and the last segment reuses the
difference of e[k] and e[k-1].

When settings take effect
-------------------------

A chain word on ``dn_in`` in cycle c is registered at edge c + 1, decoded in
cycle c + 1, and its target register changes at edge c + 2. The table below
gives the cycle in which each stage reads a setting for the code of cycle t,
and from that the first code that uses a new value. A code before that
uses the old value. Table entries follow the same rule entry by entry, so
a sample in flight during a table load uses old values for some entries and
new ones for others.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Setting
     - Read in cycle
     - First code using a new value
   * - Dither delays
     - t
     - t = c + 2
   * - Table 2 entries
     - t + 1
     - t = c + 1
   * - ``ginv2``
     - t + 3
     - t = c - 1
   * - Table 1 entries
     - t + 7
     - t = c - 5
   * - ``ginv1``
     - t + 9
     - t = c - 7
   * - Stage-1 weights
     - t + 12
     - t = c - 10
   * - Correlation enable
     - t + 12 and t + 13
     - t = c - 10


Tables and clock gates
======================

Each amplifier has SEGMENTS entries of 16 bits in flops, split into the
even and the odd bank. Every entry has its own ``dbc_clock_gate``, so a tile
holds 2 x SEGMENTS gates (128 at SEGMENTS = 64). The gate's enable is the
decode of the registered chain word (valid, addressed, type 0 or 1, entry
index equal to the entry's number), and its ``test_enable`` is
``test_mode``, which opens every gate in test. All entries of both tables
take their data straight from bits 15:0 of the registered chain word, so
there is no load multiplexer. An entry index of SEGMENTS or above matches
no entry and is ignored. The tables have no reset, because the hub loads
them after every reset before the core is ready.


Dither
======

The LFSR steps once per cycle, and ``dither_out`` is registered from the
current state as {state[30], state[15]}. The 8-deep history holds the last
eight ``dither_out`` values, and the register of stage 1 takes, for each
amplifier, the entry that was on ``dither_out`` delay cycles before the
current code.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect
   * - Reset
     - State and seed register 1 | (tile_id << 8), ``dither_out`` and
       history 0
   * - Seed word in cycle c
     - Seed register half written at edge c + 2
   * - Restart command in cycle c
     - State loaded at edge c + 2 with the seed register, or with 1 when the
       seed register is 0, so ``dither_out`` shows {seed[30], seed[15]} in
       cycle c + 3
   * - First cycle r with ``rst_n`` high
     - See `Resets`_

Correlator
==========

The correlator takes u1 and the saturated u2 of the same sample together,
so both amplifiers' terms of one code are added in the same cycle. In cycle
t + 12 the correlator saturates u1 and forms one addend for each of the four
accumulators: the term, complemented when the dither sign is 1, for
C[1][a1] and C[2][a2], and zero for the other two. The addends are
registered at edge t + 13 and added in cycle t + 13, and N[a1] counts the
code in the same cycle. A code is counted only when correlation is enabled
in both cycles t + 12 and t + 13.

Each 40-bit accumulator is a split adder with a registered carry. The low 16
bits add the addend with its carry-in (1 for a complemented term), and their
carry out is registered and added into the upper 24 bits in the next cycle,
together with the sign extension of the addend. The state (high, carry,
low) stands for the value (high + carry) x 2^16 + low, and every update adds
exactly the term to that value modulo 2^40, so the split adder equals a
plain 40-bit accumulator. Both parts are one-cycle loops, a 16-bit add and a
24-bit increment or decrement. The snapshot resolves the value with a
carry-select of the upper part, so it includes the term added in the same
cycle. The counts are 25-bit incrementers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition in cycle x
     - Effect at edge x + 1
   * - Enable low
     - Accumulators and counts cleared, snapshot words all zero (valid set)
   * - Aligned cycle, enable high
     - Snapshot of the values including this cycle's term, then cleared
   * - Otherwise
     - Term added

The window that ends in aligned cycle A therefore holds the codes of cycles
A' - 12 to A - 13, where A' is the previous aligned cycle. With correlation
enabled by a command in cycle c, the first counted code is the one of
cycle c - 10.


Chain node
==========

``dn_in`` is registered once and leaves as ``dn_out``. The tile acts on the
registered word in the next cycle when it is valid and either broadcast or
addressed to the tile's position (``tile_id[2:0]``). Types 0 to 6 are
decoded as in the specification, type 7 and weight index 7 are ignored.

``strobe_in`` is registered once and leaves as ``strobe_out``. The tile at
position p delays its registered strobe by 7 - p more cycles. When the hub
drives ``strobe_in`` of tile 0 in cycle H, every tile of the channel sees
its aligned cycle in cycle H + 8.

The upstream shift register has 16 word registers per tile: 15 that load
snapshot words 0 to 14 and the tail register that captures ``up_in``. Word
15 waits one cycle in its own register and enters behind word 14, in place
of the tail's value, which in that cycle holds a word that left the east
tile before the snapshot. The eight tiles therefore form one contiguous
shift register of 128 words.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Hub drives ``strobe_in`` of tile 0
     - H
   * - Aligned cycle of every tile (snapshot at its end)
     - H + 8
   * - Word i of the channel (tile i / 16, word i % 16) on ``up_out`` of
       tile 0
     - H + 9 + i
   * - Word i of one tile on its own ``up_out``
     - H + 9 + i, for i = 0 to 15

The snapshot words are, in order: N[A1] bits 15:0 and 24:16, N[A2] the
same, then C[1][A1], C[1][A2], C[2][A1] and C[2][A2], each as bits 15:0,
31:16 and 39:32 sign-extended, all with the valid bit set.


Resets
======

``rst_n`` is a synchronous, active-low reset. The tile registers it once
and resets its registers from that copy, so they leave reset one cycle
after ``rst_n`` rises. The ``dn`` and strobe capture registers take
``rst_n`` directly instead, so a chain word on ``dn_in`` in the first cycle
with ``rst_n`` high is kept and takes effect at edge c + 2 like any other.
One cycle with ``rst_n`` low is enough for a full reset. The table lists
what a reset sets.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Value after reset
   * - Valid bit of ``dn_out``, ``strobe_out``
     - 0, from ``rst_n`` directly
   * - Strobe delay, upstream shift register
     - 0
   * - ``ginv1``, ``ginv2``
     - 32768
   * - Stage-1 weights
     - W1NOM (corrections 0)
   * - Dither delays (amplifier 1, amplifier 2)
     - 2, 1
   * - Correlation enable, accumulators, counts
     - 0
   * - LFSR state, seed register
     - 1 | (tile_id << 8)
   * - ``dither_out``, dither history
     - 0
   * - Tables, datapath stages, ``sample_out``
     - Not reset

Because the history is cleared, the codes of the first eight cycles after a
reset see the pair (0, 0) for every ``dither_out`` value from before the
reset. If cycle r is the first with ``rst_n`` high, the LFSR holds its reset
state in cycles r and r + 1 and takes its first step at edge r + 2, so
``dither_out`` in cycle r + 2 + i is the output of the reset state advanced
i times.

Every tile output comes from a register, and every input except the test
controls goes straight into a register: ``code_in`` into stage 1, ``dn_in``,
``strobe_in`` and ``up_in`` into the chain registers, ``rst_n`` into the
reset register and ``tile_id`` into its own register. ``test_mode`` drives
the clock gates directly, because it must open them in shift mode.
``scan_in`` and ``scan_en`` are not read in the RTL and ``scan_out`` is tied
to 0, because the scan chains are inserted in the flow.
