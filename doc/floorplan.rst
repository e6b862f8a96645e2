=========
Floorplan
=========

Hudson-DBC is laid out in two levels. The tile ``dbc_tile`` is hardened
once as a hard macro of 77.328 by 76.950 um. The top ``hudson_dbc`` places 16 copies of it on a
grid of slots, puts its own logic (the hub) and the two table SRAMs in the
slots that the tiles leave free, and keeps the north-east quarter of its
bounding box empty for the sample-clock buffer. Every coordinate of the top
follows from the tile's size, so the top is rebuilt unchanged when the
tile's abstract grows or shrinks. The values below are for the routed tile
of 96 segments.


Tile
====

The tile's size is set by a utilization of 60% of its scan-inserted
netlist (`Sizes, budgets and margins <constraints_budget.rst>`_), which
gives 77.328 by 76.950 um at 96 segments. Data flows from south to
north, so the pins sit on the edges that face their neighbours.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Layer
     - Edge
   * - ``code_in``, ``dither_out``, ``tile_id``
     - M5
     - South
   * - ``sample_out``, ``clk_core`` (centre), ``rst_n``, ``scan_en``,
       ``test_mode``
     - M5
     - North
   * - ``dn_in``, ``up_out``, ``strobe_in``, ``scan_in``
     - M4, M6
     - West
   * - ``dn_out``, ``up_in``, ``strobe_out``, ``scan_out``
     - M4, M6
     - East, each at the offset of its west twin

Because each east pin mirrors its west twin, a tile placed with orientation
MY presents its logical west pins on its physical east edge at the same
heights. The tile routes on M1 to M6 and blocks all six layers in its
abstract. Its grid has M1 and M2 rails and M5 and M6 straps, and its supply
pins are the M6 straps (0.288 um wide, one VDD and one VSS every 5.4 um),
so the top reaches them from M7.


Slot grid
=========

The top's bounding box is a grid of 6 columns by 4 rows of slots, each the
size of a tile, with a channel of c = 10 um between slots and a ring of
r = 10 um around them. For a tile of width w and height h the die is

.. math::

   W = 2r + 6w + 5c, \qquad H = 2r + 4h + 3c

which gives 533.968 by 357.800 um for the 77.328 by 76.95 um tile of 96
segments (502 by 338 um for the planned 72 um tile).

The slots repeat at a pitch of tile plus channel, rounded down to the pin
grid: to a multiple of 0.048 um in x, so that the tile's M5 pins on its
south and north edges stay on the top's M5 tracks, and to a multiple of
0.192 um in y, the common multiple of the 0.048 um M4 and 0.064 um M6
pitches of its west and east pins. The x pitch keeps half a snap in
reserve, because a mirrored tile flips its pins about its own width and is
shifted by up to 0.024 um to bring the mirrored M5 pins back onto tracks
(the shift is (2 x 0.012 - w) modulo 0.048, taken nearest to zero). The
pitches are 87.264 and 86.784 um, so the channels are 9.936 um (9.912 to
9.96 um beside a mirrored tile) and 9.834 um, never over 10 um. The die
ends one ring beyond the last slot, rounded up to four placement sites
(0.216 um) and one row (0.270 um): 533.736 by 357.480 um.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Slot origin (um)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Column x
     - 9.984
     - 97.248
     - 184.512
     - 271.776
     - 359.040
     - 446.304
   * - Row y
     - 9.984
     - 96.768
     - 183.552
     - 270.336
     -
     -

.. figure:: figures/hudson_dbc_floorplan.svg

   Slot grid of the placed top. Tiles are labelled with their channel and
   chain position and their orientation, and a red bar marks each tile's
   logical west edge.


Notch
=====

The notch is the north-east quarter of the box (columns 3 to 5 of rows 2
and 3). Its corner lies in the middle of the channels that bound it:

.. math::

   x_n = \frac{x_2 + w + x_3}{2}, \qquad y_n = \frac{y_1 + h + y_2}{2}

which is (266.808, 178.635) um. Half of each of those channels (about
5 um) stays in the block, so the tiles next to the notch keep a channel on
their notch side.

The die stays the bounding box, and the notch is held empty in four ways:

- The core is an L-shaped polygon that stops at x_n and y_n, so no row is
  made in the notch. The floorplan hook trims any row that still reaches
  into it and reports the count.
- A placement blockage covers the notch.
- A routing obstruction covers the notch on every routing layer, M1 to M9,
  so neither the router nor the power grid puts a shape there.
- No pin constraint reaches the notch's edges of the die (the north edge
  east of x_n and the east edge above y_n).


Tiles
=====

