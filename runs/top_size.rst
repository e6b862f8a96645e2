Top size: first attempt at the hub's ceiling
============================================

The top's own logic synthesizes to 39,717 cells against the plan's ceiling of 30,000.
This count is the flow's own (``1_2_yosys.log``, whole top with the 16 tiles and the two
SRAMs as 18 macro instances), and it is the figure in the pending list. The attempt
below was made on a branch of the RTL, measured with the flow's synthesis settings and
carried through placement and global routing of the top (run ``top-s96-h1``). It did
not reach the ceiling, and its RTL is not in this repository's ``rtl/``, because the
signed-off top rests on the unchanged hub and a merge needs a whole rebuild and
sign-off of the top.

Where the cells go
------------------

A synthesis that keeps each hub module apart, with the flow's settings, gave the
split below. It totals about 1.3% more than the flat count, so its rows are close, not
exact. The row of the estimator's channel counts its own logic, apart from the columns,
dividers and difference engine below it.

=============================  ==============  ==============
Module (copies)                Cells, all      Flops, all
=============================  ==============  ==============
``dbc_est_channel`` (2)        10,377          2,414
``dbc_settings`` (2)           8,013           2,462
``dbc_est_difference`` (2)     4,673           458
``dbc_sram_port`` (2)          4,090           818
``dbc_est_column`` (8)         3,208           1,600
``dbc_loader`` (2)             2,532           502
``dbc_est_divider`` (4)        2,273           264
``dbc_estimator``              1,631           245
``dbc_core_regs``              1,092           170
``dbc_est_multiplier`` (2)     886             158
``dbc_aligner``                848             323
``dbc_axi_regs``               516             98
Others                         84              23
=============================  ==============  ==============

Two causes stand out in the netlist:

- The scan flops that this flow allows have only an inverted output, so every plain
  register-to-register move needs an inverter. About 2,600 inverters sat only between
  one flop and the next, in the estimator's snapshot columns and state rings.
- Each channel's WEIGHT, SEED and DELAY registers were 72 separately gated registers
  behind a read multiplexer shared by the loader and the AXI port. The multiplexer and
  the 900 inverters behind it made up most of ``dbc_settings``.

Changes tried
-------------

==================================================  ======================  ==============  ==============
Change                                              Module, one channel     Before (cells)  After (cells)
==================================================  ======================  ==============  ==============
Snapshot columns hold every odd entry inverted      ``dbc_est_channel``     10,108          9,328
State rings hold every odd entry inverted           ``dbc_est_channel``     9,328           8,491
Settings kept in three clock-gated rings            ``dbc_settings``        3,999           1,721
==================================================  ======================  ==============  ==============

The channel figures include the modules below it. With all three, the top synthesizes
to 32,471 cells (9,513 flops, 40 clock gates instead of 178, and 3,243 inverters
instead of over 6,600).

The first two leave every value and cycle unchanged. The third keeps the loader's word
order and cycles, but an AXI access to a WEIGHT, SEED or DELAY register now turns its
ring until the register is at the head, so it takes 12 to about 70 ``clk_core`` cycles
instead of about 12. The top bench passed after each change (8 of 8 runs), coverage was
99.4% of lines and 97.6% of branches, and the mutants were 27 of 30 and 19 of 20 in
control, as on the unchanged RTL. In the bench's reset case the settings writes ahead of the
software load now end 43 cycles before the load starts, against 113 before.

Two more ideas were measured and dropped. One full-width adder for each order of the
difference engine saves about 170 cells a channel but lengthens its worst internal path
from 563 to 619 ps. Loading the SRAM word one lane at a time came out 150 cells a
channel worse than the shift.

Layout
------

The branch was placed and globally routed with the signed-off tile's views, on three
threads, beside the whole rebuild of the unchanged design (run ``top-s96-r14``), with the
same floorplan, clock tree and repair scripts. The figures at global routing are those
that the flow prints after its hold patch (``5_1_grt.log``).

=======================================  ==================  ==================
Figure                                   top-s96-r14         top-s96-h1
=======================================  ==================  ==================
Cells at synthesis                       39,717              32,471
Standard cells after placement           55,799              48,687
Setup at global placement (ps)           +8.5                +39.9
Hold buffers at global routing           392                 324
Setup at global routing, SS (ps)         -32.8               +17.1
Hold at global routing, FF (ps)          +6.6                +5.1
Global routing overflow                  0                   0
Global wire length (um)                  579,176             496,505
=======================================  ==================  ==================

The smaller hub routes shorter and meets setup at global routing, where the unchanged
design reads -32.8 ps on ``scan_in[5]`` into tile B0 and recovers it only after detailed
routing. Detailed routing and sign-off of the branch were not run.

What is left
------------

The remaining 2,500 cells are not in one place. The two difference engines (about
4,800 cells) must each give one table entry a cycle at fixed cycles, so the channels
cannot share one. The SRAM ports (about 4,100) hold the macro's input and output
registers and the one-word buffer of the specification. The state rings and snapshot
store hold about 2,900 flops, and the four dividers about 2,300 cells. Choosing the
stored polarity along the SRAM data path might save 300 to 700 cells, and one carry tree
for both carry-ins of the difference engine's adders about 340. Both are estimates.

The changes are kept as a patch beside this record (``top_size_h1.patch``, against
commit ``d387651``). Taking them into ``rtl/`` needs a whole rebuild of the top at its
thread count of 12 and a new sign-off, and the slower access to the settings registers
must then stand in the interface description. Until then the ceiling stays in the
pending list at 39,717 cells.
