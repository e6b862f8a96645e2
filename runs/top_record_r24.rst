Run top-s96-r24: run of record of the head-write mend
=====================================================

``make signoff SIGNOFF_RECORD=--record`` was started from a fresh clone of commit ``f3f02ac``
under ``/work``, with an empty build folder, on the 15-core machine. Its flow is that of
``a21cd7d``, which gives the nets that the routed sizing step changes new guides and reroutes
the signal nets of a violation that names a supply net, the two causes of run ``top-s96-r23``'s
stop. The thread counts are those of the committed files (6 for the tile's stages, 12 for the
top's, 3 and 11 jobs for the two sign-off runs).

The run ended with ``make signoff: every step passed`` after 3 h 43 min, and both levels are
signed off::

  SIGNOFF PASS dbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hudson_dbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures to ``runs/signoff.csv``
instead of comparing them. The lock check passed at both levels.


Steps
-----

==============================================  ======  ==========
Step                                            Ended   Took
==============================================  ======  ==========
Tile, synthesis to views                        22:16   59 min
Tile sign-off (beside the top's flow)           22:30   14 min
Top, synthesis to clock tree                    22:35   19 min
Top, global route with hold repair              22:57   22 min
Top, detailed route                             23:41   44 min
Top, routed repair and sizing step              23:45   4 min
Top, reroute (one session)                      00:16   31 min
Top, slew stage, fill, GDS and final report     00:24   8 min
Top sign-off (beside the own checks)            01:00   36 min
==============================================  ======  ==========

The reroute ended in its first session with no violation. In ``top-s96-r23`` and ``r23s`` the
first session had stopped on the scan input of ``prefetch_ginv[11]`` (DRT-1231), so that stop
depends on the routed database and was not met here.


Stage figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - top-s96-r23 and r23s
     - top-s96-r24
   * - Synthesis
     - 39,268 cells
     - 39,268 cells
   * - Global route
     - setup +1.8 ps, hold +5.5 ps, 395 hold buffers, overflow 0
     - the same
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Repair on the routed wires
     - setup +27.3 ps, hold -33.7 ps, -24.3 ps after the flavor swaps
     - setup +24.3 ps, hold -32.4 ps, -23.0 ps after 102 flavor swaps
   * - Sizing step
     - 15 drivers sized, 18 repeaters, 344 hold cells, 730 nets to reroute
     - 15 drivers sized, 18 repeaters, 352 hold cells, 745 nets to reroute
   * - Final report
     - setup +28.1 ps, hold +5.2 ps, no slew or capacitance miss, 8,054.7 um2
     - setup +24.7 ps, hold +4.4 ps, no slew or capacitance miss, 8,055.2 um2
   * - Sign-off, worst setup and hold
     - +28.1 ps at SS, hold not recorded (r23s)
     - +24.7 ps at SS, +6.8 ps at FF, both modes

Global route gave the same figures as r23, but the repair on the routed wires did not. The
global-route stage orders its hold buffers by the timer's pin handles, so a few of them stand
on other sites from run to run, and detailed routing then differs. This is the known
repeatability limit of the top's global-route stage. The flow was not changed for it, so that
this run's commit rebuilds its database.

The final report's lines::

  finish__timing__setup__ws 24.7155
  finish__timing__hold__ws 4.41178
  finish__timing__drv__max_slew 0
  finish__timing__drv__max_cap 0


Sign-off figures
----------------

From the sign-off command's report of the top (``build/signoff/hudson_dbc``). Figures that
involve an SRAM rest on the fakeram model, which has a typical timing view only and no power
model, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - top-s96-r24
   * - Setup at SS, func
     - +24.7 ps (TT +173.9 ps, FF +214.9 ps)
   * - Hold at FF, func and shift
     - +6.8 ps (SS +18.2 ps)
   * - Port skew at SS
     - ``clk_core`` 21.8 ps against 47.1 ps, ``clk_reg`` 27.0 ps against 94.1 ps
   * - Clock slew
     - 44.6 ps at most, limit 60 ps
   * - Static IR drop (estimate)
     - VDD 1.29% (9.03 mV), VSS 1.18% (8.27 mV), limit 2.0%
   * - Power at TT (estimate)
     - 199.1 mW on the workload run, 177.5 mW of it in the macros (tiles and SRAMs)
   * - Cell area, utilization
     - 7,614.2 um2 of standard cells, 56.2% of the core
   * - Wire length
     - 501,943 um
   * - DRC, LVS
     - pass (DRC on 389 of 1,944 windows), LVS traced to the cells' and tiles' pins
   * - Coverage, mutants
     - 99.6% of lines and 98.4% of branches, 27 of 30 mutants and 19 of 20 in control


Own checks
----------

The own checks ran beside the top's sign-off, on the run's databases, and passed:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Flat timing
     - setup +21.65 ps at SS, hold +6.83 ps at FF, in func and shift
   * - Top clock check at SS
     - tile clock pins 221.6 to 227.5 ps, 8.8 ps apart (plan 245 ps, 20 ps); tile flops 393.0
       to 432.2 ps, skew 39.2 ps; hub ``clk_core`` flops 13.4 ps and ``clk_reg`` flops 29.7
       ps before the tile flops' mean of 415.4 ps
   * - Model agreement
     - setup within 6.43 ps and hold within 6.44 ps at SS, hold within 7.79 ps at FF, on
       2,234 tile pins
   * - Placed top
     - 756 east and west links, 0 apart; 22 channels of 9.834 to 9.960 um
   * - SLVT share
     - tile 13.57%, top 7.78%
   * - Scan shift
     - 12,337 bits through the ten chains of the routed netlists, 0 errors
   * - Four-state reset
     - 0 unknown control outputs in 2,004 (tile) and 4,010 (top) samples
   * - Floorplan check
     - 100 checks, 0 failed

The bench check of the sign-off command ran the nine top runs at 96 segments, ``estwrite``
among them. The ``estwrite`` run at 32 segments was made apart from the sign-off command, since
the locked limits name only the 96-segment SRAM: ``SEGMENTS`` set to 32 in a copy of commit
``a37c663`` (whose RTL is that of the run), the case written again by the model, and the bench
built by Verilator with the ``fakeram_256x64`` model::

  top bench: test estwrite, core period 0.941175 ns
  top bench: late writes OKAY/SLVERR by offset before the strobe: 30:2/0 29:1/0 ... 5:1/0 4:0/1 3:0/1 2:0/1 1:0/1 0:0/1
  BENCH PASS

``make handoff`` was run in the run's folder afterwards and wrote the hand-off set from these
databases.

.. image:: top_route_r24.png
   :width: 480
   :alt: Routed top of run top-s96-r24

The routed top of ``top-s96-r24``, drawn from its GDS with the tiles as outlines and the M8 and
M9 supply mesh left out.


Release runs
------------

The top bench gained three checks after this run (commit ``a37c663``, testbench only). The
sign-off command was then run with ``--release`` on the run's databases, in its folder, with
that bench and an empty ``signoff/pending``. Both passed, the bench and the comparison with the
recorded figures included::

  PASS  bench        9 of 9 items passed, 136 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hudson_dbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults


Not run
-------

The DRC deck ran on the 389
windows that the sign-off command draws, and no device-level LVS exists for the kit.
