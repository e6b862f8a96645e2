# Hudson-DBC

Hudson-DBC is the digital background calibration block of a dual-channel 8.5 GS/s
RF-sampling ADC. Each channel interleaves eight pipelined-SAR lanes, and each lane has a
tile that removes the lane's dither, inverts its two residue amplifiers through
interpolated tables, recombines the stages into a 16-bit sample and correlates the
inverted residues against the dither. A shared estimator in the top corrects the gain and
cubic term of all 32 amplifiers after each window and reloads the tables over two chains.
The block is hardened on ASAP7 at 1.0625 GHz as 16 copies of the tile `dbc_tile` and the
L-shaped top `hudson_dbc`.

<img src="runs/top_route_small.png" width="480" alt="Routed top at 96 segments">

*The routed top (run top-s96-p6, whose cells the seventh pass only swaps between
threshold flavors), drawn from its GDS with the tiles as outlines and the M8 and M9
supply mesh left out: 16 tiles under the top's M7, the hub with its two SRAMs,
and the notch left free in the north-east for the sample-clock buffer.*

## Targets and results

The figures come from the runs named in the last column, recorded under `runs/`
(`runs/runs.rst`), on the commits given there. Bench figures are from the commit this
README was last changed in. Top figures that include an SRAM rest on the fakeram model
(typical view only, 2.5 mW each) and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile: sign-off passes (+7.7 ps); top: -69.5 ps in sign-off on the routed top, 15 endpoints on the lane codes into tiles B0 and B1, where the flow's repair reads -71.3 ps (open) | tile-s96-signoff, top-s96-p7 |
| Hold at SS and FF | met | tile: sign-off passes (+5.7 ps); top: -10.2 ps at FF in sign-off on the routed top, 13 endpoints, the worst where tile B0's sample outputs reach the aligner's row registers with no cell between them (open) | tile-s96-signoff, top-s96-p7 |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane | benches, workload |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) | benches, workload |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed | tile-s96, tile-s96-route |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um | top-s96 |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 209.8 ps mean (220.6 max), 28.0 ps at SS | tile-s96-route |
| Root to tile clock pin | 245 ps (plan) | 232.1 to 249.5 ps on the routed eighth pass, extracted at SS (open; 251.5 ps on the seventh) | top-s96-p8 |
| Root to tile flop | at most 595 ps, skew 100 ps | 414.8 to 463.9 ps, skew 49.1 ps, flat on the routed top at SS | top-s96-p7 |
| Hub registers against tile flops (R1) | balanced | clk_core 0.7 ps and clk_reg 4.3 ps before the tile flops' mean of 440.2 ps, flat on the routed top at SS | top-s96-p7 |
| SLVT share | at most 32% per level | tile 13.6%, top 9.0%, both routed | tile-s96-route, top-s96-p7 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top 1.44% on VDD and 1.37% on VSS, an estimate with the SRAMs at 2.5 mW each | tile-s96-signoff, top-s96-p7 |
| East and west pin twins | equal offsets | 756 links, 0 apart | top-s96 |
| Model agreement | within 10 ps | on the routed eighth pass, with views swept to 320 ps transitions: setup within 6.4 ps and hold within 6.3 ps at SS, hold within 7.8 ps at FF, on 2,234 tile pins | top-s96-p8 |
| Flat timing | met | routed top: func setup -61.9 ps at SS, hold -11.9 ps at FF in both modes; shift at SS passes (open) | top-s96-p7 |
| Tile size | about 24,000 cells | 24,442 routed (96 segments) | tile-s96-route |
| Top own logic | about 15,000 cells, ceiling 30,000 | 39,717 at synthesis (open) | top-s96 |
| Coverage | 90% of lines and branches | tile 100% / 98.5%, top 99.4% / 97.7% | CI coverage |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30, 17 of 20; top 27 of 30, 19 of 20 | CI mutants |

## What is closed and what is open

