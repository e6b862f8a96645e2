Run of record
=============

Both levels were rebuilt and signed off in one uninterrupted ``make signoff``, started
from a fresh clone of commit ``bb5c078`` with an empty build folder, on one machine of 15
cores (runs ``tile-s96-r15`` and ``top-s96-r15``, the fifteenth pass)::

  make signoff SIGNOFF_RECORD=--record

The thread counts are fixed in the committed files: 6 for every stage of the tile's flow
(``TILE_CORES``), 12 for every stage of the top's (``TOP_CORES``), detailed routing
included, 3 jobs for the tile's sign-off, which runs beside the top's flow, and 11 for the
top's sign-off, which runs beside the own checks. The reroute and slew stages of the top
ran inside the run, in their order after the routed repair.

The run took 5 h 05 min, from 05:19 to 10:24, and ended with ``make signoff: every step
passed``:

==============================================  ==============  ==========
Step                                            Ended           Took
==============================================  ==============  ==========
Tile, synthesis to views                        07:09           1 h 50 min
Tile sign-off (beside the top's flow)           07:33           24 min
Top, synthesis to clock tree                    07:49           40 min
Top, global route with hold repair              08:14           25 min
Top, detailed route                             09:14           60 min
Top, repair, reroute, slew stage and GDS        09:30           16 min
Top sign-off (beside the own checks)            10:24           54 min
==============================================  ==============  ==========


Verdicts
--------

The tile's sign-off, from ``build/signoff/signoff_tile.log``::

  PASS  slack        30 of 30 items passed, 515 s
  PASS  clocks       10 of 10 items passed, 542 s
  PASS  ir           2 of 2 items passed, 916 s
  figures: ... setup_slack_ns=0.007741 hold_slack_ns=0.005667 ...
  SIGNOFF PASS dbc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's sign-off, from ``build/signoff/signoff_top.log``::

  PASS  slack        36 of 36 items passed, 489 s
  PASS  electrical   13 of 13 items passed, 487 s
  PASS  clocks       16 of 16 items passed, 876 s
  PASS  ir           2 of 2 items passed, 999 s
  PASS  lvs          7 of 7 items passed, 1040 s
  PASS  routing      6 of 6 items passed, 1354 s
  PASS  drc          3 of 3 items passed, 3249 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... setup_slack_ns=0.035444 hold_slack_ns=0.003642 ...
  SIGNOFF PASS hudson_dbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The static drop of the top reads 1.16% on VDD and 1.54% on VSS (2% allowed), an estimate
with each SRAM at 2.5 mW, and sign-off's port skew of ``clk_core`` at SS is 11.8 ps (47.1
ps allowed). The deck ran on 389 of the top's 1,944 windows, which sign-off draws.

Two checks had nothing to judge in the clone. ``lock`` compares the project's copies of
the limits with the locked files beside the checkout, which a fresh clone elsewhere does
not have (``N/A lock: there is no ../shared/lock``), and ``record`` writes the figures
instead of comparing them when ``--record`` is given. Both were judged in the release runs
below, from a checkout beside the locked files with the run's build folder.


Worst paths
-----------

Tile, setup at SS (func). The worst endpoint is a chain input into the upstream shift
register, whose budget counts from the chain node's registers::

  Startpoint: up_in[13] (input port clocked by clk_core)
  Endpoint: u_chain.tail_q[13]$_SDFF_PN0_
                              0.7132    0.9237 v input external delay
                    0.0111    0.0001    1.0637 v u_chain.tail_q[13]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                              0.9412    0.9412   clock clk_core (rise edge)
                    0.0181    0.0007    1.1173 ^ u_chain.tail_q[13]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0280    1.0893   clock uncertainty
                             -0.0178    1.0715   library setup time
                                        0.0077   slack (MET)

Tile, hold at FF (func, the same in shift). The synchronous reset input, behind one hold
buffer::

  Startpoint: rst_n (input port clocked by clk_core)
  Endpoint: reset_n_q$_DFF_P_
     1    0.6416    0.0059    0.0238    0.1421 v hold_patch_15664/Y (BUFx2_ASAP7_75t_L)
                    0.0141    0.0021    0.1229 ^ reset_n_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1309   clock uncertainty
                              0.0055    0.1365   library hold time
                                        0.0057   slack (MET)