Each channel's chain snakes through its share of the slots, row by row,
and turns at the ends of its column span. A tile that carries the chain
west is mirrored (MY), so that its logical west pins face the tile before
it and every link is a short straight wire across a channel. Mirroring
about the y axis keeps the codes on the south edge and the samples on the
north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 20 34

   * - Channel
     - Columns
     - First row
     - First direction
     - Tiles
   * - A
     - 2 to 5
     - 1
     - East
     - A0 to A3 in row 1 (R0), A4 to A7 in row 0 from column 5 back to
       column 2 (MY)
   * - B
     - 0 to 1
     - 3
     - West
     - B0, B1 in row 3 (MY), B2, B3 in row 2 (R0), B4, B5 in row 1 (MY),
       B6, B7 in row 0 (R0)

The result is the plan's grid:

.. code-block:: text

   row 3   B1  B0  HUB | notch
   row 2   B2  B3  HUB | notch
   row 1   B5  B4  A0  A1  A2  A3
   row 0   B6  B7  A7  A6  A5  A4
           c0  c1  c2  c3  c4  c5

The macro hook finds every ``dbc_tile`` instance, reads its channel and
chain position from its name (``u_tile_a0`` to ``u_tile_b7``), places it at
its slot's origin in its orientation and fixes it. It stops if it does not
find exactly 16 tiles.


Hub and SRAMs
=============

The hub fills column 2 of rows 2 and 3, a slot of w by 2h + c (77.328 by
163.734 um) from (184.512, 183.552) um. It borders the notch and the clock
entry, and both channels leave it through the channel between columns 1
and 2: channel B at row 3 to B0, whose logical west edge faces east, and
channel A down to A0 in row 1.

The two ``fakeram_256x128`` macros (16.72 by 84 um, used above 64
segments) stand side by side at the foot of the hub, in orientation R0 so
that their pin edge faces west towards the loaders. The first starts a
quarter of the hub's width in from its west edge, and the second a quarter
of the hub's width east of the first one's east edge, which leaves about
19.4 um of rows west of each pin edge for the SRAM ports. Both sit 5 um
above the hub's lower edge, at y = 188.544 um, and their origins are
rounded to 0.192 um like the tiles' (x = 203.904 and 240.000 um). The hook
stops if the pair does not fit. At 64 segments or fewer the
``fakeram_256x64`` (16.72 by 42 um) takes the same places.

The hub's own cells are placed by the global placer. They fill the hub
slot first and spill into the channels and the ring, where rows run
between the macro halos.

The registers that drive ``smp_*`` and the flop that captures
``jesd_sysref`` are found from their ports by connectivity and placed
before global placement, once the pins are down. Each goes on the free site
nearest its pin in the ring along the north edge, trying the rows nearest
the edge first, and is then fixed, so that the registers stand in a row
next to their pins. Left to the placer, they land halfway between the tiles
and the pins, up to 400 um from their pins, which the 280 ps budget of the
output wire does not allow. An exclusive region would be the usual way to
hold them there, but the global placer counts the whole notch as fixed area
inside such a region and diverges, so the flow places them itself.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Layer
     - Place
   * - ``lane_code``, ``lane_dither``
     - M5
     - South edge. Each column is split into equal shares, one for each
       tile in it from row 0 upwards, and a lane's 21 pins lie in its
       tile's share.
   * - ``smp_data``, ``smp_valid``, ``smp_mblk``, ``jesd_sysref``
     - M5
     - North edge from x = 10 um to x_n - 10 um. Lane i's 16 sample bits
       take the i-th of 17 equal shares in bit order, and the flags and
       ``jesd_sysref`` take the last.
   * - ``s_axi_*``, ``rst_reg_n``
     - M4
     - West edge above y_n
   * - ``scan_*``, ``test_mode``, ``rst_core_n``
     - M4
     - West edge below y_n
   * - ``clk_core``
     - M5
     - 1 um east of the notch's corner, a 1 um pin that ends 0.5 um below
       the notch's south edge (x = 267.808 um, y = 177.135 to 178.135 um)
   * - ``clk_reg``
     - M4
     - 1 um north of the notch's corner, a 1 um pin that ends 0.5 um west
       of the notch's west edge (x = 265.308 to 266.308 um, y = 179.635 um)

The pin hook fails if any port is left without a place. Pins on an edge
keep four tracks between them.


Layers and power grid
=====================