The specification, the reference model, the RTL of both levels, the benches, the
constraints by mode and both flows are in place. **The tile is signed off**: one whole
sign-off run of the routed tile gave SIGNOFF PASS with all 27 checks passed
(`runs/tile_route.rst`), and its LEF and Liberty at SS, TT and FF are written from the
routed tile with extracted parasitics. The top has a designed clock tree (a tile trunk
from the notch corner, the hub's tree balanced to the tiles' flops, and trees of their own
for the port registers), which is balanced again on the global-route wires, and it is
routed to GDS (`runs/top_route.rst`). One whole `signoff run` of the routed top (run
top-s96-p7) gave SIGNOFF OPEN: 27 checks passed, among them DRC, LVS, routing, the static
IR drop (1.44% on VDD), the clocks' port skew and slew, gate-level simulation,
equivalence and crossings, and the two that failed, slack and electrical, stand in the
pending list. The root-to-flop clock check, the balance of the hub to the tiles, the SLVT
share and the scan shift through all ten chains pass on the routed top, and the pin twins
pass on the placed top. The repair on the routed database now reads the same setup slack
as sign-off within 2 ps.

An eighth pass (run top-s96-p8) was built from a clean checkout, tile included, with the
tiles' clock pins driven in pairs by row buffers, global routing's M7 estimate raised to
the extracted capacitance, and every failing endpoint repaired at global routing. The
tile came out identical and passed sign-off again. At the top, the hub stayed within
1.3 ps of the tiles' flops, the west tiles' clock pins came to 232 to 239 ps, and the tile
views, now swept to 320 ps transitions, agree with flat timing within 7.8 ps on every tile
pin. The repair at global routing, however, took the repeaters off the lane codes, and
the routed top reads -142.0 ps of setup, so it was not taken to a sign-off run. The
seventh pass stays the routed top that sign-off judged, and the targets table names the
run behind each figure. The flow now keeps the repeaters, balances the clock before it
raises the M7 estimate, and buffers the hold misses that repair leaves. A global route of
the eighth pass's tree with it met setup on every lane code and read -19.9 ps of setup (on
clock-gate enables) and +7.0 ps of hold (probe p16); no routed pass has been run with it.

The design as a whole is **not signed off**. These items are open:

- setup on the lane codes into tiles B0 and B1 (-69.5 ps in sign-off, -61.9 ps flat).
  Their last repeaters drive up to 176 um of M6 and M7, and their cells are already the
  fastest flavor, so they need stronger and new buffers and with them a new detailed
  route. A first attempt ended with 344 shorts and is recorded with the runs. Slew on
  3 pins is over 320 ps (worst 354.9 ps);
- hold at FF on 13 endpoints, the worst (-10.2 ps) where tile B0's sample outputs reach
  the aligner's row registers with no cell between them, then two of the loader's
  snapshot registers and one scan path, which need delay cells and the same kind of
  route;
- the tile clock pins at up to 249.5 ps from the root on the eighth pass, against the
  plan's 245 ps, where the east quarters keep two delay cells from the tree step;
- the top's own logic, at 39,717 cells against a ceiling of 30,000;
- 38 of the 96 entries of amplifier 2's table, which no 5-bit stage-3 code reads, and the
  four tile mutants on their write enables that no bench can see.

The open items stand in `signoff/pending`. RTL freeze is declared at commit `505e30c`,
the last commit that changed `rtl/`; a later RTL change needs a reason from a report, a
review finding or a failing test.

## Tools

The project needs the machine's sign-off command `signoff` (run `signoff help`), which
judges every level, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform and
fakeram macros, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Use

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks (the test command; 20 minutes on 15 cores beside a sign-off run and a routing run) |
| `make bench`, `make mutants`, `make coverage` | sign-off bench, mutant and coverage checks at both levels |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make tile-place`, `make tile-backend` | the tile through placement; then its tree, routing, GDS, checks and views |
| `make top-place`, `make top-final` | the top through placement; then its tree, routing, repair on the routed database and GDS |
| `make flat-timing view-agreement top-clock-check` | the checks of the routed hierarchy |
| `make signoff` | every level to GDS, sign-off of both and every check of the routed design (hours) |

The documents are in `doc/`, starting with `doc/index.rst`.
