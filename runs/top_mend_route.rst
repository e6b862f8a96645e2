Top layout with the register reset and collection mends
=======================================================

The hub's RTL changed after release 1.0 in two places: the register port clears its readies
and valids as soon as ``rst_reg_n`` falls, and a window that ends during snapshot collection
replaces the window being collected. The tile did not change. Both levels were rebuilt with
``make signoff SIGNOFF_RECORD=--record`` in the project's checkout on a newly installed
machine (runs ``tile-s96-r16`` and ``top-s96-r16``), at the thread counts fixed in the flow.
Five more runs of the top followed (``top-s96-r17`` from the repair on the routed
database, ``top-s96-r18`` from the clock tree, ``top-s96-r19`` from global route, and
``top-s96-r20`` and ``top-s96-r21`` from the nineteenth pass's repaired database). The
nineteenth pass was the first to give SIGNOFF PASS, and missed only the plan's tile clock
pins. The twenty-first balances the tile trunk on the routed wires and is the layout of
record for the mended RTL.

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
already run from it. Its figures against the run of record were these (the next run showed
that neither the clock pins nor the slew misses came from this reroute):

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
the first round and without the in-session retry.


Run top-s96-r17: the reroute stage in new sessions
--------------------------------------------------

The reroute stage now records the net of a pin without access point and stops, and make
starts the stage again in a new session with that net added (commit ``9226534``). From the
ECO stage's database of the sixteenth pass, the first session stopped as before, and the
second on another scan-enable pin::

  [ERROR DRT-1231] Pin u_aligner.smp_data\[130\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin g_channel\[1\].u_table_ram.buffer_address\[2\]$_DFFE_PP_/SE does not have access point

The third session rerouted ``net7282`` (the short at tile B0's edge, with M7 kept off that
edge), ``net8572`` and ``net8631`` in 27 minutes, from 53 violations after the first
iteration to none::

  route_clean.tcl: round 2, 0 violations on 0 signal nets in 5_route_clean_drc_1.rpt

Sign-off's timing checks on the result (``--only clocks,electrical,slack``) gave setup
+53.6 ps and hold +5.0 ps, with the same two misses as the sixteenth pass: max slew 342.6 ps
on the test-enable pins of the two difference engines' clock gates, and clock slew 63.9 ps
at TT on 14 pins. ``top-clock-check`` read the tile clock pins at 246.5 to 272.6 ps again.
None of the three came from the reroute, and each was traced to its cause:

* The test-enable net ``net8513`` (``place8517``, 10 loads over 143 by 102 um, 56.5 fF of
  wire) read 361 ps already on global-route wires. The repair at global route ran with
  ``test_mode`` held at 0, and the resizer leaves alone a net whose driver the timer holds
  constant. Slew and capacitance are now repaired with ``test_mode`` free, and it is held at
  0 again for the timing repair (commit ``e04ae44``).
* The 14 clock pins belong to one leaf of the register port's own tree,
  ``clk_reg_port_0_0_1_leaf``, with 12 registers from x = 6 to 155 um: the address and state
  registers at the west edge and the read data and response registers by the register file.
  The tree halves its registers by count, and this leaf took in both groups (72.0 ps at SS).
  A leaf wider than 40 um is now split at its widest gap into leaves at the same depth
  (commit ``82528ea``). The port tree's arrivals after the tree step went from 421.2-480.7 ps
  to 413.4-463.7 ps.
* The tile clock pins follow the hub. The top's tree delays them until the tile flops'
  mean meets the hub registers' mean (R1), and the hub's ``clk_core`` registers arrive at
  428.4 ps, against 400.8 ps in the run of record. The plan's 245 ps then cannot be met
  without a faster hub tree.


Run top-s96-r18: from the clock tree with both mends
----------------------------------------------------

The tree step, global route and everything after ran again. Global routing passed its gate::

  overflow 0   setup_ws_ps 3.884   hold_ws_ps 5.677   hold_patch_buffers 351

Detailed routing ended with no violation (its last counts 81, 9, 9 and 0), so the
reroute stage had nothing to do. The repair on the routed database swapped 17 cells (setup
+47.4 ps, hold +5.0 ps in its own timing). The slew stage found five pins over the limit and
mended four by SLVT swaps. The fifth is the end of a 153 um sample wire from tile A0 to the
sample row (``net7924``, 32.7 fF), driven by a ``BUFx3`` that global routing had put within
four fifths of the limit::

  place7927/A                           320.00  330.89  -10.89 (VIOLATED)

The top's sign-off (``signoff run signoff/hudson_dbc.toml -j 10 --record``)::

  SIGNOFF OPEN hudson_dbc (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place7927/A 0.3309 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst place7927/A 0.3309 ns (at most 0.32)
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 69.316 ps (at most 60), u_estimator.g_channel[1].u_channel.u_difference.g_order[5].value[9]$_DFF_P_/CLK; 11 of 9513 pins over
  PASS  slack        45 of 45 items passed
  PASS  drc, lvs, ir, routing, crossings, equiv, rtl, gatesim, structure, placement, grid, power, sdc, constrained,
        exceptions, corners, macros, mutants, coverage, bench, design, size, parasitics, levels, goals, lock
  figures: setup_slack_ns=0.047356 hold_slack_ns=0.00504 cell_area_um2=7484.7 synth_cells=39078 power_mw=198.13

The run wrote its figures to ``runs/signoff.csv``, which was put back to release 1.0's
figures, since this run is not signed off.

The 11 clock pins over the limit are 11 of the 12 loads of one leaf behind the clock gate of
channel 1's difference engine (``clknet_4_4_0_u_estimator.g_channel[1].u_channel.u_difference.engine_clk``,
22.1 fF of wire). Extracted, they read 67.3 to 73.5 ps at SS and up to 69.3 ps at TT. On
global-route wires the same leaf read at most 60.1 ps, under the 70 ps from which global
routing splits slow loads off, so the estimate was about a fifth low.

The own checks of the routed hierarchy::

  floorplan and placed checks       pass
  flat timing, func                 setup +21.65 ps at SS, hold +5.04 ps at FF (PASS)
  flat timing, shift                hold +5.59 ps at FF (PASS)
  view agreement                    setup within 6.12 ps, hold within 6.37 ps at SS and 7.66 ps at FF (PASS)
  top-clock-check, SS               tile clock pins 243.3-275.0 ps against 245 ps (FAIL); tile flops
                                    418.0-479.0 ps, skew 61.0 ps, within 595 ps and 100 ps
  top-clock-check, TT               tile clock pins up to 220.2 ps (PASS)
  scan shift                        12,337 bits through every chain, 0 errors (PASS)
  reset simulations (tile, top)     0 unknown control outputs (PASS)
  SLVT share                        tile 13.57%, top 7.80% (PASS)

==================================  ==============  ==============  ==============
Figure                              top-s96-r15     top-s96-r17     top-s96-r18
==================================  ==============  ==============  ==============
Setup, hold at sign-off             +35.4, +3.6     +53.6, +5.0     +47.4, +5.0    
Max slew misses (320 ps)            0               2 (342.6 ps)    1 (330.9 ps)
Clock slew misses at TT (60 ps)     0               14 (63.9 ps)    11 (69.3 ps)
Tile clock pins at SS               202.9-218.3 ps  246.5-272.6 ps  243.3-275.0 ps
Root to tile flop, skew at SS       422.8, 45.1 ps  --              479.0, 61.0 ps
Flat func: setup at SS, hold at FF  +21.65, +3.64   --              +21.65, +5.04
Standard-cell area                  8,109.0 um2     --              7,925.7 um2
==================================  ==============  ==============  ==============

Two changes follow from this run, and the next run took both. A step on the
routed database sizes up the driver of a net over its slew limit that a flavor swap cannot
mend, legalizes the sized cells alone and has the reroute stage route their nets (commit
``34eba36``). Run on this run's database it took ``place7928`` from ``BUFx3`` to ``BUFx12``
(286.5 ps) and four inverters and buffers one size up, moving five cells by 1.1 um in all.
Global routing now splits clock loads off from 58 ps at SS (commit ``2a978f1``).


Run top-s96-r19: sizing on the routed database and a lower clock split
----------------------------------------------------------------------

Global route and everything after ran again with the two changes above (commit
``54113a0`` differs only in a comment). Global routing split 7 of the 12 loads of the slow
leaf off (up to 60.1 ps) and passed its gate with the same figures as the eighteenth pass.
Detailed routing left no violation. The sizing step found three pins over the slew limit
and sized their drivers::

  route_eco_size.tcl: place7927/A driven by place7928, BUFx3_ASAP7_75t_L to BUFx10_ASAP7_75t_L, slew 284.6 ps, hold 254.5 ps
  route_eco_size.tcl: 3 drivers sized, 6 nets to reroute

The reroute stage needed three sessions: the first two stopped on DRT-1231 at the scan-enable
pins of ``u_aligner.smp_data[130]`` and ``u_estimator.g_channel[0].u_channel.sram_wdata[53]``,
and the third routed the six nets and both scan-enable nets clean. The slew stage then found
no pin over its limit. The final report read setup +64.9 ps and hold +0.2 ps, with
7,926.1 um2 of standard cells.

Sign-off's timing checks on this database (``--only clocks,electrical,slack``)::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row hudson_dbc:electrical: remove the row
  PASS  slack        45 of 45 items passed
  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row hudson_dbc:clocks: remove the row
  figures: period_ns=0.94117 setup_slack_ns=0.064904 hold_slack_ns=0.005015

so both rows were taken out of ``signoff/pending``. ``top-clock-check`` still fails at SS
on the plan's figure (tile clock pins up to 274.7 ps, 34.3 ps apart; tile flops 415.1 to
478.8 ps, skew 63.6 ps; hub ``clk_core`` registers at 427.0 ps, 21.8 ps before the tile
flops' mean).

The full sign-off on this database (``signoff run signoff/hudson_dbc.toml -j 11 -D variant=base
--record``) passed every check::

  PASS  drc          3 of 3 items passed
        note: the deck ran on 389 of the die's 1944 windows; --seed draws others
  PASS  ir           drop/VDD 1.0804 % (at most 2), drop/VSS 1.0491 %
  PASS  clocks       16 of 16 items passed (clock slew 58.961 ps at TT, port skew of clk_core 31.3 ps at SS)
  PASS  electrical, slack, lvs, routing, crossings, equiv, rtl, gatesim, structure, placement,
        grid, power, sdc, constrained, exceptions, corners, macros, mutants, coverage, bench,
        design, size, parasitics, levels, goals, lock
  figures: setup_slack_ns=0.064904 hold_slack_ns=0.005015 cell_area_um2=7485.2 synth_cells=39078 power_mw=198.13
  SIGNOFF PASS hudson_dbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the routed hierarchy on this database passed, but for the plan's tile
clock pins::

  floorplan and placed checks       pass (756 twin links, 0 apart)
  flat timing, func                 setup +21.65 ps at SS, hold +5.01 ps at FF (PASS)
  flat timing, shift                hold +5.46 ps at FF (PASS)
  view agreement                    setup within 6.11 ps, hold within 6.37 ps at SS and 7.60 ps at FF (PASS)
  top-clock-check, SS               tile clock pins 240.4-274.7 ps against 245 ps (FAIL)
  scan shift                        every chain, 0 errors (PASS)
  reset simulations (tile, top)     0 unknown control outputs (PASS)
  SLVT share                        tile 13.57%, top 7.79% (PASS)

The tile clock pins fall in two groups: channel A's at 240.4 to 243.1 ps and channel B's at
269.1 to 274.7 ps. On global-route wires, where the balance ran, all 16 read 256.5 to
258.4 ps. Traced stage by stage, the difference comes from the trunk's wires, not its
cells. The west side's three 72 um spans to channel B's quarters read 43.1, 36.8 and
35.8 ps extracted against 34.9, 30.2 and 33.4 ps on global-route wires, and the east
side's 87 um fork to channel A's quarters 58.5 ps against 73.0 ps. Extraction gives the
first two west spans, which pass through the hub's routing, 0.19 to 0.21 fF/um of wire, and
the east side's first span 0.12 fF/um, where global routing takes one resistance and one
capacitance for each layer::

  net                                      wire cap   resistance
  clk_core_tiles_west_repeater_1_net8888   15.4 fF    1,020 ohm    (72 um)
  clk_core_tiles_west_repeater_2_net8887   14.0 fF    1,040 ohm    (72 um)
  clk_core_tiles_east_repeater_1_net8886    8.4 fF    1,315 ohm    (69 um)
  clk_core_tiles_east_net8884              30.7 fF    3,645 ohm    (two 87 um branches)

So the trunk balance belongs on the extracted wires, after routing. The hub's registers
set the level: at 427.0 ps, less the tile's insertion, they put the target at 242.9 ps, so
that one side late by 30 ps takes the latest pin over 245 ps.

.. figure:: top_route_mend.png
   :width: 600

   The routed top of run ``top-s96-r19``, drawn from its GDS with the tiles as outlines and
   the M8 and M9 supply mesh left out.


Run top-s96-r20: the trunk's sides balanced on the routed database
------------------------------------------------------------------

The sizing step now also measures the 16 tile clock pins on the extracted wires and can feed
a side of the trunk from the clock port through its own root buffer and delay cells (commit
``c1b040e``). The run started from the nineteenth pass's repaired database
(``5_4_eco.odb`` and its extraction), so every stage before it is that pass's::

  route_eco_size.tcl: tile pin target 242.9 ps, delay step 21.0 ps, 2 delay cells ahead of the root
  route_eco_size.tcl: side clk_core_tiles_east_repeater_18890, 8 tile pins at 236.3 to 238.6 ps
  route_eco_size.tcl: side clk_core_tiles_west_repeater_18892, 8 tile pins at 264.9 to 270.4 ps
  route_eco_size.tcl: side clk_core_tiles_west_repeater_18892 fed from the clock port through a root and 0 delay cells of its own

The first attempt of the reroute stage stopped after its detailed route::

  Error: route_clean.tcl, 210 route_clean.tcl: the design has unrouted nets

The new root's output net had no guides. The reroute stage routes along the guides that
global routing left in the database, and its incremental global route does not give a net
made in an earlier session any, so the net stayed unrouted. The sizing step now runs a global
route of the whole design, with the global-route stage's layers, when the trunk has new nets
(``clk_core_tile_root_west_net18955 has 23 guides``). The second attempt was started in the
reroute stage's third session, with the two scan-enable nets on which the first and second
sessions stop (as they did in the nineteenth pass and in the first attempt) already listed,
which is where the make loop stands after two stops. It routed the 11 nets clean (85, 13,
then 0 violations). Its slew stage was still the earlier one, which read the first extraction
and found no pin over the limit. The final report read setup +57.8 ps and hold +1.7 ps.

``top-clock-check`` at SS read the latest tile clock pin at 241.6 ps, within 245 ps, but
channel B now came first: its pins at 218.2 to 223.8 ps and channel A's at 238.9 to
241.6 ps, 23.4 ps apart against the plan's 20 ps. The new root, driven straight from the
port, was 9 ps faster than the step had predicted, and one delay cell more (21 ps) would have
taken channel B's latest pin to the limit. The check had judged the latest pin alone, and now
judges the spread too. Sign-off on this database gave ``SIGNOFF PASS hudson_dbc: 29 passed``
(setup +58.3 ps, hold +3.96 ps).


Run top-s96-r21: the trunk trimmed by flavor on the rerouted wires
-----------------------------------------------------------------

The slew stage now extracts the rerouted database again and trims the early side of the
trunk by swapping its buffers to a slower flavor, a level at a time, while the spread
shrinks (commit ``c1b040e``). The run took the twentieth pass's rerouted database::

  route_drv.tcl: tile clock pins 23.2 ps spread, latest 237.2 ps, slew 52.6 ps, hold 4.0 ps, 2 sides
  route_drv.tcl: side from clk_core_tile_delay_28988, 8 tile pins at 235.7 ps mean
  route_drv.tcl: side from clk_core_tile_root_west18959, 8 tile pins at 216.3 ps mean
  route_drv.tcl: level 1 of the side from clk_core_tile_root_west18959 (1 cells) to BUFx12f_ASAP7_75t_R, spread 10.0 ps, latest 237.2 ps, slew 52.6 ps, hold 4.0 ps
  route_drv.tcl: 0 pins over their slew limit

One buffer changed, the first repeater of the west side. No wire changed. The final report
read setup +64.9 ps and hold +1.7 ps, with 7,926.4 um2 of standard cells.

``top-clock-check`` at SS::

  tile flops: insertion min 406.4 ps, max 445.4 ps, limit 595.0 ps
  tile flops: skew 39.0 ps, limit 100.0 ps, mean 429.2 ps
  tile clock pins, taken at the first cell inside: max 241.6 ps at u_tile_a0, limit 245.0 ps, spread 10.2 ps, limit 20.0 ps
  hub clk_core flops mean 432.3 ps, +3.2 ps from the tile flop mean
  result PASS

The sign-off on this database (``signoff run signoff/hudson_dbc.toml -j 11 -D variant=r21
--record``)::

  PASS  slack        45 of 45 items passed (setup +64.9 ps at SS; hold +4.0 ps at FF, u_aligner.smp_data[18] to a scan input of the difference engine)
  PASS  clocks       16 of 16 items passed (clock slew 58.961 ps at TT, port skew of clk_core 31.3 ps at SS)
  PASS  ir           drop/VDD 1.0803 % (at most 2), drop/VSS 1.0489 %
  PASS  drc, lvs, electrical, routing, crossings, equiv, rtl, gatesim, structure, placement, grid,
        power, sdc, constrained, exceptions, corners, macros, mutants, coverage, bench, design,
        size, parasitics, levels, goals, lock
  SIGNOFF PASS hudson_dbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the routed hierarchy on this database all passed::

  top-clock-check, SS and TT        PASS (above)
  flat timing, func                 setup +21.65 ps at SS, hold +3.96 ps at FF (PASS)
  flat timing, shift                hold +7.38 ps at FF (PASS)
  view agreement                    setup within 6.11 ps, hold within 6.37 ps at SS and 7.60 ps at FF (PASS)
  scan shift                        12,337 bits through every chain, 0 errors (PASS)
  SLVT share                        tile 13.57%, top 7.79% (PASS)

The floorplan and placed checks, the reset simulations and the tile's final check ran on
the nineteenth pass, whose placement, RTL and tile this run shares, and passed. The run
wrote its figures to ``runs/signoff.csv``, and ``signoff/pending`` is empty.

==================================  ==============  ==============  ==============  ==============
Figure                              top-s96-r15     top-s96-r19     top-s96-r20     top-s96-r21
==================================  ==============  ==============  ==============  ==============
Setup, hold at sign-off             +35.4, +3.6     +64.9, +5.0     +58.3, +4.0     +64.9, +4.0
Tile clock pins at SS               202.9-218.3 ps  240.4-274.7 ps  218.2-241.6 ps  231.4-241.6 ps
Spread between tile clock pins      15.4 ps         34.3 ps         23.4 ps         10.2 ps
Root to tile flop, skew at SS       422.8, 45.1 ps  478.8, 63.6 ps  445.4, 52.2 ps  445.4, 39.0 ps
Hub clk_core against tile flops     +11.6 ps        -21.8 ps        +9.8 ps         +3.2 ps
Flat func: setup at SS, hold at FF  +21.65, +3.64   +21.65, +5.01   +21.65, +3.96   +21.65, +3.96
==================================  ==============  ==============  ==============  ==============

.. figure:: top_route_r21.png
   :width: 600

   The routed top of run ``top-s96-r21``, drawn from its GDS with the tiles as outlines and
   the M8 and M9 supply mesh left out.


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
