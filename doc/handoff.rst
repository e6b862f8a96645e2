===============
Hand-off report
===============

Hudson-DBC is handed to chip integration as one hard block, the L-shaped
top ``hudson_dbc`` with 16 copies of the lane tile ``dbc_tile`` inside it,
as release 1.1 (`Release notes <release.rst>`_). Both levels are signed
off by one uninterrupted ``make signoff`` from a fresh clone of commit
``f3f02ac`` (runs ``tile-s96-r24`` and ``top-s96-r24``), which gave
SIGNOFF PASS for ``dbc_tile`` and ``hudson_dbc`` and passed every own check
of the routed hierarchy. The tile's layout and figures are those of release
1.0 (run ``tile-s96-r15``), repeated exactly.
This page gives what is delivered,
the figures of those runs against the specification, what you must provide
around the block and what was not run. The ports, the register map and the
port budgets are in `Ports and registers <interface.rst>`_ and `Integration
notes <integration.rst>`_.

Figures that rest on the SRAM macro's model are estimates. The
``fakeram_256x128`` views have a typical timing view only and no power
model, so every path into or out of an SRAM, the power and the IR drop of
the top are estimates, with each SRAM counted at 2.5 mW.


Delivered views
===============

``make handoff`` writes the set into ``build/handoff`` from the routed
databases of the runs named above (it was run in the folder of the run of
record and wrote 18 files, 326.4 MB) and lists every file with its sha256 and the sha256 of the
database it was written from in ``build/handoff/MANIFEST``. It fails when a
view is missing, empty or written from another database.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Content
   * - ``hudson_dbc.gds``
     - Layout of the top, with the tile's layout merged
   * - ``hudson_dbc.lef``
     - Abstract of the L, with the notch free on every layer and the supply
       pins on M8 and M9
   * - ``hudson_dbc_ss.lib``, ``hudson_dbc_tt.lib``, ``hudson_dbc_ff.lib``
     - Timing model of the top at each corner, each written with that
       corner's libraries alone
   * - ``hudson_dbc.v``, ``hudson_dbc.spef``
     - Final netlist of the top and its extracted parasitics
   * - ``hudson_dbc_func.sdc``, ``hudson_dbc_shift.sdc``
     - Constraints of the functional and scan-shift modes, resolved on the
       final database
   * - ``dbc_tile.gds``, ``dbc_tile.lef``
     - Layout and abstract of the tile
   * - ``dbc_tile_ss.lib``, ``dbc_tile_tt.lib``, ``dbc_tile_ff.lib``
     - The tile's timing views, the ones the top was built and checked
       with
   * - ``dbc_tile.v``, ``dbc_tile.spef``, ``dbc_tile_func.sdc``,
       ``dbc_tile_shift.sdc``
     - Final netlist, parasitics and constraints of the tile

ASAP7 has one extraction model, so each SPEF serves SS, TT and FF. The
limits of the timing models are given in `Integration notes
<integration.rst>`_ (section Hand-off set). Use the netlist and SPEF where
your margin is small.


Results against the specification
=================================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Specification
     - Runs tile-s96-r24, top-s96-r24
   * - Setup at SS
     - met in every mode
     - tile +7.7 ps, top +24.7 ps (an estimator count register into a count store) at sign-off
   * - Hold at SS and FF
     - met
     - tile +5.7 ps, top +6.8 ps at FF, in both modes
   * - Latency
     - at most 16 cycles, equal in every tile
     - 15 in the tile, 16 at the top in every lane
   * - Throughput
     - 16 samples per cycle
     - 16
   * - Tile utilization
     - 60%
     - 59.7% at placement
   * - Channels between tiles
     - at most 10 um
     - 9.834 to 9.960 um
   * - Tile clock insertion, skew
     - 350 ps, 80 ps
     - 220.6 ps at most, 28.0 ps
   * - Root to tile flop
     - 595 ps, skew 100 ps
     - 432.2 ps at most, 39.2 ps
   * - SLVT share
     - 32% per level
     - tile 13.6%, top 7.8%
   * - Static IR drop
     - 1.0% tile, 2.0% top
     - tile 0.44%, top 1.29% (estimate)
   * - Pin twins
     - equal offsets
     - 756 links, 0 apart
   * - Model agreement
     - 10 ps
     - 7.79 ps at most
   * - Flat timing
     - met
     - setup +21.65 ps, hold +6.83 ps

The run gave ``SIGNOFF PASS dbc_tile: 27 passed`` and ``SIGNOFF PASS
hudson_dbc: 29 passed``. `Release notes <release.rst>`_ list the verdicts.
The run record is ``runs/top_record_r24.rst``.


What you must provide
=====================

