============
Verification
============

Hudson-DBC is verified at both levels by the sign-off tool and by project
checks for what the tool does not judge before layout: the scan chains,
unknown values after reset, the floorplan rules, legal placement and supply
connection. ``make ci`` runs all of them from a clean checkout, and every
project check is also run once on a deliberately broken input, which it must
reject for the right reason.


Continuous integration
======================

``.ci/run`` installs the few packages that a bare machine lacks and calls
``make ci``. The target runs its steps on ``CI_JOBS`` parallel jobs (3 by
default), and each step writes its log to ``build/ci/logs/STEP.log``. The
console shows one line when a step starts and one when it ends, and the last
40 lines of the log of a step that fails.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Needs
     - Runs
   * - ``bench``
     - sources
     - ``make bench``: sign-off lock, design and bench at both levels
   * - ``mutants``
     - ``bench``
     - ``make mutants``: mutant runs of both benches
   * - ``coverage``
     - ``bench``
     - ``make coverage``: line and branch coverage of both benches, from
       RTL freeze on
   * - ``xcheck``
     - sources
     - Reset simulations of both levels, and the broken dither
   * - ``tile-place``
     - sources
     - ``make tile-place``: the tile through placement and its report
   * - ``tile-checks``
     - ``tile-place``
     - Tile floorplan, placement and supply, scan shift
   * - ``tile-bad``
     - ``tile-place``
     - The broken inputs of those checks and of the SLVT count
   * - ``early-tile``
     - ``tile-place``
     - Early sign-off of the placed tile
   * - ``early-bad``
     - ``tile-place``
     - Early sign-off with each broken SDC, in a copy of the project
   * - ``tile-abstract``
     - ``tile-place``
     - ``make tile-abstract``: LEF, and Liberty at SS, TT and FF, of the
       placed tile
   * - ``top-synth``
     - ``tile-abstract``
     - ``make top-synth`` on the tile's abstract
   * - ``early-top``
     - ``top-synth``
     - Early sign-off of the top's netlist
   * - ``top-vt``
     - ``top-synth``
     - SLVT share of the top
   * - ``top-floorplan``
     - ``top-synth``
     - ``make top-floorplan``, then ``scripts/place_outputs.tcl``: the
       floorplan with its pins and the sample output registers placed as
       placement places them, without global placement
       (``build/ci/top_floorplan.odb``)
   * - ``top-floorplan-checks``
     - ``top-floorplan``
     - ``top-floorplan-check`` and the tiles' check on that database, and
       their broken inputs
   * - ``top-place``
     - ``top-floorplan``
     - ``make top-place`` (only with ``CI_TOP_PLACE=1``)
   * - ``top-checks``
     - ``top-place``
     - ``top-check``, ``top-check-bad``, the placed-top check and its broken
       input, scan shift of the top (only with ``CI_TOP_PLACE=1``)

The top's placement takes about 17 minutes and its checks 4 more, which
would take CI past the 20 minutes that it aims at, so ``make ci`` stops at
the top's floorplan and checks there every floorplan rule that needs no placement. Run
``make ci CI_TOP_PLACE=1`` (about 35 minutes more) before you merge a change
to the top's placement or scan: it adds the rules that need placement (every
instance placed, utilization of the rows, the hub's scan chains) and the scan
shift through the tiles.

The thread counts are fixed in the committed files: 6 for every stage of
the tile's flow (``TILE_CORES``), 12 for every stage of the top's
(``TOP_CORES``), detailed routing included, 6 jobs for each sign-off run in
CI (``SIGNOFF_CORES``), 2 threads for the flat timing checks and four
Verilator jobs. Detailed routing repeats exactly only at a fixed count, so
a run at another count gives other wires. ``make signoff`` gives the
tile's sign-off 3 jobs beside the top's flow and the top's 11 beside the
own checks.


Project checks
==============

