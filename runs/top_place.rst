Top placement
=============

The top was placed once, at 64 segments, on the abstract of the placed 64-segment tile
(``make top-synth top-place``). The floorplan check (``make top-check``) passed all 100
of its checks, and ``make top-check-bad`` showed each of its broken cases failing.

Setup at the slow corner with ideal clocks, before the flow's timing repair, was
-162.5 ps (TNS -6.2 ns). The worst path runs through ``g_channel[1].u_loader`` into
the downstream chain word, about 20 levels of logic. The hub synthesized to 37,323
cells, 9,020 of them flops, against the plan's ceiling of 30,000.

Both are open. The loader needs another pipeline stage, and the estimator and the hub's
settings registers are being reduced. This run was not repeated at 96 segments in this
pass.

.. image:: top_place_s64.png
   :width: 600
