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
three-flip-flop synchronizer on its own clock, for its assertion as well as
its release. To reset a domain, hold its reset low for at least three
cycles of that domain's clock, with the clock running. The reset acts only
on clock edges, so a pulse that ends before the clock starts has no
effect.

You can reset either domain alone while the other keeps working. While the
register domain is in reset, the AXI port does not accept a transfer. While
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