Top, setup at SS (func). A lane code into tile B1 in row 3, the farthest from its pin,
through the repeaters on M7 over the lower tiles::

  Startpoint: lane_code[176] (input port clocked by clk_core)
  Endpoint: u_tile_b1 (rising edge-triggered flip-flop clocked by clk_core)
                              0.3750    0.7858 v input external delay
                    0.0104    0.0002    1.0683 v u_tile_b1/code_in[5] (dbc_tile)
                              0.9412    0.9412   clock clk_core (rise edge)
                    0.0417    0.0076    1.1203 ^ u_tile_b1/clk_core (dbc_tile)
                             -0.0280    1.0923   clock uncertainty
                              0.0114    1.1037   library setup time
                                        0.0354   slack (MET)

Top, hold at FF (func, the same in shift). A hop between the two channels' estimator
registers, across the hub::

  Startpoint: u_estimator.g_channel[1].u_channel.quintic_bits[8]$_DFFE_PP_
  Endpoint: u_estimator.g_channel[0].u_channel.u_difference.g_order[0].value[24]$_DFF_P_
                                        0.2807   data arrival time
                              0.0080    0.2774   clock uncertainty
                              0.0064    0.2771   library hold time
                                        0.0036   slack (MET)

The routed repair had left the top at setup +32.0 ps and hold +3.6 ps after 55 flavor
swaps, and the final report read +31.8 ps and +2.3 ps with no slew, capacitance or fanout
miss.


Own checks
----------

Every own check passed in the run:

==================================  ==========================================================
Target                              Result
==================================  ==========================================================
``tile-final-check``                insertion 209.8 ps mean (192.6 to 220.6), skew 28.0 ps at SS
``top-check``                       100 checks, 0 failed
``top-placed-check``                756 links 0 apart, 22 channels of 9.834 to 9.960 um,
                                    tile utilization 59.73%
``top-clock-check``                 tile clock pins 202.9 to 218.3 ps (15.4 ps apart), root to
                                    tile flop 377.7 to 422.8 ps, skew 45.1 ps at SS; hub
                                    ``clk_core`` +11.6 ps and ``clk_reg`` -4.4 ps from the tile
                                    flops' mean of 400.8 ps
``flat-timing``                     func: setup +21.65 ps at SS, hold +3.64 ps at FF; shift:
                                    hold +3.85 ps at FF
``view-agreement``                  setup within 6.34 ps and hold within 6.38 ps at SS, hold
                                    within 7.50 ps at FF, on 2,234 tile pins (10 ps allowed)
``scan-shift-final``                12,343 bits through all ten chains, 0 errors
``xcheck-tile``, ``xcheck-top``     no control output unknown after reset, both levels
``vt-share-final``                  tile 13.6%, top 8.9% (32% allowed)
==================================  ==========================================================

Against the signed-off databases of the fourteenth pass (tile ``tile-s96-r14``, top
``top-s96-p25``), only the top moved, by its other detailed route:

==================================  ==============  ==============
Figure                              top-s96-p25     top-s96-r15
==================================  ==============  ==============
Sign-off setup at SS                +35.9 ps        +35.4 ps
Sign-off hold at FF                 +3.8 ps         +3.6 ps
Flat hold at FF, func / shift       +3.78 / +4.36   +3.64 / +3.85
Root to tile flop skew at SS        44.8 ps         45.1 ps
View agreement, hold at FF          7.37 ps         7.50 ps
Wire length                         492,168 um      492,106 um
Reroute and slew stages             1 net, 1 swap   nothing to do
==================================  ==============  ==============

The tile's figures are the same as before to the last digit.


Repeatability
-------------

Every stage of the tile repeated the fourteenth pass exactly on this machine at 6
threads: the sha1 of each stage's database in the flow's log is the same from synthesis
to the final database, detailed routing included (6,342, 548, 295, 6 and 0 violations
after its five iterations, as before).

The top repeated the fourteenth pass exactly through the clock tree (the same sha1 at
every stage up to ``4_1_cts``), and its global route gave the same figures::

  grt_hold.tcl: round 1, 169 hold buffers
  hold_patch_buffers 392   setup_ws_ps -32.807   hold_ws_ps 6.615   overflow 0