Signals route on M2 to M7. Over a tile only M7 is free, and the lane codes
for the upper rows and the samples of row 0 cross the tiles there. M8 and
M9 carry only the supply mesh, and their straps are the block's VDD and
VSS pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 42

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
     - Covers
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - Horizontal
     - The top's rows
   * - M5
     - 0.12
     - 5.4
     - Vertical
     - The top's rows, and the SRAMs, whose M4 supply pins it meets
   * - M6
     - 0.288
     - 5.4
     - Horizontal
     - The top's rows
   * - M7
     - 0.544
     - 10.8
     - Vertical
     - The whole L, over the tiles too, where it meets their M6 supply
       pins
   * - M8
     - 1.6
     - 21.6
     - Horizontal
     - The whole L, block pins
   * - M9
     - 1.6
     - 21.6
     - Vertical
     - The whole L, block pins

The pitch is that of one VDD and VSS pair. The V6 cuts between M6 and M7
are spaced at 0.078 um and the V8 cuts between M8 and M9 at 0.114 um,
because the default via arrays break the spacing rules above M6. The M5 and
M6 straps stop at the tile halos, so the tiles keep M1 to M6 to
themselves. The grid, like the rows, stays out of the notch.

The rows are cut 2 um to the side of each macro and 2.5 um above and below
it, half a micron beyond the 2 um halo at which the M5 straps end. A rail
closer than about 0.3 um to the end of a strap gets no via stack, and a
row along a tile's edge then draws its current along the whole tile width
of M1 and M2 rail (34.5 mV, 4.9% of VDD, with the rows cut at 2 um).


Placement and scan
==================

Global placement runs at a target density of 0.55. Once the cells have
rough positions, the scan hook swaps every hub flip-flop (``DFFHQNx*``) for
the scan flip-flop of the same drive and threshold voltage (``SDFHx*``),
ties its scan enable to ``scan_en`` and stitches the hub's chains 8 and 9.
The flops are ordered along a serpentine over 2 um bands and the order is
cut into two equal chains, each from its ``scan_in`` pin to its
``scan_out`` pin in place of the RTL's tie. The flops of the two reset
synchronizers stay off the chains, because their first stage samples an
asynchronous pin and ``test_mode`` bypasses them. The register port's
ready and valid flip-flops (``DFFASRHQNx1``) stay off too, since their
asynchronous clear has no scan twin. ``SDFHx*`` has only an
inverting output, so every stage of a hub chain inverts. Chains 0 to 7
pass through the tiles as the RTL connects them.


Clock tree
==========

Both clock pins enter at the notch's inner corner, where the horizontal
channel between rows 1 and 2 meets the vertical channel between columns 2
and 3. The tree has two parts, built in one hook around the tree builder.

The hub's registers and clock gates get a tree from the tree builder. The
tiles' and the SRAMs' clock pins are disconnected before it runs, so that
the builder balances only the hub's own sinks and does not put the
hardened blocks on its macro tree. Clock wires are timed as M5 wires, on
which the tree is routed, instead of the platform's average of 51 ohm/um.

The tiles get a trunk of their own, designed from the slot grid:

* a ``BUFx16f`` root in the channel corner next to the ``clk_core`` pin;
* one ``BUFx12f`` for each side of the hub column, at the centre of its
  quarters, and one ``BUFx16f`` for each quarter of two by two slots, at
  the centre of its four clock pins, which puts every quarter buffer in a
  vertical channel;
* one ``BUFx12f`` row buffer for each pair of tiles in one row of a
  quarter, between their two clock pins;
* ``BUFx12f`` repeaters along each span longer than 100 um, set along an
  L that follows the channels.

The quarters are not trimmed against each other at this step. On
placement estimates the quarters east of the hub read early, but global
routing makes them the latest, so delay cells put in here would only set
a later target for every tile. The trim is done after global routing,
where it can only add delay.

Every register of the block is balanced to one arrival, the mean arrival
at the tiles' flip-flops, which is the mean arrival at the tile clock pins
plus the tile's own insertion (midway between the minimum and maximum
clock tree paths of its slow view). Each of the hub's two trees gets a
root buffer at its pin, and ``BUFx4f`` delay cells are put ahead of that
buffer until the mean arrival at the hub's registers meets the target
within 8 ps. Where the hub comes later than the tiles, the delay goes
ahead of the tile trunk instead. The SRAMs' clock pins are then joined to
the hub leaf buffer nearest each of them. The constraints are read again
once the tree is balanced, so that the port budgets count from it, and
timing is repaired.

Global routing puts the long clock nets on M6 and M7 and the short ones
lower, which moves the arrivals that the tree step balanced on M5 wires.
The hook after global routing therefore measures again on the routed
wires and trims, in up to three rounds, with ``BUFx4f`` cells: each pair
of tiles ahead of its row buffer, each of the hub's clock gates, and
the ``clk_reg`` tree, to the later of the hub's free registers' median and
the latest tile's flip-flops. The sample row's tree is held to the
clock's mean, as sign-off measures port skew, and gives back delay cells
from its chain when it arrives late. Register clock pins whose edge reads
over 70 ps at the slow corner then get a buffer of their own at their
centre. Slew, capacitance, setup and hold are repaired after that, on the
same wires.

