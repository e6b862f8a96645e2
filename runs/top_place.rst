Top placement
=============

The top was placed once, at 64 segments, on the abstract of the placed 64-segment tile
(``make top-synth top-place``). The floorplan check (``make top-check``) passed all 100
of its checks, and ``make top-check-bad`` showed each of its broken cases failing.

Setup at the slow corner with ideal clocks, before the flow's timing repair, was
-162.5 ps (TNS -6.2 ns). The worst path runs through ``g_channel[1].u_loader`` into
the downstream chain word, about 20 levels of logic. The hub synthesized to 37,323
cells, 9,020 of them flops, against the plan's ceiling of 30,000.

The violating paths all ran through one combinational read multiplexer over each
channel's 1,192 bits of settings registers, shared by the loader and the AXI side. Its
select and its data are now registered, and the loader addresses it from its next-state
counters, so the chain words leave on the same cycles as before. The loader's two-word
buffer became one 128-bit buffer, and the estimator's twelve set-up registers, which
synthesis had merged into one flop with 654 loads, were kept apart.

The second run (top-s96) placed the top at 96 segments on the abstract of the placed
96-segment tile, after the slot pitch was snapped down so that no channel exceeds 10 um
(17 of 22 channels had been 10.026 to 10.032 um). From the flow's report after detailed
placement (``3_5_place_dp.json``)::

  "detailedplace__timing__setup__ws": 32.9524,
  "detailedplace__timing__setup__tns": 0,
  "detailedplace__timing__hold__ws": -11.9804,
  "detailedplace__timing__drv__hold_violation_count": 235,

================================  ================  ================
Figure                            top-s64           top-s96
================================  ================  ================
Die (um)                          492.7 x 331.0     533.7 x 357.5
Setup WNS / TNS (ps)              -162.5 / -6,183   +33.0 / 0
Hold WNS, ideal clocks (ps)       --                -12.0
Own logic at synthesis (cells)    37,323            39,717
Channels between tiles (um)       up to 10.032      9.834 to 9.960
Floorplan check                   100 of 100        100 of 100
================================  ================  ================

Hold is repaired after the clock tree, which was not built in this pass. The top's own
logic is over the plan's ceiling of 30,000 cells (the sign-off limit for a synthesized
netlist is 1.5 times that); the estimator holds about 19,600 of its cells and the
settings registers most of the rest.

.. image:: top_place_s96.png
   :width: 600
