==================
Timing constraints
==================

Each level has one SDC file, ``constraints/dbc_tile.sdc`` for the tile and
``constraints/hudson_dbc.sdc`` for the top. Both are written in picoseconds
and femtofarads, the units of the ASAP7 libraries, and are arranged by clock
and then by interface.


Modes
=====

The same file serves both modes. It reads the mode from ``SIGNOFF_MODE``
(a Tcl variable or an environment variable, as sign-off sets it), else from
the environment variable ``DBC_SDC_MODE``, and takes ``func`` when neither
is set. Any other value stops the read.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Clocks
     - Test pins
   * - ``func``
     - ``clk_core`` 941.175 ps, ``clk_reg`` 1882.35 ps (top)
     - ``scan_en`` and ``test_mode`` held at 0 by case analysis
   * - ``shift``
     - every clock port at 10000 ps
     - ``scan_en`` and ``test_mode`` held at 1 by case analysis

Both clocks are created on their ports with waveforms that start at zero,
so every ``clk_reg`` edge meets a ``clk_core`` edge and the paths between
them are timed as synchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on every clock. Cells and nets are derated by 5% early
and late. The SRAM macro has only a typical view, so its cells get a 10%
derate instead.

Two environment variables change the reading for the implementation flow:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Effect
   * - ``DBC_SCAN_FREE=1``
     - In ``func``, ``scan_en`` and ``test_mode`` are left free rather than
       held at 0. The tile flow sets it, so that the scan paths are timed
       and get hold repair once the clock tree is built.
   * - ``DBC_SDC_VIEW=1``
     - The clock ports get no driving cell. Use it when you write a timing
       view, because ``write_timing_model`` would otherwise add the
       driver's delay to every arc.


Port budgets
============

Every port has a driving cell (``BUFx4_ASAP7_75t``, LVT if loaded) and a
load (4 fF on a tile output, 10 fF on a top output). Port delays count from
the mean clock arrival at the block's own registers: the files source
``/opt/signoff/sdc.tcl`` and take ``at_mean_arrival`` after the clocks,
case analysis and loads are set. Before the clock tree is built this gives
``-clock`` alone.

Each path that crosses the tile edge has the period less the setup
uncertainty, 941.175 - 28 = 913.175 ps. The tile keeps the share below,
clock-to-output or setup included, and the rest is outside the tile. The
tile's port delay is therefore 913.175 ps less the tile's share.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Tile share
     - Delay (``func``)
     - Delay (``shift``)
   * - ``code_in`` (input)
     - 230
     - 683.175
     - 9742
   * - ``dither_out``, ``sample_out`` (outputs)
     - 250
     - 663.175
     - 9722
   * - ``dn_in``, ``up_in``, ``strobe_in``, ``rst_n``, ``scan_in`` (inputs)
     - 200
     - 713.175
     - 9772
   * - ``dn_out``, ``up_out``, ``strobe_out``, ``scan_out`` (outputs)
     - 200
     - 713.175
     - 9772
   * - ``scan_en``, ``test_mode`` (inputs)
     - 500
     - 413.175
     - 9472
   * - ``tile_id`` (input)
     -
     - 50
     - 50

All values are in picoseconds. The shares come from the budget table of the
specification: a lane code has 230 ps in the tile, a tile output register
has 250 ps to its pin, and each side of a chain link has 200 ps. The hub
drives ``rst_n`` from a register over the same kind of wire as a chain
link, so it takes the chain-link share. ``scan_en`` and ``test_mode`` reach
every flip-flop and clock gate, so the tile keeps 500 ps for their buffer
trees. In ``shift`` the shares stay the same and the outside part grows with
the period. ``tile_id`` is tied at the top by cells beside the tile and never
switches, so its delay is a fixed 50 ps for the tie cell and wire in both
modes. Every minimum delay is 0 ps.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``lane_code`` (input)
     - ``clk_core``
     - 375
     - 0
   * - ``jesd_sysref`` (input)
     - ``clk_core``
     - 375
     - 0
   * - ``lane_dither`` (output)
     - ``clk_core``
     - 330
     - 0
   * - ``smp_data``, ``smp_valid``, ``smp_mblk`` (outputs)
     - ``clk_core``
     - 470
     - 0
   * - ``s_axi_*`` (inputs and outputs)
     - ``clk_reg``
     - 850
     - 0
   * - ``scan_in`` (input)
     - ``clk_core``
     - 375
     - 0
   * - ``scan_out`` (output)
     - ``clk_core``
     - 470
     - 0
   * - ``scan_en``, ``test_mode`` (inputs)
     - ``clk_core``
     - 0
     - 0

The top's delays are the outside parts of the budget table, in both modes.
The scan ports take the budgets of the lane codes and samples, because they
sit on the same test edge and only shift at 100 MHz.


Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Exception
     - Level, mode
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``
     - both, both
     - Holds the test controls at their value in each mode (0 in
       ``func``, 1 in ``shift``).
   * - ``set_max_delay`` (one period of the reset's own clock,
       ``-ignore_clock_latency``) from ``rst_core_n`` and ``rst_reg_n``
     - top, both
     - The resets are asynchronous inputs, so their input delay has no
       meaning. The bound makes every flop that a reset pin reaches see its
       edge within one cycle: the synchronizer's flops in ``func``, and the
       logic behind the synchronizer in ``shift``, where ``test_mode``
       bypasses it.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_reg_n``
     - top, both
     - An asynchronous input has no phase relation to the clock.

There is no other false path, multicycle path or clock group. Each
exception has its reason in a comment right above it in the file.


Scan ports
==========

The scan ports are in the RTL of both levels, so the same files constrain
them before and after scan insertion. The tile flow replaces every flop by
``SDFHx*``, whose only output is QN, and stitches four chains from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. Each
stage inverts, so a chain of n flops inverts the shifted data n times. The
flow writes the length and order of every chain to
``scan_chains.txt`` and ``scan_chains.tsv`` in its report and result
folders.
