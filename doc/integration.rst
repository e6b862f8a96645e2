=================
Integration notes
=================

Hudson-DBC sits between the 16 sub-ADC lanes of the chip's two channels
and its JESD204C transport. It is delivered as one hard block with GDS,
LEF, Liberty, netlist, SPEF and SDC views. The block is an L whose
north-east quarter is left to the sample-clock buffer. This page lists what
you need to connect it. The port list and the register map are in `Ports
and registers <interface.rst>`_, and the coordinates of pins and straps in
`Floorplan <floorplan.rst>`_.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Frequency
     - Requirement
   * - ``clk_core``
     - 1.0625 GHz
     - The 8.5 GHz sample clock divided by 8
   * - ``clk_reg``
     - 531.25 MHz
     - ``clk_core`` divided by 2, every rising edge in phase with a
       rising edge of ``clk_core``

The block uses the rising edges of both clocks. It times all paths between
them as synchronous, with the same 28 ps setup and 8 ps hold uncertainty as
within one clock. You must therefore deliver the two clocks in phase at
their pins. Any offset between them at the pins comes straight out of the
margins of the register crossings.

Both clock pins sit within a few micrometres of the notch's inner corner,
next to the sample-clock buffer. `Floorplan <floorplan.rst>`_ gives their
coordinates. Inside the block all
registers on both clocks are balanced to one arrival after the pin, which
the specification gives under clock tree and power.

In scan shift both clock ports carry the 100 MHz test clock, with
``scan_en`` and ``test_mode`` held at 1.


Resets
======

``rst_core_n`` resets the core (tiles, estimator, loaders, SRAM control
and aligner) and ``rst_reg_n`` the AXI port and register file. Both are
active low and may be driven asynchronously. Each passes through a
three-flip-flop synchronizer on its own clock, which releases the domain on
the third edge after the pin rises. The core reset is asserted on clock
edges too. The register reset acts as soon as ``rst_reg_n`` falls: the AXI
port's ready and valid outputs go low at once, as AXI requires of a slave
in reset, and stay low until the domain is released. To reset a domain,
hold its reset low for at least three cycles of that domain's clock, with
the clock running. A core reset pulse that ends before the clock starts has
no effect.

You can reset either domain alone while the other keeps working. While the
register domain is in reset, the AXI port does not accept a transfer, and
a response that was waiting is withdrawn, so it never appears after the
reset. While
the core is in reset or not yet ready, an AXI access to a core-side
resource completes with SLVERR and has no effect. The window length, the
stage-1 weight corrections, the seeds and the dither delays are core
registers, so a register reset leaves them as they were.

After ``rst_core_n`` is released, the core loads nominal tables into the
tiles before it is ready. ``smp_valid`` stays low until then. Poll
STATUS.READY before you access core-side registers.

When ``test_mode`` is 1 the synchronizers are bypassed and each reset pin
acts directly.


Port timing
===========

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers, which is how the block's SDC sets
them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Ports
     - Clock
     - Direction
     - Max
     - Min
   * - ``lane_code``
     - ``clk_core``
     - input
     - 375 ps
     - 0 ps
   * - ``jesd_sysref``
     - ``clk_core``
     - input
     - 375 ps
     - 0 ps
   * - ``lane_dither``
     - ``clk_core``
     - output
     - 330 ps
     - 0 ps
   * - ``smp_data``, ``smp_valid``, ``smp_mblk``
     - ``clk_core``
     - output
     - 470 ps
     - 0 ps
   * - ``s_axi_*``
     - ``clk_reg``
     - both
     - 850 ps
     - 0 ps

``jesd_sysref`` must be synchronous to ``clk_core``. It is captured by a
single flip-flop with no synchronizer, so an asynchronous SYSREF must be
retimed to ``clk_core`` before it reaches the block. The scan and test
pins are static in functional mode.


