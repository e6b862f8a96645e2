===================
Ports and registers
===================

Hudson-DBC is one hub and sixteen lane tiles. The hub holds the AXI4-Lite
register port on ``clk_reg`` and, on ``clk_core``, the core registers, the
estimator, one loader and one table SRAM per channel, the aligner and the
reset logic. Each channel's eight tiles form a chain that starts at the hub.
The loader drives chain words into tile 0, the words travel east one tile a
cycle, and the snapshot words travel back west to the loader. This page
gives everything you need to drive the block from its ports, from a
testbench or from software.


Cycle numbering
===============

All cycle figures on this page use one numbering. Cycle n is the
``clk_core`` interval that follows rising edge n. An input driven in cycle n
is sampled at edge n + 1, and an output register loaded at edge n shows its
new value in cycle n. Cycle 0 is the first cycle with ``rst_core_n`` high.
Figures that involve ``clk_reg`` assume that it rises together with
``clk_core`` at the start of every even cycle.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941.175 ps)
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, ``clk_core`` divided by 2, rising edges in phase with
       every other ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized on ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-port reset, active low, synchronized on ``clk_reg``
   * - ``lane_code``
     - in
     - 304
     - ``clk_core``
     - Lane i at [19i+18:19i]. Lanes 0 to 7 are channel A positions 0 to 7,
       lanes 8 to 15 channel B. Each lane goes straight into its tile's
       ``code_in`` port register.
   * - ``lane_dither``
     - out
     - 32
     - ``clk_core``
     - Lane i at [2i+1:2i], the tile's registered ``dither_out``
       ([1] sign, 1 = negative, [0] amplitude select, 0 = A1)
   * - ``smp_data``
     - out
     - 256
     - ``clk_core``
     - Lane i sample at [16i+15:16i], two's complement, from the aligner's
       output register
   * - ``smp_valid``
     - out
     - 1
     - ``clk_core``
     - High on every cycle from the first multiblock boundary after the core
       is ready (a boundary in the ready cycle itself is not used) until the
       next core reset
   * - ``smp_mblk``
     - out
     - 1
     - ``clk_core``
     - High on the cycle whose word is the first of a multiblock (only while
       ``smp_valid`` is high)
   * - ``jesd_sysref``
     - in
     - 1
     - ``clk_core``
     - JESD204C SYSREF, synchronous, captured by one flip-flop
   * - ``s_axi_*``
     - both
     -
     - ``clk_reg``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no protection
       signals (see `Register port`_)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Opens every clock gate and bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 10
     -
     - Scan chain inputs (see `Scan`_)
   * - ``scan_out``
     - out
     - 10
     -
     - Scan chain outputs

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

Every output of the block comes straight from a register. ``lane_dither``
is wired directly from the tiles' ``dither_out`` registers, ``smp_*`` come
from the aligner's output registers and every ``s_axi_*`` output from a
register of the AXI port.


Samples and framing
===================

Latency
-------

The codes that a lane receives in cycle n come out as that lane's sample on
``smp_data`` in cycle n + 16, for every lane. The tile takes 15 cycles from
``code_in`` to ``sample_out``, and the aligner registers the 256-bit word
once more next to the outputs. The latency does not depend on the window
length, the tables, the multiblock phase or a reset of the register domain.

Multiblock counter and SYSREF
-----------------------------

The aligner counts ``MBLK_CYCLES`` (256) cycles per multiblock. The counter
is 0 in the first cycle of each multiblock and ``smp_mblk`` is high in
exactly those cycles while ``smp_valid`` is high. After a core reset the
counter is 0 in cycle 3, so without SYSREF the multiblocks start in cycles
3 + 256m.

``jesd_sysref`` is registered once. The rising edge of that register sets
the phase. If ``jesd_sysref`` is first high in cycle t, the counter is 0
in cycle t + 2 and ``smp_mblk`` (when valid) is high in cycle t + 2. A
SYSREF edge that lands on the current phase (the counter would have been 0
in cycle t + 2 anyway) changes nothing. Any other edge re-phases the
counter, which shortens the multiblock in progress, and adds one to the
REALIGN counter. Only rising edges count, so a level held high for several
cycles acts once. The SYSREF capture flip-flops are not reset, so an edge
while the hub is in reset has no effect, and a level held high through the
release is not an edge.

Windows
-------

