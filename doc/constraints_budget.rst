==========================
Sizes, budgets and margins
==========================

This page derives the main sizes and margins of Hudson-DBC from the cell
estimates, the ASAP7 cell and macro dimensions and the requirements. Until
the synthesis and layout runs measure them, the figures rest on the cell
estimates of the specification.


Tile area
=========

The tile is planned at 60% utilization of its scan-inserted netlist. An
ASAP7 placement site is 0.054 by 0.270 um (0.01458 um\ :sup:`2`). A
72 by 72 um tile (5,184 um\ :sup:`2`) holds 3,110 um\ :sup:`2` of cells at
60%, which is about 213,300 sites.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Cells
     - Count
     - Sites each
     - Sites
   * - Scan flip-flops (``SDFHx1``)
     - 3,300
     - 25
     - 82,500
   * - Table clock gates (``ICGx1``), 2 x 64
     - 128
     - 18
     - 2,304
   * - Other cells
     - 20,572
     - 6.2
     - 128,500
   * - Total
     - 24,000
     -
     - 213,300

The other cells may then average 6.2 sites (0.091 um\ :sup:`2`), which lies
between a two-input NAND (4 sites) and a full adder (14 sites) and suits a
datapath of multiplexers, adders and multipliers. The tile edge is fixed at
the first synthesis as the square root of the scan-inserted cell area
divided by 0.6, rounded up to whole rows.


Top bounding box
================

The tile slots form 6 columns and 4 rows, separated by 10 um channels and
surrounded by a 10 um ring. For the planned 72 um tile::

   width  = 6 * 72 + 5 * 10 + 2 * 10 = 502 um
   height = 4 * 72 + 3 * 10 + 2 * 10 = 338 um

Column 3 starts at x = 10 + 3 * 82 = 256 um and row 2 at y = 174 um, so the
notch corner at (251, 169) um lies in the middle of a channel in both
directions, and the notch is exactly the north-east quarter of the box.
`Floorplan <floorplan.rst>`_ derives the same figures from the size of the
current tile abstract and rounds them to the routing grid. The L covers
169,676 - 42,419 = 127,257 um\ :sup:`2`, of which the 16 tiles take 82,944
um\ :sup:`2`.

The hub slot (column 2, rows 2 and 3) is 72 by 154 um, 11,088
um\ :sup:`2`. Two ``fakeram_256x128`` macros, needed above 64 segments, are
16.72 by 84 um each and take 2,809 um\ :sup:`2` side by side, which leaves
about 8,280 um\ :sup:`2` before halos. Even at 0.15 um\ :sup:`2` per cell,
above the planned tile average of 0.13, the hub's ceiling of 30,000 cells
needs 4,500 um\ :sup:`2`, about 55% of that area. At 64 segments the two
``fakeram_256x64`` macros are 42 um tall and take half the macro area.

The hub's settings registers are larger than the sizing table suggests.
The stage-1 weight corrections (16 x 7 x 16 bits), seeds (16 x 31) and
dither delays (16 x 6) come to about 2,400 flip-flops before the result
registers. The first synthesis of the top measures the hub against its
ceiling.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - Edge
     - Pins
     - Count
     - Edge length
   * - South
     - ``lane_code``, ``lane_dither``
     - 336
     - 502 um
   * - North
     - ``smp_data``, ``smp_valid``, ``smp_mblk``, ``jesd_sysref``
     - 259
     - 251 um
   * - West
     - ``s_axi_*``, ``rst_reg_n``, test pins, ``rst_core_n``
     - 138
     - 338 um
   * - Notch
     - ``clk_core``, ``clk_reg``
     - 2
     -

The densest edge is the north one. Its pins lie between x = 10 um and
10 um short of the notch, one every 0.89 um, which is about 18 tracks of
M5. Each tile has 54 chain and scan pins on each of its west and east
edges.


Channels
========

The channels are 10 um wide, the most that the requirements allow. A
10 um channel offers 277 tracks on M3, 208 on M5 and 156 on M7 along a
vertical channel, and the same numbers on M2, M4 and M6 along a horizontal
one. A chain link needs 54 wires straight across a channel, and a chain
turn (at the east edge of channel A, in the ring and between columns 1 and
2 for channel B) needs 54 along it. The densest channel is the 5 um strip
below the notch, which carries the 96 sample wires of the six tiles in
columns 3 to 5 west to the hub on about 180 tracks of M4 and M6. Lane codes
for the upper rows and the samples of row 0 cross the tiles on M7, which
offers 1,125 tracks over a 72 um tile against fewer than 70 needed in any
column. The top's global routing (run top-s96-v2) ended without overflow,
with M7 at 2.2% and M2 at 20.9% of their resources.


