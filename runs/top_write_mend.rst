Top layout with the estimator's head-write mend
===============================================

The hub's estimator now stores a GINV or CUBIC write that it serves at the parked ring head during
snapshot collection (commit ``fe43ac0``). The head entry of each state ring has a clock gate of its
own, which adds two clock gates and no flip-flop to the hub. The tile did not change.
``make signoff SIGNOFF_RECORD=--record`` was started from a fresh clone of that commit with an
empty build folder (runs ``tile-s96-r22`` and ``top-s96-r22``). The tile was signed off. The top
stopped in its global-route stage. A run on from its clock tree with the mended flow routed the
top and stopped in the sizing step on the routed database, so no complete layout of the top with
this RTL has been made.


Tile
----

The tile's flow ran from synthesis to its views in 59 minutes and repeated run ``tile-s96-r15``
exactly (setup +7.742 ps at SS, hold +5.667 ps at FF, 24,442 cells, 3,839.7 um2)::

  SIGNOFF PASS dbc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The clone stood in a folder with no locked limits beside it, so the lock check had nothing to
compare there. The limits files are unchanged since release 1.0.


Top global route: GRT-0183 inside slew repair
---------------------------------------------

Synthesis (39,268 cells), placement and the clock tree passed. In the global-route stage the slew
repair on global-route parasitics had added 159 buffers when the resizer's incremental route of one
of its new nets stopped the session::

  [ERROR GRT-0183] Net net18874: heap underflow during 3D maze routing.
  Error: global_route.tcl, 121 GRT-0183

A run with the stage's failing net printed showed where it lay::

  net net18874
    place8084  BUFx3_ASAP7_75t_L   A  INPUT   (94.446, 326.700) um
    wire18878  BUFx12f_ASAP7_75t_R Y  OUTPUT  (177.552, 337.770) um

``wire18878``, new in this repair, stands in the channel east of tile B0 and drives a buffer in the
channel west of it, both within row 3. No horizontal layer crosses a tile for the global router:
the tile's obstruction takes M1 to M6, M7 runs vertically, and M8 is given no capacity. The net can
only go round B0 through the ring north of row 3 or the channel south of it, outside the box of its
pins, and the router's incremental maze search keeps to that box, finds no path and stops. Later
versions of the router recover from this case instead of stopping. The release 1.0 and
``top-s96-r21`` placements gave the repair no such net.


Attempts at the global-route stage
----------------------------------

Each attempt ran the stage from the clock tree's database of ``top-s96-r22`` at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result
   * - On GRT-0183 from an incremental route of the stage, route every net again (``f12d1bd``)
     - Stopped as before, since the fault is raised inside ``repair_design`` and not at the
       stage's own incremental routes
   * - Catch the fault in the repair, close the incremental session and route every net again
       (``aa43629``)
     - ``global_route -end_incremental`` crashed in ``removeOwner`` (signal 11)
   * - As above without closing the session
     - The full route aborted in ``mazeRouteMSMDOrder3D`` on an edge index out of range
       (signal 6), so the router cannot be used again in that session
   * - Slew repair on placement parasitics, then an incremental route of its changes
     - The stage passed (397 hold buffers, hold +5.2 ps), but setup ended at -129.5 ps on
       ``u_tile_b0/scan_in[1]``, against the route gate's -40 ps
   * - Slew repair on global-route parasitics with the 126 nets whose pins all lie within one
       tile's rows, on both sides of it, held unchanged
     - Stopped with GRT-0183 on another new net (``net18843``)
   * - As above with the 274 nets whose pins lie on both sides of a tile and within its rows held
     - Slew repair passed, and setup went from -49.4 ps to -147.2 ps, the same miss as in the
       fourth row (the stage was stopped in its hold rounds)
   * - As above (287 nets, ports counted), and a repeater step before the first route for the
       scan inputs that climb to another row (``4a5eae3``)
     - The stage passed its gate: setup +1.8 ps, hold +5.5 ps, 396 hold buffers, overflow 0

The recovery code of the second and third rows was taken out again (``a8f2bf4``).