The window length is 2\ :sup:`WINDOW` cycles (register WINDOW, 12 to 24,
reset value 12), always a whole number of multiblocks. The window counter
is stopped until the core is ready. The first window starts at the first
multiblock boundary after the core is ready, which is also the first cycle
with ``smp_valid`` high. Each window ends on a multiblock boundary, and the
hub drives the strobe into tile 0 of both channels in the first cycle of
the next multiblock. That cycle is the strobe cycle S. ``smp_mblk`` is high
in cycle S, and the first strobe comes 2\ :sup:`WINDOW` cycles after
``smp_valid`` rises.

A re-phasing SYSREF ends the multiblock in progress early and that short
multiblock counts as a whole one, so the window that contains it is shorter
by the same amount. A write to WINDOW takes effect at every multiblock
boundary that comes more than two cycles after the write response. If the
window in progress has already run for at least the new length, it ends at
the first such boundary.

Every tile acts on the strobe in cycle S + 8 (the aligned cycle), when it
takes its snapshot and starts to shift out its 16 words. Word i of a
channel leaves tile 0 in cycle S + 9 + i (see `Tile pipeline
<tile.rst>`_). The loader registers tile 0's ``up_out`` once, numbers the
valid words from 0 after each strobe and passes word i to the estimator in
cycle S + 10 + i.


Reset and start-up
==================

Each reset pin passes through its own ``dbc_reset_sync``, which holds two
flip-flops and one output flip-flop on the domain's clock. The release
always takes three edges. The two domains differ in the assertion.

- ``rst_core_n`` is asserted through the synchronizer as well, so the core
  registers are reset on the fourth ``clk_core`` edge after the pin falls.
  Every core register is reset synchronously.
- ``rst_reg_n`` clears the register synchronizer asynchronously, so the
  register domain is in reset from the moment the pin falls. The port's
  ready and valid flip-flops are cleared at once. The other register-domain
  flip-flops, among them the request to the core, are reset synchronously
  from the first ``clk_reg`` edge after the pin falls.

With ``test_mode`` = 1 the synchronizer output is the pin itself.

The tiles' ``rst_n`` comes from the core synchronizer through two more
flip-flops (one per channel, then one per tile), the same depth for all 16
tiles, so every tile leaves reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event after ``rst_core_n`` rises at the start of cycle 0
   * - 3
     - The hub leaves reset. The multiblock counter is 0.
   * - 5
     - Every tile's ``rst_n`` is high.
   * - 12 or later
     - The hub grants the chains to the estimator as soon as it asks. The
       estimator sends the nominal tables (K = 0, ``ginv`` = 32768) and the
       32 inverse gains and writes the same tables into both SRAMs.
   * - L + 1
     - L is the cycle in which the estimator's load request falls. The
       loaders start the settings load: 56 weight words, 16 seed words, 8
       delay words and one command word per channel, the command restarting
       the LFSRs and enabling correlation (CONTROL reset value).
   * - L + 94
     - The core is ready (STATUS.READY = 1), once the last settings word has
       reached tile 7.
   * - next boundary
     - ``smp_valid`` and ``smp_mblk`` rise together at the first multiblock
       boundary after the core is ready (a boundary in the ready cycle
       itself is not used).

With the estimator as built and ``SEGMENTS`` = 96, and no SYSREF, the
estimator asks in cycle 20, its load request falls in cycle 1866, the core
is ready in cycle 1960, ``smp_valid`` rises in cycle 2051 and the first
strobe is in cycle 6147. Each further 32 segments move the fall of the load
request and the ready cycle by 512 cycles. These figures are fixed for a given build, so a
testbench can rely on them, but they change with ``SEGMENTS`` and with the
estimator's schedule. A testbench that must not depend on them can poll
STATUS.READY and align to the first ``smp_mblk``.

Until the core is ready the correlators are held clear, the window counter
is stopped, ``smp_valid`` is low and every AXI access to a core-side
register completes with SLVERR.

Hold a reset low for at least three cycles of its domain's clock, with the
clock running.


Register port
=============