Latency
=======

The lane latency is capped at 16 cycles and planned at 15:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Port register
     - 1
   * - Amplifier 2 inverse
     - 5
   * - Dither removal and stage-2 weights
     - 1
   * - Amplifier 1 inverse
     - 5
   * - Recombination
     - 2
   * - Output register
     - 1
   * - Total
     - 15

The spare cycle is kept for timing repair and must be spent in every tile
alike, because the lanes must stay sample-aligned. The tile bench measures
the latency.


Timing margins
==============

Each path of the budget table in the specification has the period less
28 ps of uncertainty (913 ps on ``clk_core``, 1,854 ps on ``clk_reg``).
The shares inside the block are derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 12 13

   * - Path
     - Outside
     - Inside x 1.05
     - Total
     - Margin
   * - ``lane_code`` to tile port register
     - 375
     - 504
     - 879
     - 34
   * - ``jesd_sysref`` to capture register
     - 375
     - 504
     - 879
     - 34
   * - Tile output register to ``lane_dither``
     - 330
     - 525
     - 855
     - 58
   * - Tile ``sample_out`` to aligner register
     - 0
     - 735
     - 735
     - 178
   * - Aligner output register to ``smp_*``
     - 470
     - 294
     - 764
     - 149
   * - Chain link
     - 0
     - 840
     - 840
     - 73
   * - ``s_axi_*`` (``clk_reg``)
     - 850
     - 945
     - 1,795
     - 59

All figures are in picoseconds. The 5% derate also acts on the clock
paths. Between the register that sets the reference arrival for a port and
the register that captures its data, the part of the tree that they do not
share is derated both ways. About 5% of a 550 ps insertion, 28 ps, can
therefore come out of the lane code and ``jesd_sysref`` margins, which
leaves them the tightest paths of the block. They are the first paths to
check after the clock tree of the top.

The sample output row was finding R9 of the `Design review
<design_review.rst>`_. With 103 ps of clock-to-output (``SDFHx1``, RVT, at
SS) and 350 ps of wire it needed 476 ps against 443 ps. Placing the
aligner's output registers along the north edge brings the share to 280 ps.


Clock insertion and skew
========================

::

   root to tile clock pin     245 ps, 20 ps between tiles
   tile clock pin to flop     350 ps, 80 ps skew
   root to any tile flop      245 + 350 = 595 ps,  20 + 80 = 100 ps skew

The hub's registers on both clocks are balanced to the mean arrival at the
tile flip-flops. A hub register clocked near the root (about 245 ps) would
have opened a 300 ps offset
against the tiles, which is more than any port or chain margin above. The
clock tree runs of the tile (run tile-s96-route) and the top (run
top-s96-v2) measure the insertion and skew.


IR drop
=======

The drops of the two levels add on the same rail, which is why the 3%
limit is split between them. The top takes the larger share because its
grid carries the current of all 16 tiles from its M8 and M9 pins down to
the tiles' M6 pins. Each SRAM counts as 2.5 mW, about 4 mA at the slow
corner's 0.63 V.


Estimator schedule
==================

After each window the estimator collects the snapshot words, solves, and
then rebuilds and loads the tables at one entry per cycle for each channel.
Only the last phase needs the chains. A software load sends 16 x
``SEGMENTS`` table words, 16 inverse gains and 81 settings words per
channel, about 19 cycles more than its word count. The worst case for the
estimator is a software load that starts just before a window ends, so
that the rebuild waits for the end of that load.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``SEGMENTS``
     - Estimator alone
     - Software load
     - Estimator behind a software load
   * - 32
     - 1,539
     - about 630
     - 1,539
   * - 64
     - 2,051
     - about 1,140
     - about 2,470
   * - 96
     - 2,563
     - about 1,650
     - about 3,500

All figures are in core cycles. The estimator's collection, alignment and
solve take 717 cycles, and its rebuild and load 16 x ``SEGMENTS`` + 310
(`Estimator <estimator.rst>`_ gives each phase). Behind a software load
the rebuild starts after the longer of the 717 cycles and the load. Even
this worst case ends about 600 cycles before the shortest window of 4,096
cycles, so no window is dropped in normal operation. A window can still be
dropped when a second software load is queued, or when re-phasing SYSREF
pulses shorten the windows.