but not the same database (sha1 ``98c3c0a8`` against ``d57dbfb5``). Both hold 68,855
instances under the same names, and 21 of the 392 hold buffers stand on other sites. The
cause is in ``grt_hold.tcl``, which sorts the endpoints to buffer with ``lsort -unique``
on the timer's pin handles. A handle is an address, so the order in which the buffers are
inserted and named, and so the legalization that follows, changes from run to run. Sorting
by pin name would make the stage repeat. The flow of the run of record is kept as it is,
so that the release rebuilds the signed-off databases' flow, and the change is listed as
open.

Detailed routing therefore started from another global route, and it took another course
(14,930 violations after the first iteration against 15,184). Whether two detailed routes
of one global route repeat at 12 threads on one machine is shown only for the tile, whose
global route repeats: there every iteration and the routed database are the same.
On the top, detailed routing of the run of record ended clean after its iterations, so the
reroute stage had nothing to do::

  route_clean.tcl: round 1, 0 violations on 0 signal nets in 5_route_drc.rpt


The slew stage on bracketed names
---------------------------------

The slew stage now looks each reported pin up by its exact name. To show it on names with
brackets, the committed stage was run once on the signed-off top of the fourteenth pass
with one line added after its constraints, ``set_max_transition 200 [current_design]``,
which brings 2,350 pins into the report, bus bits and escaped hub names among them::

  route_drv.tcl: 2350 pins over their slew limit
  route_drv.tcl: u_tile_b0/scan_in[0] driven by wire3517, BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_SL, hold 166.8 ps before
  route_drv.tcl: s_axi_rdata[4] has no driving cell pin, left alone
  route_drv.tcl: 1393 pins over their slew limit after the swaps

Every name was found. The same trial showed that a swap could take hold below the margin
that the stage checks beforehand::

  route_drv.tcl: _42197_/A driven by u_estimator.g_channel\[0\].u_channel.error_sum\[2\]$_DFF_P_, SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, hold 19.7 ps before
  route_drv.tcl: _42193_/A driven by u_estimator.g_channel\[0\].u_channel.error_sum\[2\]$_DFF_P_ (SDFHx1_ASAP7_75t_SL), hold -0.6 ps, left alone

Commit ``f5922c7``, after the run of record, reads hold again after each swap and undoes
a swap below the 5 ps margin. Run again, the trial kept that flop::

  route_drv.tcl: _42197_/A driven by u_estimator.g_channel\[0\].u_channel.error_sum\[2\]$_DFF_P_, SDFHx1_ASAP7_75t_R kept, hold -0.6 ps as SDFHx1_ASAP7_75t_SL

In the run of record the slew stage found no pin over its limit, so the check that commit
``f5922c7`` adds changes nothing in the signed-off database::

  route_drv.tcl: 0 pins over their slew limit
  route_drv.tcl: 0 pins over their slew limit after the swaps

Two weaknesses stay. The stage cannot repair an output port of the top, since OpenSTA
gives no net for the port's pin (``s_axi_rdata[4] has no driving cell pin``), and it swaps
only the threshold flavor, so a net that SLVT does not bring under the limit is left to
the final report, which fails on it.


Release runs
------------

The release runs of the sign-off command fail on any open item. They were run on the
run's build folder from checkouts at commit ``7b5ccb1`` (tile) and ``30154a4`` (top),
which differ from ``bb5c078`` only in documents, run records, CI targets, the hand-off
scripts and the slew stage's hold check, none of which sign-off reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 3055 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hudson_dbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the 18 files of the hand-off set from the run's databases in
about 12 minutes and passed its checks::

  handoff_manifest: wrote build/handoff/MANIFEST with 18 files
  handoff: 18 files, 328.5 MB, each written from its database as recorded


Not run, and one slip after the run
-----------------------------------

Two detailed routes of one top global route were not compared, since the top's global
route did not repeat (above). After the run, ``make top-picture`` was started from the
release checkout on the run's build folder. The content stamps of the top hash the
absolute paths of the RTL and view files, so every stage of the top looked changed from
that checkout, and the make began synthesis again before it was stopped. It rewrote the
top's stage stamps, its two synthesis logs (``1_1_yosys_canonicalize.log``,
``1_2_yosys.log``) and ``1_1_yosys_canonicalize.rtlil``. The stamps were computed again
from the run's own checkout and dated back. The two logs are lost, and the run's console
log keeps their summary. The databases, netlists, GDS, parasitics and sign-off reports
of the run are untouched, and they are all that the top's release run and the hand-off
set, which ran during and after the slip, read. The picture was drawn with KLayout directly. Stamps that hash paths relative to the
checkout would avoid this, and the item is listed as open.