The AXI4-Lite slave serves one transaction at a time. It waits until both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high and then raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle. It raises
``s_axi_arready`` for one cycle when ``s_axi_arvalid`` is high. When a read
and a write are both waiting, the port takes the kind that it did not serve
last, or the write if it has served nothing since reset. The response
(``s_axi_bvalid`` or ``s_axi_rvalid``) is held until you accept it. The
next transaction is accepted only after that.
While the register domain is in reset, every ready and valid output is low.
They fall as soon as ``rst_reg_n`` falls, for any reset length, and stay low
until the register domain leaves reset on the third ``clk_reg`` edge after
the pin rises. A response that was waiting when the reset came is
withdrawn and never appears after the reset.

Registers in the register domain answer in about 6 ``clk_core`` cycles from
``s_axi_arvalid`` to ``s_axi_rvalid``. A core register takes about 10, a
WEIGHT, SEED or DELAY register about 12, an SRAM word about 15 and an
estimator register up to about 50. Do not rely on these figures and use the
handshake instead.

Every register is 32 bits wide at a word-aligned byte address. ``wstrb``
selects the bytes that a write changes, in every register and in the SRAM
windows. The exception is the estimator registers, which accept only
``wstrb`` = 4'hF.

SLVERR
------

An access completes with SLVERR (``resp`` = 2'b10, read data 0) and has no
effect in these cases:

- The address has bits [1:0] other than 0.
- The address is not in the register map.
- The access is a write to a read-only register (ID, VERSION, STATUS,
  DROPPED, REALIGN, CONFIG).
- The address is a core-side register while the core is in reset or not yet
  ready. A core-side access that is waiting when the core enters reset also
  ends with SLVERR.
- A write that gives WINDOW[4:0] a value outside 12 to 24.
- A WEIGHT address with weight index 7.
- A table-window address whose entry index is ``SEGMENTS`` or more.
- A write to GINV or CUBIC with ``wstrb`` other than 4'hF, or while the
  estimator is busy (STATUS.EST_BUSY = 1).

Every other access completes with OKAY. DECERR is never returned.


Register map
============

Addresses are byte addresses. Tile index t is 8 * channel + position
(channel A = 0, B = 1), so t = 0 to 7 is A0 to A7 and t = 8 to 15 is B0 to
B7. Amplifier index j is 2 * t + (amplifier - 1), so j = 0 is A0 amplifier
1 and j = 31 is B7 amplifier 2.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 14 38

   * - Address
     - Name
     - Domain
     - Access
     - Reset value
     - Description
   * - 0x0000
     - ID
     - reg
     - RO
     - 0x4844_4243
     - Block identifier ("HDBC")
   * - 0x0004
     - VERSION
     - reg
     - RO
     - 0x0001_0000
     - Major version [31:16], minor [15:0]
   * - 0x0008
     - STATUS
     - reg
     - RO
     - 0x0000_0002
     - Core state, see below. Readable at any time.
   * - 0x000C
     - DROPPED
     - reg
     - RO
     - 0
     - [15:0] windows not used by the estimator, wraps at 2\ :sup:`16`
   * - 0x0010
     - REALIGN
     - reg
     - RO
     - 0
     - [15:0] SYSREF edges that moved the multiblock phase, wraps
   * - 0x0014
     - CONFIG
     - reg
     - RO
     - 0x0100_0860
     - [31:16] ``MBLK_CYCLES``, [15:8] ``ENTRIES_PER_WORD``, [7:0]
       ``SEGMENTS`` (value shown for 96 segments)
   * - 0x0020
     - CONTROL
     - core
     - RW
     - 0x0000_0006
     - Software load and command bits, see below
   * - 0x0024
     - WINDOW
     - core
     - RW
     - 0x0000_000C
     - [4:0] log2 of the window length in cycles, 12 to 24. [31:5] ignored,
       read as 0.
   * - 0x1000 + 0x20 t + 4 i
     - WEIGHT[t][i]
     - core
     - RW
     - 0
     - Stage-1 weight correction delta[i], i = 0 to 6. [15:0] signed,
       reads sign-extended to 32 bits.
   * - 0x1200 + 4 t
     - SEED[t]
     - core
     - RW
     - 0x0000_0001 + 0x100 t
     - [30:0] LFSR seed of tile t, [31] reads 0
   * - 0x1240 + 4 t
     - DELAY[t]
     - core
     - RW
     - 0x0000_0001
     - [2:0] delay1 - 1, [5:3] delay2 - 1 (reset value gives delay1 = 2
       and delay2 = 1). [31:6] ignored, read as 0.
   * - 0x1400 + 4 j
     - GINV[j]
     - estimator
     - RW
     - 0x0000_8000
     - [15:0] inverse gain of amplifier j, as sent to the tile
   * - 0x1480 + 4 j
     - CUBIC[j]
     - estimator
     - RW
     - 0
     - Cubic term K of amplifier j, signed 20-bit integer with LSB
       2\ :sup:`-21`, sign-extended to 32 bits
   * - 0x8000 to 0x8FFF
     - TABLE_A
     - SRAM
     - RW
     - nominal
     - Table entries of channel A, see `Table windows`_
   * - 0x9000 to 0x9FFF
     - TABLE_B
     - SRAM
     - RW
     - nominal
     - Table entries of channel B

Registers of the register domain (reg) are answered by the AXI port
itself. STATUS, DROPPED and REALIGN show core-domain flip-flops directly,
so while the core is in reset STATUS reads 0x0000_0002 (EST_BUSY set) and
DROPPED and REALIGN read 0. Core registers (core), the estimator registers
and the table windows are reached through the transfer to ``clk_core``
described in `Crossing to the core clock`_.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Field
     - Meaning
   * - 0
     - READY
     - The core is ready (initial load complete). 0 during a core reset and
       the start-up load.
   * - 1
     - EST_BUSY
     - The estimator is busy from reset until its nominal load ends, and
       from each window it accepts until that window's load ends
   * - 2
     - LOAD
     - A software load is queued or running. It falls once the last word
       has reached tile 7.
   * - 31:3
     -
     - Read as 0

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 52

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - LOAD
     - W1S
     - 0
     - Writing 1 queues a software load. Reads 1 while a load is queued or
       running, like STATUS.LOAD.
   * - 1
     - CORR_EN
     - RW
     - 1
     - Enable bit of every command word the loaders send (1 enables
       correlation, 0 holds the accumulators clear)
   * - 2
     - RESTART
     - RW
     - 1
     - Restart bit of every command word the loaders send (1 restarts each
       LFSR from its seed register)
   * - 31:3
     -
     - RO
     - 0
     - Read as 0

CORR_EN and RESTART reach the tiles only with the command word at the end
of a load. The initial load uses their reset values. To change them, write
CONTROL and start a software load in the same write, for example 0x3 to
enable correlation without restarting the LFSRs.

Settings registers
------------------

WINDOW, WEIGHT, SEED and DELAY are ``clk_core`` registers. A WINDOW write
acts from the next multiblock boundary (see `Windows`_). WEIGHT, SEED and
DELAY values reach the tiles only with a load, which is the initial load
after a core reset or a software load.

Estimator registers
-------------------

GINV and CUBIC are the estimator's state. A read returns the value in use.
A write needs ``wstrb`` = 4'hF and STATUS.EST_BUSY = 0, otherwise it
completes with SLVERR and has no effect. A GINV write takes [15:0] and
raises values below 16384 to 16384. A CUBIC write takes the 32-bit signed
value and saturates it to 20 bits, so CUBIC reads between 0xFFF8_0000
(K = -0.25) and 0x0007_FFFF (K just below 0.25). A written value is the starting point of
the next accepted window's update, and the tiles receive the result with
that window's rebuild. Each inverse-gain word of a software load carries
the GINV value held two cycles before that word is on tile 0's ``dn_in``.

Table windows
-------------

Each channel has a 4 KiB window onto its SRAM. Table index
``tt = 2 * position + (amplifier - 1)`` (0 to 15) selects a 256-byte block
and entry k sits at byte offset 2k inside it::

   address = 0x8000 + 0x1000 * channel + 0x100 * tt + 2 * k

A 32-bit access at an address with k even carries entry k in [15:0] and
entry k + 1 in [31:16]. Entries are 16-bit two's complement. The hub maps
the access onto SRAM word ``tt * (SEGMENTS / ENTRIES_PER_WORD) + k /
ENTRIES_PER_WORD``.

A write reads that SRAM word, replaces the bytes selected by ``wstrb`` and
writes the word back, as one atomic operation (see `Where requests meet`_).
A write to the SRAM does not reach the tiles until the next software load.
The estimator rewrites every table after each window it accepts, so a table
that you write and load is replaced at the next rebuild.

The SRAM contents are not cleared by any reset. After a core reset the
estimator writes the nominal tables, in which entry k is
round(k * 65536 / SEGMENTS) minus 32768.


Loads
=====

Each channel's loader sends one chain word per cycle into tile 0. Three
kinds of load use the chains, one at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Load
     - Words, per channel, in order
     - Started by
   * - Rebuild
     - For each amplifier (position 0 amp 1, position 0 amp 2, ...,
       position 7 amp 2) one inverse gain, then every entry from k = 0 up,
       with gaps between amplifiers
     - The estimator, after reset (nominal) and after each accepted window
   * - Settings
     - 56 WEIGHT words (position 0 i = 0 to 6, then position 1, ...), 16 seed
       words (position 0 bits 15:0, position 0 bits 30:16, ...), 8 delay
       words, 1 broadcast command
     - The hub, after the nominal rebuild at start-up
   * - Software
     - Every table entry from the SRAM (tt = 0 to 15, each k from 0 up),
       the 16 inverse gains (A0 amp 1, A0 amp 2, ...), then the words of a
       settings load
     - CONTROL.LOAD

The words of a software load follow one another in consecutive cycles,
apart from the cycles that AXI accesses to that channel's SRAM add. A
software load sends 1,633 words per channel at 96 segments and takes
about 1,650 cycles when nothing else uses the SRAM. Register accesses to the
SRAM take precedence over the loader's reads and add a few cycles each.


Crossing to the core clock
==========================

The two clocks are synchronous, so the crossing has no synchronizers. Every
path between the domains is timed within one ``clk_core`` period. The AXI
port passes a core-side access to ``clk_core`` with a four-phase handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - From
     - Meaning
   * - request
     - ``clk_reg``
     - Raised with write, address, data and strobes held stable, dropped
       after acknowledge
   * - busy
     - ``clk_core``
     - The core side holds an access, from taking it until the request has
       dropped after the acknowledge
   * - acknowledge
     - ``clk_core``
     - Result (read data, error) valid. Held until request drops.
   * - ready
     - ``clk_core``
     - STATUS.READY, the core takes requests only while it is 1

The AXI port raises the request only when the core is ready and busy is
low. The core side takes a request only while it is ready and idle, and
copies the request's fields when it takes it, so each access is executed
once and completely.

A reset of either domain alone is safe for these reasons.

- **Register domain reset alone.** The ready and valid outputs fall with
  the pin, request drops on the first ``clk_reg`` edge after it, and the
  AXI transaction in progress is lost (no response). An access that the core side has
  already taken completes on the core side. Its write takes effect, and its
  acknowledge is cleared when the core side sees the request low. The AXI
  port raises no new request until busy is low, so an old acknowledge can
  never be taken for a new access. The core registers keep their values.
- **Core domain reset alone.** Ready, busy and acknowledge go low at the
  fourth ``clk_core`` edge after the pin falls. An AXI access that is
  waiting for the core completes with SLVERR. New core-side accesses complete with SLVERR
  until the core is ready again. Register-domain registers are not
  affected. While their core flip-flops are reset, STATUS reads 0x0000_0002
  and DROPPED and REALIGN read 0.

Each signal that crosses is driven by a flip-flop with a synchronous reset,
so no crossing signal changes between edges. The asynchronous clear of the
register domain reaches only the port's ready and valid flip-flops, which
do not cross.


Effect of each reset
====================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Resource
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - AXI port, transaction in progress
     - Completes with SLVERR if it is a core-side access
     - Lost, no response. Ready and valid outputs low from the fall of the
       pin until the domain leaves reset.
   * - ID, VERSION, CONFIG
     - Unchanged (constants)
     - Unchanged (constants)
   * - STATUS, DROPPED, REALIGN
     - Reset values (0x0000_0002, 0, 0)
     - Unchanged
   * - CONTROL, WINDOW, WEIGHT, SEED, DELAY
     - Reset values. A queued software load is cancelled.
     - Unchanged
   * - GINV, CUBIC
     - Reset values (32768, 0)
     - Unchanged
   * - Table SRAMs
     - Contents kept, then rewritten by the nominal rebuild. An SRAM write
       in progress either completes whole or does not happen.
     - Unchanged. An SRAM write already passed to the core completes.
   * - Tiles
     - Reset (same cycle for all 16), then reloaded
     - Unchanged
   * - Sample stream
     - ``smp_valid`` low until the core is ready again, multiblock counter
       restarts
     - Unchanged


Tile ports
==========

Every tile is a ``dbc_tile`` instance, ``u_tile_a0`` to ``u_tile_a7`` and
``u_tile_b0`` to ``u_tile_b7``, with ``tile_id`` tied to {channel,
position}.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 36 36

   * - Port
     - Dir
     - Width
     - Meaning
     - Connection in the hub
   * - ``clk_core``
     - in
     - 1
     -
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low
     - Tile reset tree
   * - ``scan_en``
     - in
     - 1
     -
     - ``scan_en``
   * - ``test_mode``
     - in
     - 1
     - Forces every clock gate open
     - ``test_mode``
   * - ``scan_in``
     - in
     - 4
     - Unread in RTL
     - Previous tile's ``scan_out`` (position 0: top ``scan_in``)
   * - ``scan_out``
     - out
     - 4
     - Tied 0 in RTL
     - Next tile's ``scan_in`` (position 7: top ``scan_out``)
   * - ``tile_id``
     - in
     - 4
     - [3] channel, [2:0] position
     - Constant
   * - ``code_in``
     - in
     - 19
     - [18:12] stage 1, [11:5] stage 2, [4:0] stage 3, bit 6 or 4 of each
       the first decision
     - ``lane_code`` of the lane
   * - ``dither_out``
     - out
     - 2
     - [1] sign, [0] amplitude select, registered
     - ``lane_dither`` of the lane
   * - ``sample_out``
     - out
     - 16
     - Sample, registered
     - Aligner output register
   * - ``dn_in``
     - in
     - 32
     - Downstream chain word
     - Loader (position 0) or west neighbour's ``dn_out``
   * - ``dn_out``
     - out
     - 32
     - ``dn_in`` registered
     - East neighbour's ``dn_in`` (position 7: open)
   * - ``up_in``
     - in
     - 17
     - Upstream word from the east
     - East neighbour's ``up_out`` (position 7: 0)
   * - ``up_out``
     - out
     - 17
     - Upstream word towards the hub, registered
     - West neighbour's ``up_in`` (position 0: loader)
   * - ``strobe_in``
     - in
     - 1
     - Window strobe from the west
     - Aligner (position 0) or west neighbour's ``strobe_out``
   * - ``strobe_out``
     - out
     - 1
     - ``strobe_in`` registered
     - East neighbour's ``strobe_in`` (position 7: open)

Every tile output comes straight from a register. Every tile input goes
into a register before any logic, ``code_in`` into the port register.


Chain words
===========

Downstream words
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31]
     - Valid
   * - [30]
     - Broadcast, every tile of the channel takes the word
   * - [29:27]
     - Position of the addressed tile
   * - [26:24]
     - Type
   * - [23:0]
     - Payload

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Type
     - Word
     - Payload
   * - 0
     - Table entry, amplifier 1
     - [22:16] entry index k, [15:0] value
   * - 1
     - Table entry, amplifier 2
     - [22:16] entry index k, [15:0] value
   * - 2
     - Inverse gain
     - [16] amplifier (0 = amplifier 1), [15:0] ``ginv``
   * - 3
     - Stage-1 weight correction
     - [18:16] weight index i (0 to 6), [15:0] signed delta[i]
   * - 4
     - LFSR seed half
     - [16] half (0 = bits 15:0, 1 = bits 30:16), [15:0] data
   * - 5
     - Dither delays
     - [5:3] delay2 - 1, [2:0] delay1 - 1
   * - 6
     - Command
     - [0] restart the LFSR from the seed register, [1] enable correlation
   * - 7
     - Reserved
     - Ignored

