Tile placement
==============

The tile was placed twice, at 64 and at 96 segments, with ``make tile-place``: scan
flops swapped in after the floorplan, four chains stitched by location after global
placement, a setup repair after global placement, and detailed placement. Timing is at
the slow corner with ideal clocks, placement parasitics, 5% derates and 28 ps of setup
uncertainty.

The first trial of the 64-segment RTL failed 724 endpoints (WNS -52 ps), all from
``rst_n``, which fanned out unregistered to every register of the tile. The tile now
registers ``rst_n`` once before use, and the next run met timing.

=====================  ===============  ===============
Figure                 64 segments      96 segments
=====================  ===============  ===============
Die (um)               70.416 x 70.2    77.328 x 76.95
Cells (without taps)   16,698           19,683
Flops / clock gates    3,770 / 128      4,805 / 192
Cell area (um2)        2,767.1          3,348.7
Utilization            59.7%            59.7%
Setup WNS / TNS (ps)   +20.3 / 0        +21.2 / 0
Register to register   +114.3 ps        +48.6 ps
Hold, ideal clock      +9.4 ps          +9.4 ps
SLVT share             6.6%             16.0%
Scan chains            942 to 943       1,201 to 1,202
=====================  ===============  ===============

The worst paths at 96 segments are the ``dn_out`` port registers, which drive both the
port and the tile's own decode::

  Startpoint: u_chain.dn_out[11]$_DFF_P_
  Endpoint: dn_out[11] (output port clocked by clk_core)
                              21.2   slack (MET)

Clock tree, routing and hold repair were not run in this pass.

.. image:: tile_place_s96.png
   :width: 400