Pins and supplies
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Ports
   * - South
     - ``lane_code[303:0]``, ``lane_dither[31:0]``
   * - North
     - ``smp_data[255:0]``, ``smp_valid``, ``smp_mblk``, ``jesd_sysref``
   * - West
     - ``s_axi_*``, ``rst_reg_n``, ``rst_core_n``, ``scan_en``,
       ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
   * - Notch corner
     - ``clk_core``, ``clk_reg``

The block routes its signals on M7 and below. Its supply mesh is on M8
and M9, and the M8 and M9 straps are its supply pins (``VDD`` and
``VSS``). Your grid must connect to them from above. The notch holds no row, cell, pin, wire or
strap of the block and is free for the sample-clock buffer.

The static IR drop inside the block is limited to 3% per rail, 1.0% in the
tiles and 2.0% in the top's own grid. The drop of your grid down to the M9
straps comes on top of that. The analysis counts each of the two SRAMs as
2.5 mW. This is an estimate, because the ASAP7 SRAM macros come without a
power model.


Scan
====

The block has ten scan chains. Chains 0 to 3 run through channel A's
tiles, chains 4 to 7 through channel B's and chains 8 and 9 through the
hub. Shift runs at 100 MHz on both clock ports with ``scan_en`` and
``test_mode`` at 1, which opens every clock gate.


Lanes and samples
=================

Lane i of the block uses ``lane_code[19i+18:19i]``,
``lane_dither[2i+1:2i]`` and ``smp_data[16i+15:16i]``. Lanes 0 to 7 are
channel A at chain positions 0 to 7, and lanes 8 to 15 are channel B. The
block does not reorder lanes, so the order of the samples of one channel
within the word is the order in which you connect the sub-ADC lanes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of a lane
     - Meaning
   * - code [18:12]
     - Stage 1 bits, bit 18 the first decision
   * - code [11:5]
     - Stage 2 bits, bit 11 the first decision
   * - code [4:0]
     - Stage 3 bits, bit 4 the first decision
   * - dither [1]
     - Dither sign, 1 for negative
   * - dither [0]
     - Amplitude select, 0 for the smaller amplitude

The calibration takes the two dither amplitudes as exactly 1536 and 3072
units at the amplifier inverse outputs. The lane's two analog dither
amplitudes must therefore be in the ratio 1:2. The number of cycles from a
dither output to the code that carries it must be programmed for each
amplifier of each lane in the DELAY registers, from 1 to 8 (after reset 2
for amplifier 1 and 1 for amplifier 2).

``smp_valid`` stays high once the core is ready, and each word carries 16
samples. ``smp_mblk`` marks the first word of each JESD204C
multiblock of 256 cycles.


Deterministic latency
=====================

The latency from ``lane_code`` to ``smp_data`` is fixed and the same for
all lanes. Inside the tile it is 15 cycles, and the aligner adds one
register stage next to the outputs. The total, and the fixed delay from
``jesd_sysref`` to ``smp_mblk``, are given in `Ports and registers
<interface.rst>`_.
After a SYSREF that moves the multiblock phase, the aligner re-phases and
counts the event in the REALIGN register. Neither latency depends on the
window length, on the tables or on resets of the register domain.


Hand-off set
============

You build the views of both levels from their routed databases with::

   make handoff