A tile takes a word whose position matches its own or whose broadcast bit
is set, and acts on it in the cycle after it registers it. Other words are
passed on and ignored. The hub sends every word with broadcast = 0 except
the command word, which is broadcast with position 0. Unused payload bits
are 0. Between words the loader drives 0.

Upstream words
--------------

An upstream word has [16] valid and [15:0] data. After each aligned cycle
every tile shifts out 16 words, and the 128 words of a channel reach the
hub in order, word i coming from position i / 16.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Contents, low part first
   * - 0, 1
     - N[A1] bits 15:0 and 24:16, zero-extended
   * - 2, 3
     - N[A2]
   * - 4 to 6
     - C[amplifier 1][A1] bits 15:0, 31:16 and 39:32, sign-extended
   * - 7 to 9
     - C[amplifier 1][A2]
   * - 10 to 12
     - C[amplifier 2][A1]
   * - 13 to 15
     - C[amplifier 2][A2]


Where requests meet
===================

Table SRAM
----------

Three sources use each channel's single-port SRAM: the AXI port, the
estimator's word writes and the loader's reads. The SRAM port serves one
access a cycle in this order of priority:

1. The write-back of an AXI read-modify-write
2. An estimator word held in the one-word buffer
3. A new estimator word
4. The start of an AXI access
5. A loader read