Each check has a target of its own, so you can run it by hand once its input
exists, and a target with the suffix ``-bad`` that runs it on its broken
input and expects it to fail. The broken inputs are in ``tests/cases``, each
with a header that names the check it must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Target
     - What it checks
     - Broken input
   * - ``tile-check``
     - Placed tile: utilization of 60 +- 1% (cells and taps over the core),
       pin edges and layers of the floorplan plan, east pins level with their
       west twins and on the same layer, ``clk_core`` within 0.1 um of the
       centre of the north edge, routing up to M6 (settings, pins and
       wires), and four chains from ``scan_in[i]`` to ``scan_out[i]`` that
       hold every scan flip-flop once
     - ``dbc_tile_bad_floorplan.py`` (decap cells, a moved scan pin, clock
       pin and sample pin, a cut chain) and ``dbc_tile_bad_settings.mk``
       (M7)
   * - ``placed-check``
     - Legal placement of cells and macros (``check_placement``), every
       supply pin on a supply net of its kind once the stored connection
       rules are applied, and each supply grid in one piece
       (``check_power_grid``)
     - ``dbc_tile_illegal_macro.py`` (an SRAM over the cells) and
       ``dbc_tile_open_supply.py`` (no ground rule)
   * - ``scan-shift-tile``
     - Placed tile netlist in Icarus with cell models that Yosys builds from
       the kit's Liberty files: a random pattern shifted into all four
       chains must come out after each chain's length, inverted once per
       flip-flop, for 256 bits
     - ``dbc_tile_scan_enable_tie.py`` (one flip-flop's ``SE`` tied low)
   * - ``xcheck-tile``, ``xcheck-top``
     - Four-state Icarus simulation of the RTL with every input but the
       clocks and resets at 0: no control output may be unknown from the
       last reset cycle on
     - ``dbc_dither_unreset.sv`` (the LFSR state without reset)
   * - ``early-tile``, ``early-top``
     - Sign-off early run: SDC, constrained endpoints, exceptions, taps
     - ``dbc_tile_unconstrained.patch`` (no output delay on
       ``sample_out``), ``dbc_tile_unmatched.patch`` (an input delay on a
       mistyped port)
   * - ``vt-share-top``
     - At most 32% SLVT cells in the top's netlist (the tile flow counts
       the tile's own at synthesis and placement)
     - ``slvt_heavy.v``
   * - ``top-placed-check``
     - Placed top: the pins of every link between neighbouring tiles at one
       offset in their tiles and level across a channel, channels between
       tiles at most 10 um, the tiles' size equal to the placed tile's, and
       the tile's utilization
     - ``hudson_dbc_bad_tiles.py`` (one tile moved)
   * - ``scan-shift-top``
     - Placed top netlist in Verilator with the placed tile netlist in every
       tile, built once as a hierarchical block: all ten chains, the eight
       through the tiles (about 9,600 flip-flops each) and the hub's chains 8 and
       9. ``scan-shift-hub`` runs the hub's chains alone with the tiles left
       empty
     - as ``scan-shift-tile``
   * - ``top-check``
     - The top's floorplan and hub scan (``scripts/check_floorplan.py``)
     - ``top-check-bad``
   * - ``top-floorplan-check``
     - As ``top-check``, on the floorplan database of CI
       (``--stage floorplan``): every rule but every instance placed, the
       utilization of the rows and the hub's chains 8 and 9, which it
       prints as ``NOT CHECKED``
     - As ``top-check-bad``, without the cut of chain 8, which the
       floorplan does not have yet
   * - ``top-floorplan-tiles-check``
     - As ``top-placed-check``, on the floorplan database of CI (the tiles
       are fixed from the floorplan on)
     - ``hudson_dbc_bad_tiles.py``
   * - ``flat-timing``
     - Routed netlists of both levels linked in ``sta``, the top's SPEF and
       the tile's SPEF read for each of the 16 instances: setup at SS, hold
       at SS and FF, in both modes, and no driver with loads left without
       parasitics. Port budgets count from the registers that the top chose
       when timed with the tile's view (``scripts/port_reference.tcl``),
       because a flat mean would include the tiles' flip-flops
     - One tile's SPEF left out
   * - ``view-agreement``
     - Worst slack through every tile pin, with the tile's Liberty view and
       flat, at SS (setup and hold) and FF (hold): at most 10 ps apart, with
       both timings counting port budgets from the same registers
     - The slow view with every value scaled by 1.2
   * - ``top-clock-check``
     - Flat, at SS and TT: root to any tile flip-flop at most 595 ps, skew
       over all 16 tiles at most 100 ps, each tile clock pin within 245 ps
       and all within 20 ps of each other, and the hub's mean arrival on
       both clocks against the tiles'
     - Limits of 1 ps on the skew and between the tile clock pins
   * - ``scan-shift-final``, ``vt-share-final``
     - As ``scan-shift-top`` and ``vt-share-top``, on the routed netlists of
       both levels
     - as above

``make signoff`` runs the whole of both flows to GDS and the views, the
sign-off command on the tile and then on the top, and every check of this
table that needs a routed database. It takes several hours, so it runs
outside CI, and its last line names every step that failed.

The four faults that the tile's flow through placement must not pass are
each caught by one of these checks, because the flow itself stops on none of
them. An unconstrained endpoint fails the early run's ``constrained`` check,
and a constraint that matches nothing fails its ``sdc`` check on the read.
``check_placement`` in ``placed-check`` finds an illegal macro, and the supply
count finds an unconnected supply. The flow's detailed placement runs
``check_placement`` too, but the platform's power grid step has its own grid
check turned off.

The scan flip-flops (``SDFH``) have only a ``QN`` output, so a chain of n
flip-flops inverts n times. The clock gate's Liberty view has no function,
so the simulations use the behavioural model in
``tests/models/ICGx1_ASAP7_75t_R.v``, and the tables' SRAMs use the models
beside it.

The top bench's ``estwrite`` run checks GINV and CUBIC writes that meet the
end of a window. In 17 windows that SYSREF edges shorten to about 2,912
cycles, it places the address and data handshake of a write to amplifier 5
or 21 in every ``clk_core`` cycle from 30 cycles before the window's strobe
to the strobe itself, and writes amplifiers 10 and 29 as well. Most first
writes of a window find the ring head on their amplifier and most second
writes find it 15 places away, and three writes start from other heads.
After the window's rebuild, a write that answered OKAY must read as the
model's update from the written value, and one that answered SLVERR as the
update from the state before it. The run fails if a write misses its cycle.
Case ``top_estwrite`` drives lanes A2, B2, A5 and B6 with codes whose dither
correlations reach the residue limits for any table and inverse gain, so
each result depends on the estimator state alone and not on which earlier
writes reached the tiles. Before its late writes, the run writes both
registers of every amplifier written late in the window before back to the
model's value.

The ``estwrite`` run has these gaps. Each offset gets a write to amplifier
5 or to amplifier 21, not one to each, because the port takes the next
write only 16 cycles after the last and two late writes fit in a window.
Only three writes find the ring head away from their own amplifier or 15
places from it. On the four forced lanes the solve sees residues at their
limits only, so the dividers' ordinary quotients are checked on the other
lanes alone. Samples are compared with the model up to 700 cycles after the
first strobe, since later tables depend on which late writes were taken.
The other top runs were not repeated at 32 segments.

Cells that placement repair adds stay off the supply nets until the flow's
final ``global_connect``, so ``placed-check`` applies the stored rules in
memory and reports how many pins they connect (1,532 in the placed tile).


Results
=======

``make ci`` was run through ``.ci/run`` on a fresh clone (commit
``727ab14``) with an empty ``HOME``, on three jobs, on a newly installed machine beside
a routing run. Every step passed, and the whole took 15 minutes. The mutant counts below come
from the sign-off mutant runs on the same benches and vectors, since the
CI log keeps only the verdicts.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Time (s)
     - Result
   * - ``xcheck``
     - 100
     - Passed at both levels, and the broken dither rejected
   * - ``bench``
     - 120
     - Passed: 7 tile runs and 4 top runs
   * - ``coverage``
     - 211
     - Passed: tile 100% of lines and 98.5% of branches, top 99.4% and
       97.7%
   * - ``mutants``
     - 921
     - Passed: tile 29 of 30 and 17 of 20 in control, top 27 of 30 and 19
       of 20
   * - ``tile-place``
     - 502
     - Passed
   * - ``tile-checks``, ``tile-bad``
     - 107, 142
     - Passed, and every broken input rejected
   * - ``early-tile``, ``early-bad``
     - 77, 133
     - Passed (``SIGNOFF PARTIAL``), and both broken SDC files rejected
   * - ``tile-abstract``
     - 71
     - Passed: LEF and Liberty at SS, TT and FF of the placed tile
   * - ``top-synth``, ``top-vt``
     - 171, 1
     - Passed: 11.7% SLVT cells in the top's netlist
   * - ``early-top``
     - 68
     - Passed (``SIGNOFF PARTIAL``), with paths into the tiles judged by
       the abstract's views

The top's mutants reached 27 of 30 once ``top_calib`` held lane B3 on one
code across a table rewrite (an inverted clock at one entry's clock gate
had survived). The four top survivors left cannot reach a port:

- ``dbc_core_regs`` line 140 (the idle match inverted for the transfer's
  busy flag only) delays busy by one ``clk_core`` edge, to an edge at which
  the register port is always waiting or in reset, given the in-phase 2:1
  clocks of functional mode.
- ``dbc_recombine`` line 22 clears bit 2 of the adder row that holds the
  dither and the rounding term, a row whose four values are all 8 modulo
  16, so that bit is always 0.
- ``dbc_chain_node`` line 70 sits in tile B7 (position 7), whose aligned
  strobe is taken from tap 0, so no delay register bit is selected.
- ``dbc_table`` line 20 in tile A1 is entry 87 of amplifier 2's table, one
  of the unread entries described below.

Three hand-made faults in the register path passed every bench before the
top's ``regmap`` and ``reset`` runs gained the checks in the table below.
Each fault was applied alone to a copy of the RTL, and the run named
ended in BENCH FAIL with the message given. The unmodified RTL passes all
five top runs.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Fault
     - New check
     - Message on the fault
   * - ``dbc_core_regs``: WINDOW stored only for values of 24 (``merged[4:1]``
       compared with 12)
     - ``regmap`` writes WINDOW with every value from 13 to 24 and reads
       each back
     - ``WINDOW 13 read back: read 0024 gave 0000000c, expected 0000000d``
   * - ``dbc_axi_regs``: the read's turn cleared in every state but the
       read's acceptance, so waiting writes always go first
     - ``regmap`` presents a write and a read together, then a second write
       after the first response, and expects the order write, read, write
       and the first write's value in the read
     - ``handshakes in the order write 13, write 14, read, expected write
       13, read, write 14``
   * - ``dbc_core_regs``: the acknowledge to the register port kept through
       a core reset
     - ``reset`` times a core-side read of WINDOW, resets the core so that
       the reset acts one edge before, at and one edge after the edge that
       raises ``s_axi_rvalid``, and reads WINDOW (12) once the core is ready
     - ``WINDOW after the core reset at rvalid edge 0: read 0024 gave
       0000000d, expected 0000000c``

These checks have known limits. The core-reset check assumes that the core
side's acknowledge is high within one edge of the edge that raises
``s_axi_rvalid``, so a later stage between them could hide that fault again.
The three extra core resets come after the case's records, so the sample
stream around them is not compared with the model. Nothing checks that the
window length follows a new WINDOW value, which would need a case with a
window of 2^13 samples or more.

The tile's four surviving mutants are the write enables of entries 3, 9, 87
and 93 of amplifier 2's table. The model shows that no 5-bit stage-3 code
reads any of the four (they are among the 38 unread entries of finding S7
of the design review), so no bench can see them, and they stay listed.

With the top's floorplan steps, ``make ci`` passed from a clean build folder
with an empty ``HOME`` (commit ``448aaef``, three jobs, beside another flow
run) in 1,115 s: ``top-floorplan`` took 193 s and ``top-floorplan-checks``
7 s, and the mutants (969 s, after the bench's 144 s) still ended last, 46 s
after the floorplan checks.

The routed levels' checks ran in the run of record, one uninterrupted
``make signoff`` from a fresh clone of commit ``f3f02ac`` (runs
``tile-s96-r24`` and ``top-s96-r24``). Every one passed: flat timing in
both modes (setup +21.65 ps at SS, hold +6.83 ps at FF in func and shift),
the view agreement (7.79 ps at most against 10 ps), the top clock check at
SS and TT, the scan shift through all ten chains (12,337 bits, no error),
the reset simulations and the SLVT share. ``make ci`` was last run through
``.ci/run`` on a fresh clone of commit ``a37c663`` with an empty ``HOME``
and passed in 14 minutes, with the top's mutants at 27 of 30 and 19 of 20
in control.