The setup miss of rows four and six is the test input ``scan_in[5]`` (``scan_in[4]`` alike),
which enters on the west edge at y = 177.7 um and reaches tile B0's ``scan_in[1]`` on the tile's
east edge in row 3 through one ``BUFx12f`` that placement repair put beside the port, at (21.4,
178.5) um, with about 280 um of wire after it. In ``top-s96-r21`` that buffer stood at (151.0,
178.2) um, 24 um short of the channel beside B0. The
new step ``scan_repeaters.tcl`` takes such buffers out and runs each of channel B's four scan inputs
east along the channel between rows 1 and 2 and north up the channel east of B0, with a repeater
beside the port, in the channel between columns 0 and 1, at the turn and in the channel between
rows 2 and 3::

  scan_repeaters.tcl: 16 repeaters on 4 scan inputs, 4 buffers taken out
  grt_balance.tcl: slew repair leaves 287 nets across a tile alone
  worst slack max -22.0          (after slew repair; -147.2 without the repeaters)
  hold_patch_buffers 396   setup_ws_ps 1.798   hold_ws_ps 5.479

The nets that slew repair leaves alone keep the buffers that placement gave them, and the routed
top's slew step sizes their drivers where extraction finds them over the limit.


Preview of the later stages
---------------------------

The stages after global route were run on from that database with the flow of ``4a5eae3``, in
the same folder, to find the next fault before a new ``make signoff``. Detailed routing took 38.6
minutes at 12 threads and ended with no violation and no antenna violation. The repair on the
routed database read::

  route_eco_apply.tcl: routed setup 29.7 ps, hold -33.6 ps
  route_eco_apply.tcl: flavor round 1, 113 cells swapped, setup 29.7 ps, hold -24.2 ps

and the sizing step then stopped::

  Error: route_eco_size.tcl, 109 route_eco_size.tcl: the trunk root is not fed from the clk_core port through delay cells

The tree step of this placement put no delay cell ahead of the tile trunk's root::

  clock_balance.tcl: tile clock pins at 222.2 ps mean, 38.8 ps spread

against two in ``top-s96-r21`` (261.6 ps mean). Why the tree step added none here was not
traced. The sizing step took the delay cell's type and its delay step from the cells ahead of
the root, so it needed at least one. It now measures the tree step's trim cell ahead of the root
and takes it out again when there is none (``c0e46fb``). Run again from the repaired database::

  route_eco_size.tcl: no delay cell ahead of the root, BUFx4f_ASAP7_75t_L measured at 19.0 ps
  route_eco_size.tcl: tile pin target 211.8 ps, delay step 19.0 ps, 0 delay cells ahead of the root
  route_eco_size.tcl: side clk_core_tiles_east_repeater_19084, 8 tile pins at 194.6 to 197.6 ps
  route_eco_size.tcl: side clk_core_tiles_west_repeater_19086, 8 tile pins at 217.0 to 222.7 ps
  route_eco_size.tcl: side clk_core_tiles_east_repeater_19084 fed from the clock port through a root and 1 delay cells of its own

The reroute stage then ended in its first session with no violation and no antenna violation,
without the DRT-1231 stop of the earlier runs::

  [INFO DRT-0199]   Number of violations = 0.
  route_clean.tcl: round 2, 0 violations on 0 signal nets in 5_route_clean_drc_1.rpt

The slew stage and the final report followed. The final report of this layout misses hold and
slew, so the changes above are not yet enough for sign-off::

  finish__timing__setup__ws 29.702
  finish__timing__hold__ws -24.4426          (9 endpoints)
  finish__timing__drv__max_slew 13           (worst 0.428 of the limit over)
  route_drv.tcl: 13 pins over their slew limit after the swaps

The 13 slew misses are on placement buffers into the aligner's sample row (``place7843`` into
``u_aligner.smp_data[79]``, alike for bits 69, 76 and 89, and ``place8009``), which the slew
stage can only swap by flavor. The hold misses were not read further in this session. The
sign-off command and the own checks were not run on this layout.


What was not run
----------------

``make signoff`` has not been run from a clean checkout with the changes of ``4a5eae3`` and
``c0e46fb``, so the top with the head-write mend has no signed-off layout, and none of its routed
checks has run in such a run. The global-route stage above ran from the clock tree database of
``top-s96-r22``, whose synthesis, placement and tree are those that the current flow gives for this
RTL. The top's benches, coverage and mutants on this RTL passed in the sign-off command (``estwrite``
run included, mutants 27 of 30 and 19 of 20 in control). The last routed top stays that of run
``top-s96-r21``, whose RTL does not have the mend.