Before the first global route, the hook replaces the buffers that
placement left on the lane codes and dither outputs of rows 1 to 3 with
one ``BUFx12f`` repeater in each channel that the wire crosses, straight
under the tile's pin. Each repeater then drives one slot height of M7
(about 87 um) and the last one only the hop into its tile, so the delay
depends little on how heavily M7 over a tile extracts. The port buffers
stay, and one that placement left north of the south ring goes back beside
its port. The scan inputs of channel B enter in the channel between rows 1
and 2 and reach tile B0's east edge in row 3. Their buffers are replaced
in the same way by a repeater beside the port, one in the channel between
columns 0 and 1, one at the turn into the channel east of B0 and one in
the channel between rows 2 and 3.

The global router blocks its top layer over any block whose obstruction
reaches the layer below. With M7 as its top layer it therefore routed no
wire over a tile, and the lane codes went round the tiles on M3 in the
channels and the west ring. The route stage gives the global router M8 as
its top signal layer at no capacity, so that M7 stays open over the tiles,
and gives detailed routing M7 back as its top layer before it starts.

Slew repair at global route leaves alone every net whose pins lie on both
sides of a tile and within its rows. No horizontal layer crosses a tile
for the router, so such a net runs round the tile through a channel, and
the resizer's incremental route of a piece that a new buffer leaves on
both sides of the tile keeps to the box of its pins, finds no path and
stops the session with GRT-0183. The routed top's slew step sizes the
drivers of these nets where extraction puts them over the limit.

After repair, the hold patch buffers register inputs up to 5 ps of hold
slack, and up to 45 ps on paths whose two clocks run on separate branches
that extraction moves apart: the tiles' sample and snapshot outputs, the
paths out of the sample row, and the scan inputs of the estimator's gain
rings.

The routed top is repaired again on its extracted wires. The repair stage
extracts the routed database and then repairs a fresh copy of it, because
extraction drops the router's patches from the wires it reads. The
extraction gives every cut layer the platform's resistance, which the
technology LEF leaves at zero, and the constraints are read again so that
the port budgets count from the mean arrival on the routed wires, as
sign-off counts them. ``scan_en`` and ``test_mode`` are held at 0, since
neither signed-off mode times a path from those ports. The repair swaps
the threshold flavor of the sample row's clock buffers, a level at a time,
until the row's midway arrival is within 5 ps of the clock's mean at SS.
It then swaps the cells on the failing paths, faster for setup and slower
for hold under 5 ps of slack where setup keeps 40 ps, and so keeps every
wire.

A second step on the same wires changes cells. It sizes up the driver of
any net within 5% of its slew limit, and where no stronger driver brings
the net a tenth under the limit without taking its hold slack under 5 ps,
it splits the net by a ``BUFx6f`` repeater midway between the driver and
the far loads. It balances the two sides of the tile trunk. Global routing takes one
resistance and one capacitance for each layer, while extraction sees each
wire's neighbours, so one side's spans can read tens of picoseconds later
than the other's. Each side can be fed from the ``clk_core`` pin through a
root buffer and ``BUFx4f`` delay cells of its own. The step takes the
count of delay cells on each side that brings the mean of the 16 tile
clock pins nearest the target (the mean of the hub's registers less the
tile's insertion), with every pin within 240 ps and all within 20 ps of
each other. The 240 ps leave 5 ps of the plan's 245 ps for the tile's own
wire from its pin to its first buffer. Last, the step puts the platform's
hold cell in front of every endpoint still under 10 ps of hold whose setup
slack has 40 ps of room, and takes a cell out again where the setup slack
then reads under 15 ps. The changed nets are timed without their extracted
wires in this step, and the margins allow for the change that the reroute brings. The sized and new cells are
legalized alone, with every other cell locked, and the nets get new
guides from a global route of the whole design, because the reroute stage
routes a net only along its guides. The reroute stage then routes the nets
of the changed cells again.

The rerouted database is extracted once more, and the sides of the trunk
are trimmed on those wires. The step of a delay cell is about 21 ps at SS,
too coarse to bring both sides within 20 ps of each other and within the
latest-pin limit, so the early side's buffers are swapped to a slower
flavor, a level at a time from its root, while the spread between the tile
clock pins shrinks and the latest pin, the slew at the pins (at most 60 ps
at SS) and the hold slack stay within their limits. A flavor swap keeps
the layout, so no wire changes. Slew is then repaired on the same wires.


Results at placement
====================

The placed top at 96 segments, on the routed tile's views (run
``top-s96-r15``, the signed-off top of release 1.0), gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Die (bounding box)
     - 533.736 by 357.480 um
   * - Notch corner
     - (266.808, 178.635) um
   * - Hub cells after synthesis
     - 39,717
   * - Hub flip-flops on scan chains 8 and 9
     - 4,749 and 4,748
   * - Standard-cell area, share of the rows
     - 6,787 um\ :sup:`2`, 22.1%
   * - Sample output registers outside the north ring
     - none of 258
   * - Rows, cells, pins and wires in the notch
     - none
   * - Floorplan check
     - 100 of 100 rules pass

