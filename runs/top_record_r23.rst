Run top-s96-r23: sign-off run of the head-write mend
====================================================

``make signoff SIGNOFF_RECORD=--record`` was started from a fresh clone of commit ``8a18246``
with an empty build folder, as the run of record for the top with the estimator's head-write
mend. Since run ``top-s96-r22`` the flow's routed sizing step had gained two repairs, for the
hold and slew misses that the run on from r22's clock tree left at its final report (-24.4 ps
of hold on 9 endpoints, 13 pins over the slew limit):

- nets within 5% of the slew limit are sized, and a net that no stronger driver mends without
  losing its hold slack is split by a ``BUFx6f`` repeater midway between its driver and the far
  loads;
- after the trunk balance, the platform's hold cell goes in front of every endpoint under 10 ps
  of hold whose setup slack has 40 ps of room.

The tile was signed off. The top passed synthesis, placement, the clock tree, global route and
detailed routing, and stopped in the reroute stage that follows the sizing step, 212 minutes
after the start.


Results up to the stop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Tile (``tile-s96-r23``)
     - ``SIGNOFF PASS dbc_tile: 27 passed``, lock check included, figures of ``tile-s96-r15``
       repeated exactly (setup +7.741 ps, hold +5.667 ps, 24,442 cells)
   * - Top synthesis
     - 39,268 cells
   * - Global route
     - setup +1.8 ps, hold +5.5 ps, 395 hold buffers, overflow 0 (r22s: 396 buffers, same slack)
   * - Detailed route
     - 0 violations
   * - Repair on the routed wires
     - setup +27.3 ps, hold -33.7 ps before and -24.3 ps after the flavor swaps
   * - Sizing step
     - 51 pins over 95% of the slew limit, 15 drivers sized, 18 nets split, 2 trunk cells,
       344 hold cells, 730 nets to reroute; estimated setup +27.3 ps,
       hold +1.0 ps
   * - Reroute, session 1
     - stopped with DRT-1231 on ``prefetch_ginv[11]``'s scan input, whose net the next session
       adds, as the stage intends
   * - Reroute, session 2
     - 37 violations after 64 iterations, then stopped


Cause
-----

The sizing step's slew list showed where the misses of the r22 run came from. Of the 51 pins,
33 could not be mended by a stronger driver: the tiles' ``test_mode``, ``scan_en`` and
``rst_n`` inputs and the aligner's sample row, driven by placement buffers across a tile, up to
1,153 ps on ``test_mode`` (10 tile pins on one ``BUFx10``). Slew repair at global route leaves
nets across a tile alone since ``4a5eae3``, which is the likely reason that these kept their
placement buffers; it was not checked net by net. The 18 nets were split as planned.

Two of the repeaters, for nets driven from the channel west of tile B3, had their midpoint inside
B3 and were legalized to the channel north of it, at (136.0, 263.25) and (143.3, 263.25) um. The
step's global route gave the new nets guides, but it keeps the guides of any net that still has
wires. The driver's side of each split net therefore kept the guides to its old load east of B3,
south round the tile, while its new load stood north of it. Detailed routing left the guides and
crossed B3 on M6, which the tile's obstruction covers::

  violation type: Short
      srcs: net:net7105 inst:u_tile_b3
      bbox = (98.3680, 255.2960) - (103.7340, 255.3280) on Layer M6
  violation type: Short
      srcs: net:net7105 net:VSS

The reroute stage reroutes the nets named in a violation, but stopped on the one that named a
supply net::

  Error: route_clean.tcl, 197 route_clean.tcl: violation on supply net VDD, which this step does not reroute


Fix
---

Commit ``a21cd7d``:

- the sizing step takes the wires of every changed net away before its global route, so that
  each gets guides from its present pins. Tried on a small routed block first: the guides of a
  split net stayed those of its old pins while it had wires, and followed the new pins once
  they were gone;
- the reroute stage leaves supply nets out of a violation and reroutes the signal nets in it.

