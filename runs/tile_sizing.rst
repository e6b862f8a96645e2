Tile sizing: first synthesis and the choice of SEGMENTS
=======================================================

The number of table segments is the one sizing parameter of the tile. It was set from
the first synthesis of the tile, to come nearest the estimate of 24,000 cells per tile.

Both syntheses used the tile flow of this repository (``make tile-synth``) at the
slow corner with LVT, RVT and SLVT cells, before scan insertion.

================  ==========  ==============  ===========  ===================
``SEGMENTS``      Cells       Cell area       Flops        Commit of the RTL
================  ==========  ==============  ===========  ===================
64                17,417      2,530.8 um2     3,690        ``61cecfe``
96                20,506      3,040.6 um2     4,805        ``d3fdfc2``
================  ==========  ==============  ===========  ===================

96 segments come nearest the estimate, and the accepted range ends there, so
``SEGMENTS`` is 96. The SRAMs of the top become ``fakeram_256x128`` and the tile
grows from 70.4 x 70.2 um to 77.3 x 77.0 um at 60% of the scan-inserted cell area.
The figures above are the synthesis reports' own (``synth_stat.txt``, ``Chip area for
module '\dbc_tile'``).
