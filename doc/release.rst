=============
Release notes
=============

Release 1.1
===========

Release 1.1 of Hudson-DBC is the commit that adds these notes. It delivers the L-shaped top
``hudson_dbc`` with 16 lane tiles ``dbc_tile`` and two table SRAMs, on ASAP7 at 1.0625 GHz
with 96 table segments, and the hub's RTL has three changes against release 1.0. The tile is
unchanged.

- The register port drives ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` low as soon as ``rst_reg_n`` falls, and keeps them
  low until the register domain leaves reset. In release 1.0 a response that was waiting
  stayed valid until the fourth ``clk_reg`` edge after the pin fell, so after a three-cycle
  reset it was still valid in the first cycle after the release.
- A window that ends during snapshot collection replaces the window being collected, which
  is counted in DROPPED. In release 1.0 the estimator kept collecting, so its estimate and
  tables came from a mixture of the two windows.
- A GINV or CUBIC write that the estimator serves at the parked ring head during collection
  is stored. In release 1.0 a write to amplifier 5 or 21 that was accepted from about 20 to 5
  ``clk_core`` cycles before a window's strobe completed with OKAY and had no effect, so the
  tiles received tables computed from the old state.

Both levels are signed off. One uninterrupted ``make signoff SIGNOFF_RECORD=--record`` from a
fresh clone of commit ``f3f02ac`` (runs ``tile-s96-r24`` and ``top-s96-r24``) gave:

.. code-block:: text

   SIGNOFF PASS dbc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hudson_dbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

Every own check of the routed hierarchy passed in that run: flat timing (setup +21.65 ps at
SS, hold +6.83 ps at FF, in both modes), the top clock check, the model agreement (7.79 ps at
most against 10 ps), the scan shift through all ten chains, the four-state reset simulations,
the floorplan and placed checks and the SLVT share. ``make handoff`` was then run in the same
folder and wrote the hand-off set from the run's databases. `Hand-off report <handoff.rst>`_
gives the figures.

Three flow changes since release 1.0 made the top of this RTL close. The routed top balances
the tile clock pins on the routed wires and trims the trunk after the reroute. Slew repair at
global route leaves nets across a tile alone, and channel B's scan inputs get planned
repeaters. The sizing step on the routed database sizes the drivers of nets near the slew
limit, splits long nets by repeaters, puts hold cells in front of endpoints under 10 ps of
hold, and gives every changed net new guides before the reroute.

The top bench gained three register-path checks after the run (a WINDOW value read back, a
read between two writes, and a core reset that meets a core-side read). They change the
testbench only. The release runs of the sign-off command, which fail on any open item and
compare the figures with those recorded, judged the run's databases with that bench and an
empty pending list:

.. code-block:: text

   SIGNOFF PASS dbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hudson_dbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Release 1.0
===========

Release 1.0 of Hudson-DBC was tagged ``v1.0``. It is the first
release of the block to chip integration, as the L-shaped top
``hudson_dbc`` with 16 lane tiles ``dbc_tile`` and two table SRAMs, on
ASAP7 at 1.0625 GHz with 96 table segments.

Both levels were signed off. One uninterrupted ``make signoff`` from a clean
checkout of commit ``bb5c078`` gave SIGNOFF PASS for ``dbc_tile``
and for ``hudson_dbc``, and every own check of the routed hierarchy passed
(`Hand-off report <handoff.rst>`_). The release runs of the sign-off
command, which fail on any open item, gave:

.. code-block:: text

   SIGNOFF PASS dbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hudson_dbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow files changed after the run of record in one place, the slew
stage of the routed top, which now checks hold again after each swap.
In the run of record that stage found no pin over its limit, so the
change leaves the signed-off database as it is.

The hand-off views are built with ``make handoff`` and listed, with their
checks, in `Integration notes <integration.rst>`_ (section Hand-off set).


Open items
==========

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
     - The hub synthesizes to 39,717 cells, within sign-off's bar of 45,000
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