The command writes them to ``build/handoff``, in a folder for each level,
and lists them in ``build/handoff/MANIFEST`` with their size and sha256
and the sha256 of the database each was written from. It prints the same
table when it ends. The first run takes about 15 minutes at four threads.
A later run writes a view again only when the content of one of its
inputs has changed, and then checks the whole set.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Files
     - Written from
     - Content
   * - ``dbc_tile.gds``, ``hudson_dbc.gds``
     - each level's ``6_final.gds``
     - Layout. The top's GDS already holds the tile's layout, merged by the
       flow.
   * - ``dbc_tile.lef``, ``dbc_tile_ss.lib``, ``dbc_tile_tt.lib``,
       ``dbc_tile_ff.lib``
     - ``build/dbc_tile/views``
     - The tile's abstract and timing views, the files that the top was
       built and checked with
   * - ``hudson_dbc.lef``
     - the top's ``6_final.odb``
     - Abstract of the L, with the notch free on every layer
   * - ``hudson_dbc_ss.lib``, ``hudson_dbc_tt.lib``, ``hudson_dbc_ff.lib``
     - the top's ``6_final.odb``
     - OpenSTA's timing model of the top at each corner
   * - ``dbc_tile.v``, ``hudson_dbc.v``
     - each level's ``6_final.odb``
     - Netlist without fillers, taps and decaps
   * - ``dbc_tile.spef``, ``hudson_dbc.spef``
     - each level's ``6_final.odb``
     - Extracted parasitics, for SS, TT and FF alike
   * - ``dbc_tile_func.sdc``, ``dbc_tile_shift.sdc``,
       ``hudson_dbc_func.sdc``, ``hudson_dbc_shift.sdc``
     - each level's ``6_final.odb``
     - Constraints of each mode, resolved on the final database

ASAP7 has one extraction model, so one SPEF serves every corner. Sign-off
writes the same extraction under the names SS, TT and FF, and the
command compares its own extraction with each of them.

The constraints are the project's SDC files read in each mode on the
final database and written back by OpenSTA. Their values are in ps and
fF, as a ``set_units`` line states. The port budgets count from the
register nearest the mean clock arrival, chosen with all three corners
loaded. That register is within 0.6 ps of the mean at every corner, while
sign-off chooses one for each corner.

Each Liberty file is written in a session with that corner's libraries
alone, the tile's Liberty of the same corner and the SRAM's typical view,
with the clock ports undriven. The model has scalar setup and hold checks
without derates, and one clock-to-output arc, the late one, for each
output. Hold at your registers behind the block's outputs therefore reads
the late clock-to-output, and you should time it on the netlist and SPEF
when the margin is small.

The LEF covers the L on every layer that the block uses, M1 to M9 and
the threshold-voltage implants, and leaves the notch without any OBS or
pin. Each pin is cut out of the OBS with its layer's spacing around it.
Both clock pins end 0.5 um short of the notch's edges, so the OBS also
leaves the strip between each of them and the notch open, and no other
metal of the block lies there. The supply pins are the M8 and M9 straps
of the database.

The top's GDS holds two rectangles over the notch that mark and draw
nothing: the die boundary on 235/0 and the placement blockage of the
notch, which the GDS merge writes on a layer of its own.


Checks of the set
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - It fails when
   * - Tile in the top's GDS
     - the top's GDS lacks the tile cell, places it other than 16 times,
       or its tile cell differs from the tile's own GDS in outline, shapes
       or subcells, or any other shape lies in the notch
   * - Tile views
     - the top's synthesis stamp, recomputed from the RTL, these views and
       the synthesis inputs, differs from the one the top was built with,
       or the tile master in the top's database differs from the LEF in
       size, pins or shapes
   * - Parasitics
     - the extraction differs from any of sign-off's SS, TT and FF files
       in anything but the date line
   * - Constraints
     - the resolved constraints differ from those sign-off resolved at
       any corner in anything but the reference registers
   * - Top LEF
     - a pin or OBS lies in the notch or outside the L, the size is not
       the die's, the pins differ from the GDS's pin shapes and labels, or
       metal of the block lies where the LEF has no OBS and no pin
   * - Top Liberty
     - the model does not read back, lacks a pin of the block, or lacks
       setup, hold, clock-to-output or clock tree arcs
   * - Manifest
     - a view is missing or empty, differs from the file recorded, or its
       database has changed since it was written

The synthesis stamp names the RTL and view files by their absolute paths
in the folder that synthesis ran in. The check takes that folder from the
top's synthesis logs and lists this folder's files under its names, so it
holds wherever you run it.

``make handoff-bad`` runs the manifest check on copies of the set with one
view taken away, one emptied and one recorded from another database, and
passes when each fails on its own line.