An AXI write reads the word, merges the selected bytes and writes it back
three cycles later. An estimator word that arrives from the start of an AXI
access to its write-back (or to the end of an AXI read) waits in the buffer
and is written in the cycle after. The order is therefore always the AXI
read-modify-write first and then the estimator word, and the estimator's
values win for the entries its word carries. An estimator word that
reaches the port before the access starts is written first, and the AXI
write then merges its bytes into that word. Entries that only the AXI
write changed keep the AXI value if the estimator has already written that
word in the current rebuild, and lose it if the estimator writes it later.
An AXI read returns the word as it was before or after an estimator write,
whichever reached the SRAM first. The estimator writes at most one word
every ``ENTRIES_PER_WORD`` cycles per channel, so the buffer never holds
more than one word.

The loader reads the SRAM only during a software load, which never overlaps
a rebuild, so estimator writes and loader reads never meet. An AXI write
during a software load is included in that load only if the loader has not
yet read that word.

Table entry in a tile
---------------------

Each setting is read at a fixed stage of the tile's pipeline. For every
setting, `Tile pipeline <tile.rst>`__ gives the first code that uses a value
written by a chain word, and every earlier code uses the old value. A
sample in flight during a table load can therefore use old values for some
entries and new ones for others.

Software load and rebuild
-------------------------