From the same build folder, the stages from the routed repair on were run again with the flow of
``a21cd7d`` (run ``top-s96-r23s``, not a clean run). Net ``net7105`` now has guides up the
channel west of B3 and east along the channel north of it (M2 at y = 261.1 um, above the tile's
edge at 260.5 um).


Run on with the fix: top-s96-r23s
---------------------------------

The stages ran from the routed repair to GDS in about an hour at 12 threads. The repair and the
sizing step printed the same figures as in r23. The reroute stopped once more on the scan input of
``prefetch_ginv[11]`` (DRT-1231) and ended in its second session with no violation. The slew stage
found no pin over the limit, and the final report read::

  finish__timing__setup__ws 28.1482
  finish__timing__hold__ws 5.23147
  finish__timing__drv__max_slew 0
  finish__timing__drv__max_cap 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final report
     - r22s (flow of ``c0e46fb``)
     - r23s (flow of ``a21cd7d``)
   * - Setup at SS
     - +29.7 ps
     - +28.1 ps
   * - Hold at FF
     - -24.4 ps (9 endpoints)
     - +5.2 ps
   * - Pins over the slew limit
     - 13
     - 0
   * - Standard-cell area
     - 8,026.8 um2
     - 8,054.7 um2

The sign-off command and the own checks ran on this layout with ``make signoff`` in the same
folder, which rebuilt nothing before the repair stage. The own checks of the routed hierarchy
passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing
     - setup +21.65 ps at SS, hold +6.80 ps at FF in func and shift
   * - Top clock check at SS
     - tile clock pins at most 227.3 ps, 8.6 ps apart; tile flops 393.0 to 432.0 ps, skew
       39.0 ps; hub ``clk_core`` flops 13.6 ps and ``clk_reg`` flops 29.4 ps before the tile
       flops' mean of 415.3 ps
   * - Model agreement
     - setup within 6.43 ps and hold within 6.44 ps at SS, hold within 7.79 ps at FF
   * - SLVT share
     - tile 13.6%, top 7.8%
   * - Scan shift, four-state reset, floorplan and placed checks
     - pass

The sign-off command (``signoff run signoff/hudson_dbc.toml -j 11 -D variant=base``, without
``--record``) passed every check but one::

  FAIL  record       15 of 17 items passed, 0 s
          fail setup_slack_ns: 0.028148, recorded as 0.064904 (within 0.0188)
          fail wire_length_um: 5.0192e+05, recorded as 4.8164e+05 (within 9.63e+03)
  SIGNOFF FAIL hudson_dbc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figures are those of ``top-s96-r21``. Its bench check ran the nine top runs at 96
segments, ``estwrite`` among them (``PASS bench 9 of 9``). The ``estwrite`` run at 32 segments
was run apart from the sign-off command on the RTL of ``8a18246``, with ``SEGMENTS`` set to 32,
the case regenerated by the model and the bench built by Verilator with the
``fakeram_256x64`` model, since the locked limits name only the 96-segment SRAM::

  top bench: late writes OKAY/SLVERR by offset before the strobe: 30:2/0 29:1/0 ... 5:1/0 4:0/1 3:0/1 2:0/1 1:0/1 0:0/1
  BENCH PASS

.. image:: top_route_r23s.png
   :width: 480
   :alt: Routed top of run top-s96-r23s

The routed top of ``top-s96-r23s``, drawn from its GDS with the tiles as outlines and the M8 and
M9 supply mesh left out.


Not run
-------

``make signoff`` has not been run from a fresh clone of ``a21cd7d``, so the top of the current
RTL is not signed off, ``runs/signoff.csv`` keeps the figures of ``top-s96-r21``, and
``make handoff`` was not run for this layout. Why the reroute stage's first session stops on
the scan input of ``prefetch_ginv[11]`` (DRT-1231) was not traced. The hold cells are many (316
in the first round, 344 in all), since every endpoint under 10 ps of hold gets one. The area
grew 27.9 um2 against r22s with them, the repeaters and the sized drivers, and a smaller margin
was not tried.
