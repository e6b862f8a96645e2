Tile clock tree, routing and first sign-off
===========================================

The placed 96-segment tile (tile-s96) was taken through the clock tree, global and
detailed routing, fill and the final database with ``make tile-cts tile-grt tile-route
tile-final``, and its LEF and Liberty were written at SS, TT and FF with ``make
tile-views``, one corner per session.

The stock tree builder times clock wires at the platform's average of 51 ohm/um. The
tree was built of BUFx12f with clock wires timed on M5 (19 ohm/um), and each of the 192
table-entry clock gates got its own balanced subtree. Timing repair was moved behind the
tree, after the constraints are read again, so that the port budgets count from the
tree's mean arrival.

After the tree one input stayed short of hold at the fast corner, and repair gave up
(RSZ-0064)::

  reset_n_q$_DFF_P_/D   hold slack -3.9 ps (fast corner, after the tree)   -9.5 ps (after global-route repair)

The reset port buffer also drives the chain's reset gating, and repair does not split
that net. A hook after global routing buffers each register input still under 5 ps of
hold slack that has more than 40 ps of setup slack; one buffer was placed.

========================================  ==========================  ==========================
Figure                                    After the tree              Final, extracted
========================================  ==========================  ==========================
Clock insertion mean (min, max), SS       222.7 (210.1, 235.7) ps     209.8 (192.6, 220.6) ps
Clock skew, SS                            25.6 ps                     28.0 ps
Clock-pin slew, TT                        --                          19.2 ps
Setup WNS, SS, own extraction             +6.6 ps                     +8.5 ps
Hold WNS, FF, own extraction              -3.9 ps                     +8.0 ps
Global-route overflow                     --                          0
Router markers                            --                          0
Cells (without 972 taps) / buffers        24,388                      24,442 / 5,290
Utilization of the core                   68.3%                       68.4%
========================================  ==========================  ==========================

The sign-off run on the final database (``signoff run signoff/dbc_tile.toml``, cut short
when the session's runs stopped) passed lock, placement, size, structure, design,
parasitics, electrical, slack (30 of 30 items, every mode and corner), corners, lvs,
equiv, routing, rtl and grid::

  PASS  slack        30 of 30 items passed, 99 s
  PASS  lvs          7 of 7 items passed, 147 s
  PASS  routing      5 of 5 items passed, 282 s
  ERROR power        0 of 1 items passed, 331 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL,
          after: ERROR: cycle 0: scan_out f is not tied low

Power and IR drop failed because the tile bench checked that ``scan_out`` stays low,
which the stitched chains do not. The bench no longer checks that inserted port, and a
second run (``--only gatesim,power,ir``, commit ``95a218c``) passed all three::

  PASS  gatesim      14 of 14 items passed, 115 s
  PASS  power        3 of 3 items passed, 167 s
  PASS  ir           2 of 2 items passed, 235 s
          note: static, with ideal supplies: VDD over its 14 pin shapes on M6; VSS over its 14 pin shapes on M6
  figures: power_mw=10.41

The tile draws 10.41 mW on the workload (2.55 mW of it in the clock), and its static
drop is 3.05 mV, 0.44% of the supply, within the tile's share of 1.0%. A third run
(``--only drc,clocks,crossings,sdc,constrained,exceptions,goals``) passed clocks (10 of
10, skew 23.6 ps and latency 191.6 ps at SS by sign-off's count), crossings, sdc,
constrained, exceptions and drc::

  PASS  drc          3 of 3 items passed, 1372 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
          note: 14739 markers lie in 12 rules that stock blocks break too, and are not judged

Its goals check had no bench figures to judge, since that run left the bench out; the
bench runs give latency 15 and one sample per cycle. The tile's bench and mutants pass in CI on the same RTL (29 of 30,
17 of 20 in control).

Sign-off reads the fast-corner hold of the reset path at +5.7 ps, and the project's own
extraction +8.0 ps. Utilization is 59.7% at
placement, at the 60% of the specification, and 68.4% after the tree and repair buffers.

.. image:: tile_route_s96.png
   :width: 560

The picture is drawn from the routed database of run ``tile-s96-r15`` with ``make
tile-picture``, each cell coloured by the unit of its registers. Data flows from the codes
on the south edge through amplifier 2's inverse and its table in the west, then amplifier
1's table and inverse, to the recombination under the samples on the north edge. The
correlators and the chain node lie in the south-east, next to the dither history.


Whole sign-off run
==================

The routed tile was then signed off in one run of every check (``signoff run
signoff/dbc_tile.toml -j 6 --record``, commit ``c48f4dd``, with the same RTL, netlist and
GDS as above). The first attempt failed only on ``record``, because ``runs/signoff.csv``
had no row for the tile yet; the second wrote the row and passed::

  PASS  slack        30 of 30 items passed, 182 s
  PASS  clocks       10 of 10 items passed, 581 s
  PASS  drc          3 of 3 items passed, 850 s
          note: 14739 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 878 s
          note: survivor 19 (all): rtl/dbc_table.sv:20: 'index == 7'(k)' stuck at 1 in
          'write && (index == 7'(k))', in the logic of u_table2.g_entry[87].entry_enable
  figures: ... setup_slack_ns=0.007741 hold_slack_ns=0.005667 power_mw=10.41
  SIGNOFF PASS dbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults, record