Clocks
   ``clk_core`` (1.0625 GHz) and ``clk_reg`` (531.25 MHz, ``clk_core``
   divided by 2) enter at the notch's inner corner, at (266.808, 178.635)
   um. ``clk_core`` is an M5 pin 1 um east of the corner and ``clk_reg`` an
   M4 pin 1 um north of it, each ending 0.5 um short of the notch. Deliver
   both rising edges in phase at the pins. The block balances every
   register to one arrival after the pins, about 415 ps at SS.

Port timing
   Inputs and outputs are budgeted from the mean clock arrival at the
   block's registers: 375 ps outside the block on ``lane_code`` and
   ``jesd_sysref``, 330 ps on ``lane_dither``, 470 ps on ``smp_*`` and 850
   ps each way on ``s_axi_*``. ``jesd_sysref`` must be synchronous to
   ``clk_core``.

Supply
   ``VDD`` and ``VSS`` are the block's M8 and M9 straps (1.6 um wide, one
   pair every 21.6 um, over the whole L). Connect your grid to them from
   above. The block's signals stay on M7 and below.

IR drop
   The block takes 3% of the supply per rail, 1.0% inside the tile and
   2.0% in the top's grid, counted from the M9 straps. Sign-off measured
   0.44% in the tile and 1.29% on VDD and 1.18% on VSS in the top, the top's as an estimate.
   The drop of your grid down to the straps comes on top of the block's.

Notch
   The north-east quarter of the bounding box, from (266.808, 178.635) um
   to (533.736, 357.480) um, holds no row, cell, pin, wire or strap of the
   block and is left to the sample-clock buffer. The LEF leaves it free on
   every layer. The GDS holds only the die boundary (235/0) and a marker of
   the notch's placement blockage over it.


What was not run or stays open
==============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Reason
   * - Amplifier 2's unread table entries
     - At 96 segments, 38 of the 96 entries of amplifier 2's table are
       never read, because a 5-bit stage-3 code reaches only the others.
       They stay, since every amplifier has a table of ``SEGMENTS``
       entries. The four tile mutants on their write enables, and the top
       mutant on entry 87 of tile A1, survive because no bench can see
       them.
   * - Three more top mutants
     - The survivors in ``dbc_core_regs``, ``dbc_recombine`` and
       ``dbc_chain_node`` cannot reach a port, as `Verification and own
       checks <verification.rst>`_ explains for each.
   * - Hub area
     - The hub synthesizes to 39,268 cells, within sign-off's bar of 45,000
       and near its corrected estimate of 40,000. A change that holds
       alternate entries inverted and keeps the settings in clock-gated
       rings reached 32,471 cells and is kept as a patch, to be merged with
       a whole rebuild and sign-off of the top.
   * - Repeatable global route and stamps of the top
     - The hold buffers that the top's global-route stage inserts are
       ordered by the timer's pin handles, which are addresses, so two runs
       place a few of them on other sites and route differently. Sorting
       them by name would make the stage repeat. It was left as it is, so
       that the release rebuilds the flow of the signed-off databases. The
       content stamps hash absolute paths, so a checkout in another folder
       rebuilds every stage.
   * - Reroute stage stops on pins without access
     - The reroute stage of the routed top has stopped with DRT-1231 on a
       scan pin in earlier runs (the scan input of
       ``u_estimator.g_channel[0].u_channel.prefetch_ginv[11]`` in
       ``top-s96-r23``) and then starts again in a new session with the
       pin's net added, which costs 12 to 20 minutes a session. In
       ``top-s96-r24`` it ended in its first session. The cause inside the
       router was not found.
   * - Slew stage of the routed top
     - It cannot repair an output port of the top, because the timer gives
       no net for the port's pin, and it only swaps the threshold flavor of
       the driver. A net that it leaves over the limit fails the final
       report and sign-off.
   * - Device-level LVS
     - The kit has no LVS deck for these cells, and the flow's own LVS step
       does not run as installed. Sign-off traces the GDS's metal and vias
       to the cells' pins and extracts no device.
   * - DRC coverage of the top
     - Sign-off ran the kit's deck on 389 of the top's 1,944 windows, which
       it draws. The other windows were not checked.
   * - Scan test
     - The chains are shifted in simulation through every chain of both
       routed levels. No test patterns or fault coverage were generated.
   * - Top timing model
     - The top's Liberty has scalar checks without derates and only the late
       clock-to-output arc, and no shift-mode model. Use the netlist and
       SPEF where the margin is small.
   * - Standard cells drawn twice in the top's GDS
     - The GDS merge of the top writes each standard cell's shapes twice
       inside the tile cell. DRC and the traced LVS pass on it, but the
       file is larger than it needs to be.
