Top layout with the register reset and collection mends
=======================================================

The hub's RTL changed after release 1.0 in two places: the register port clears its readies
and valids as soon as ``rst_reg_n`` falls, and a window that ends during snapshot collection
replaces the window being collected. The tile did not change. Both levels were rebuilt with
``make signoff SIGNOFF_RECORD=--record`` in the project's checkout on a newly installed
machine (runs ``tile-s96-r16`` and ``top-s96-r16``), at the thread counts fixed in the flow.
The top has not reached sign-off: its reroute stage removed the last short only after a
retry that rerouted most of the design, and the result misses sign-off's slew limits.


Tile
----

The tile's flow ran from synthesis to its views in 58 minutes and its sign-off passed beside
the top's flow, with the figures of the run of record (``tile-s96-r15``)::

  SIGNOFF PASS dbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.007741 hold_slack_ns=0.005667 ...


Top placement: the register synchronizer's new flip-flops
---------------------------------------------------------

The first attempt stopped in global placement::

  Reset synchronizer u_reset_core placed at 223.1 265.4 in ROW_979_1
  Error: global_place.tcl, 5 no flop u_reset_reg.stage1_n

``outputs.tcl`` places the three stages of each reset synchronizer in the hub and looked them
up under Yosys's name for a plain flip-flop (``$_DFF_P_``). The register synchronizer's
stages now have an asynchronous clear and are named ``$_DFF_PN0_``
(``DFFASRHQNx1_ASAP7_75t_L``). The script now takes either name. The CI floorplan step,
which runs the same script, failed the same way and passed after the change (``make ci``
on a fresh clone, 12 min 28 s, every step passed).


Top global and detailed route
-----------------------------

Global routing passed its gate better than the run of record did at the same stage::

  hold_patch_buffers 351   setup_ws_ps 6.843   hold_ws_ps 5.019   overflow 0

against 392 buffers, -32.8 ps and +6.6 ps in ``top-s96-r15``. Detailed routing ended after
its iterations with one violation::

  violation type: Short
        srcs: inst:u_tile_b0 net:net7282
        bbox = (174.5170, 287.4240) - (174.6000, 287.4560) on Layer M6

``net7282`` joins two placement repeaters, from the channel between tiles B2 and B3 to the hub. It runs
on M7 at x = 174.544 um, 56 nm inside the east edge of tile B0 (174.600 um), from the
channel under row 3 up to y = 287.44 um, and drops there to M6 through ``VIA67``. The M6
landing lies on the tile's own M6, between the edge pins ``up_out[9]`` and ``up_out[10]``.


The reroute stage
-----------------

The stage that reroutes the router's last violating nets (``route_clean.tcl``) failed four
times on this database.

1. The router stopped in its first iteration on a net that was not rerouted::

     [ERROR DRT-1231] Pin u_aligner.smp_data\[130\]$_DFF_P_/SE does not have access point

   The stage now catches DRT-1231, takes the named pin's net (the sample row's scan enable,
   ``net8572``) into the reroute as well, and routes again, up to four times. The first
   version of the change passed the router's arguments unsubstituted and then looked the
   instance up without the escapes that the database keeps in its name; both were mended.
2. With the retry the stage ran, but ``net7282`` kept its short in three rounds, moved to
   y = 286.72 um on the same edge.
3. A blockage of ``V6`` along the edge near the short, kept through the rounds, did not move
   it either (three rounds, the same box), so it was taken out again.

4. Keeping M7 off the last 0.3 um inside the edge that the short touches (and 0.05 um
   outside it), along the whole edge, while the nets are routed again, removed the short in
   one round::

     route_clean.tcl: keeping M7 off the east edge of u_tile_b0, short at 174.5170 287.4240
     route_clean.tcl: round 2, 0 violations on 0 signal nets in 5_route_clean_drc_1.rpt

   No power strap lies in that strip, and the blockage is removed before the database is
   written.

The DRT-1231 retry is the weak part of the stage. After the first ``detailed_route`` stopped
with the error, the second one in the same session started from 14,764 violations in one
attempt and 1,842 in the next, so it routed most of the design again (65 minutes), and the
process did not exit after writing its database, with 12 threads still busy. It was stopped
20 minutes later, make deleted ``5_5_clean.odb`` as a failed target, and the later stages had
already run from it. The new routes cost the clock nets and one test-enable net:

==================================  ==============  ==============
Figure                              top-s96-r15     top-s96-r16
==================================  ==============  ==============
Tile clock pins at SS               202.9-218.3 ps  246.3-272.6 ps
Root to tile flop, skew at SS       422.8, 45.1 ps  476.6, 55.6 ps
Flat func: setup at SS, hold at FF  +21.65, +3.64   +21.65, +4.44
==================================  ==============  ==============

The top's sign-off on this database, stopped before its DRC ended::

  PASS  slack        45 of 45 items passed
  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_estimator.g_channel[0].u_channel.u_difference.u_clock_gate.u_icg/SE 0.3428 ns (at most 0.32), ...
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 63.819 ps (at most 60), u_axi_regs.xfer_address[13]$_DFFE_PP_/CLK; 14 of 9513 pins over
  PASS  lvs, ir, routing, crossings, equiv, rtl, gatesim, structure, placement, grid, power, sdc, constrained, exceptions, corners, macros, mutants, coverage, bench

The own checks ran through ``flat-timing``: floorplan and placed checks passed, flat timing
passed in both modes, and ``top-clock-check`` failed on the plan's 245 ps at the tile clock
pins. View agreement, scan shift, the reset simulations and the SLVT count were not run on
this database. The misses stand in ``signoff/pending``.

The next run should start again from the ECO stage's database with the M7 edge blockage in
the first round and without the in-session retry: the pin that lost its access point must
be understood first (it belongs to the sample row, whose clock buffers the ECO stage had just
swapped to LVT), or the stage must restart in a new process with the pin's net listed.


What was checked on the mended RTL
----------------------------------

On the placed top (``3_place.odb``) of this run, sign-off's logic checks passed with a
scratch configuration that differs from ``signoff/hudson_dbc.toml`` only in its database::

  PASS  crossings    5 of 5 items passed
  PASS  structure, equiv, rtl (rtl: 6 of 6 items passed)

so the register synchronizer's asynchronous clear passes the reset scheme with its three
stages named. The benches, coverage (top 99.4% of lines, 98.0% of branches) and mutants
(top 27 of 30 and 19 of 20, the same four survivors as before) passed on the mended RTL.

==================================  ==============  ==============
Figure                              top-s96-r15     top-s96-r16
==================================  ==============  ==============
Hold buffers at global route        392             351
Setup at global route               -32.8 ps        +6.8 ps
Hold at global route                +6.6 ps         +5.0 ps
Violations after detailed route     0               1 (short at B0)
Violations after the reroute stage  0               0
Sign-off                            PASS            FAIL (electrical, clocks)
==================================  ==============  ==============