The run took 15 minutes on six cores. The mutant survivors are the write enables of
entries 3, 9, 87 and 93 of amplifier 2's table, which are among the 38 entries that no
stage-3 code reads (finding S7 of the design review), so no bench can see them. This
run is the one that the top's ``levels`` check reads from ``build/signoff/dbc_tile``.


Extraction in the project's own checks
======================================

The first final column of the table above read +12.5 ps of setup, -6.3 ps of hold,
167.3 ps of insertion and 16.2 ps of skew. Those figures, and the tile's first Liberty
views, were taken without wire parasitics: ``extract_parasitics`` fills the database's
own store, which the timer does not read, and the sessions never read a SPEF. The flat
timing of the top showed it, where a clock-to-output arc of the view (``up_out[15]``,
237.7 ps at 1.44 fF) matched a model written with no SPEF at all and was 338.5 ps with
it. Every check session and the views now extract, write a SPEF, read it back and stop
when more than 1,000 drivers stay unannotated (236 remain on the tile, against 24,523 before).
The table now gives the figures of the corrected checks, and the views were written again
(clock tree paths of 151.1 ps minimum and 189.5 ps maximum at SS for a rising clock, where
they were 125.5 and 150.5 ps). Sign-off's
own figures were not affected, since it extracts and reads its parasitics itself.


Views against flat timing
=========================

The tile was rebuilt from its committed files on a new machine (``make tile-backend``,
about 100 minutes on six cores, 77 of them in detailed routing) and gave the same
figures, and sign-off passed again on it with the same 27 checks and figures
(``signoff run signoff/dbc_tile.toml --record``).

The top's view agreement check had found the views up to 104.5 ps more optimistic than
flat timing. One tile was then timed two ways inside a small wrapper of flip-flops on
every data pin (the wrapper is outside the repository): flat, with the tile's netlist and
SPEF, and with its Liberty view. The views written by ``write_timing_model`` alone were
off by up to 18.3 ps at SS and 10.8 ps at FF, for these reasons:

==========================================  ==========================  =================
Cause                                       Effect                      Size at SS
==========================================  ==========================  =================
Check arcs written without the derates      inputs optimistic           14 to 17 ps
(the top derates cell and net delays only)
One clock-to-output arc, the late one       output hold optimistic      18 to 29 ps
Clock port undriven while writing           internal latency short      about 11 ps
Inputs driven by the constraints' BUFx4     check margins shifted       about 11 ps
One slew point for the output wire          heavy top loads off         7 to 10 ps (FF)
==========================================  ==========================  =================

``scripts/tile_views.tcl`` now writes OpenSTA's model at a 20 ps reference slew for the
pins, their capacitance and the clock tree paths, and measures the rest itself, one
corner per session: setup and hold of every input with the constraints' derates, as
5 x 5 tables over clock and data slew, and a late and an early clock-to-output arc for
every output, as tables over clock slew and load. The early arc carries an SDF condition,
because OpenSTA merges two arcs whose tables alone differ. In the same wrapper the worst
pin then differs from flat timing by 5.0 ps at SS and 3.4 ps at FF, and by 6.7 ps with
heavier drivers and wires at the pins. A session takes about 2.5 minutes, and the
insertion that the view gives rises by about 5 ps (clock tree paths of 156.5 and
194.2 ps at SS). The agreement has not yet been measured on a routed top.

Rebuild on a new machine
------------------------

The tile was rebuilt from a clean build folder on commit ``38a27b3`` (run
``tile-s96-r13``), on a new machine with the same six threads. Synthesis to views took
55 minutes, and every figure came out as before: 24,442 cells, setup +8.5 ps and hold
+16.7 ps at SS, hold +8.0 ps at FF in the flow's final check, and no router violation.
The whole ``signoff run`` gave::

  figures: ... cell_area_um2=3839.7 wire_length_um=83373 power_mw=10.41 period_ns=0.94117 setup_slack_ns=0.007741 hold_slack_ns=0.005667 ...
  SIGNOFF PASS dbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The fourteenth pass rebuilt the tile again from a clean build folder on commit ``d387651``
(run ``tile-s96-r14``), with ``make signoff`` on another new machine. Detailed routing
took 73 minutes on six threads there and ended with no violation. Every figure came out
as on ``tile-s96-r13`` (24,442 cells, setup +8.5 ps and hold +16.7 ps at SS in the flow's
final check), and the whole ``signoff run`` again gave SIGNOFF PASS with 28 checks, with
the same figures line.