The hub's cell count is above the size setting of 30,000 and within
sign-off's bar of 45,000. Its corrected estimate of 40,000 cells is derived
in `Specification <specification.rst>`_ (section Sizing). The hub slot
holds 26,515 of the placed cells and 14,187 lie outside it (taps and fill
not counted). Those sit in the channels between the tiles
of columns 0 and 1 and in the ring, which leaves the channels around the
tiles in rows 0 and 1 mostly free for the chain links.


Running the flow
================

The flow is ORFS with the settings in ``flow/hudson_dbc/config.mk`` and the
hooks beside it. The stages after placement read ``backend.mk``, which adds
the clock tree (``cts.mk``) and routing (``route.mk``) settings. Run it from
the repository root:

.. code-block:: sh

   make top-synth top-place
   make top-check top-check-bad top-figures
   make top-cts top-grt top-route top-final

The targets come from ``flow/hudson_dbc.mk``, which the root Makefile
includes. Each stage keeps a stamp of the content of its inputs in
``build/hudson_dbc/stamps`` and runs again when that content changes. The
results are in ``build/hudson_dbc/results/asap7/hudson_dbc/base``
(``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``6_final.odb`` and
``6_final.gds``). ``top-grt`` stops before detailed routing on any
global-route overflow, a setup slack under -30 ps or a hold miss. The
tile's views are read from ``build/dbc_tile/views``, which ``make
tile-views`` writes from the routed tile. Set ``TOP_TILE_VIEWS`` to read
them from another folder. CI places the top on the placed tile's abstract
(``build/dbc_tile/abstract``), which has the same LEF pins and a timing
view at each corner.

``top-check`` holds the placed database and the settings to the rules of
this page and prints ``FLOORPLAN PASS`` or ``FLOORPLAN FAIL``.
``top-floorplan-check``, which CI runs, holds the floorplan with its pins and
sample output registers placed (``scripts/place_outputs.tcl``) to every rule
but three, which it prints as ``NOT CHECKED`` (every instance placed, the
utilization of the rows and the hub's scan chains 8 and 9), and prints
``FLOORPLAN STAGE PASS`` or ``FLOORPLAN STAGE FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Check
   * - die
     - The die is the slot grid's bounding box, within 0.3 um
   * - notch
     - No row, instance, pin or supply or signal wire overlaps the notch
   * - tiles
     - 16 tiles, each fixed within 0.1 um of its slot's origin
   * - orientation
     - Westbound tiles (A4 to A7, B0, B1, B4, B5) are MY, the rest R0
   * - srams
     - Both SRAMs lie in the hub with their lower edge in its lowest
       quarter, orientation R0
   * - outputs
     - Every register that drives ``smp_*`` lies in the north ring, west of
       the notch
   * - pins
     - Every port on its edge, lane pins under their tile's column, sample
       pins west of the notch, clocks within 3 um of the notch corner
   * - layers
     - ``MAX_ROUTING_LAYER`` is M7, no signal pin above M7, supply pins on
       M8 and M9 only, and a supply grid on M7, M8 and M9
   * - utilization
     - Standard cells fill at most 60% of the rows, and
       ``PLACE_DENSITY`` is at most 0.65
   * - placement
     - Every instance is placed
   * - scan
     - Each of the 10 chains runs from ``scan_in[i]`` to ``scan_out[i]``
       through tiles, scan flip-flops and buffers only

``top-check-bad`` shows the check failing on two bad inputs in
``tests/cases``: a settings file that routes signals up to M9 at a density
of 0.80, and a script that turns A4 back to R0, drops a cell and a row into
the notch, moves ``smp_valid`` to the east edge and cuts chain 8. Each must
fail on the rules it breaks.

``top-figures`` draws the slot grid of the placed top as an SVG and saves
the layout as a PNG in ``build/hudson_dbc/figures``.