The chains carry one load at a time. A software load requested during a
rebuild starts when the rebuild's load has ended. A rebuild that the
estimator requests during a software load waits until the software load
has ended. Whenever a rebuild and a software load both wait for the
chains, the rebuild goes first. If the wait leaves the estimator busy when
the next window ends, that window is counted in DROPPED and not used. Each
load alone fits inside the shortest window.

A write of CONTROL.LOAD while a software load runs queues one more load. A
write while a load is already queued has no further effect.

Strobe and snapshot collection
------------------------------

At every strobe the tiles reload their upstream shift registers on the
aligned cycle, eight cycles later. The loader skips the words that reach it
before the reload, restarts its word count and passes the 128 words of the
new snapshot to the estimator, one per cycle from the ninth cycle after the
strobe. The estimator collects them from the cycle after the strobe until
the last word of both channels is stored.

SYSREF edges off the current phase shorten a window, so a window can end
during collection. Such a window replaces the one being collected, whose
remaining words the reload has already overwritten in the tiles. The
estimator abandons the collection, counts the abandoned window in DROPPED
and collects the new window's words instead. A window that ends in the
cycle in which collection completes, or while the estimator solves or
rebuilds, is counted in DROPPED, and the estimator ignores its words. Each
estimate therefore comes from the snapshot of one window, and DROPPED
counts one for every window that ends while the estimator is busy.

Settings during a load
----------------------

Each channel's WEIGHT, SEED and DELAY registers share one read port between
the loader and the AXI port. While a loader sends its settings words (about
85 cycles at the end of a load), AXI accesses to that channel's settings
registers wait and then complete normally. A settings write that completes
before the loader reaches the settings words goes out with that load. A
write that had to wait goes out with the next load.

Resets in mid-transfer
----------------------

A register reset during an AXI transaction loses that transaction. A
core-side write that has already crossed still takes effect. A core reset
during a core-side access ends it with SLVERR, and an SRAM write it had
started either completes whole or does not happen. A core reset during any
load resets the tiles as well, and the start-up load runs again. A register
reset during a load does not disturb it.


Scan
====

In RTL the tile scan chains are connected in chain order. ``scan_in[3:0]``
enters ``u_tile_a0``, each tile's ``scan_out`` feeds the next tile's
``scan_in`` up to ``u_tile_a7``, and ``u_tile_a7`` drives
``scan_out[3:0]``. Chains 4 to 7 run the same way through ``u_tile_b0`` to
``u_tile_b7``. Chains 8 and 9 are the hub's own and are inserted in the
flow. In RTL ``scan_in[9:8]`` is unread and ``scan_out[9:8]`` is tied to 0.
