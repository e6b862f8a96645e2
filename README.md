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

*The routed top (run top-s96-r11), drawn from its GDS with the tiles as outlines and the M8 and M9
supply mesh left out: 16 tiles under the top's M7, the hub with its two SRAMs,
and the notch left free in the north-east for the sample-clock buffer.*

## Targets and results

The figures come from the runs named in the last column, recorded under `runs/`
(`runs/runs.rst`), on the commits given there. Bench figures are from the commit this
README was last changed in. Top figures that include an SRAM rest on the fakeram model
(typical view only, 2.5 mW each) and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile: sign-off passes (+7.7 ps); top: +34.3 ps in sign-off's slack check on the routed top | tile-s96-signoff, top-s96-r11 |
| Hold at SS and FF | met | tile: sign-off passes (+5.7 ps); top: -27.7 ps at FF (23 endpoints) and -12.9 ps at TT (5) in sign-off's slack check on the routed top, the worst on scan hops from the aligner's row registers into the estimator (open) | tile-s96-signoff, top-s96-r11 |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane | benches, workload |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) | benches, workload |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed | tile-s96, tile-s96-route |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um | top-s96 |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 209.8 ps mean (220.6 max), 28.0 ps at SS | tile-s96-route |
| Root to tile clock pin | 245 ps, 20 ps apart (plan) | 203.0 to 216.8 ps, 13.8 ps apart, flat on the routed top at SS | top-s96-r11 |
| Root to tile flop | at most 595 ps, skew 100 ps | 377.8 to 421.3 ps, skew 43.5 ps, flat on the routed top at SS | top-s96-r11 |
| Hub registers against tile flops (R1) | balanced | clk_core 9.8 ps after and clk_reg 13.9 ps before the tile flops' mean of 400.2 ps, flat on the routed top at SS | top-s96-r11 |
| SLVT share | at most 32% per level | tile 13.6%, top 9.0%, both routed | tile-s96-route, top-s96-r11 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top 1.16% on VDD and 1.54% on VSS, an estimate with the SRAMs at 2.5 mW each | tile-s96-signoff, top-s96-r11 |
| East and west pin twins | equal offsets | 756 links, 0 apart | top-s96 |
| Model agreement | within 10 ps | on the routed top, with views swept to 320 ps transitions: setup within 6.3 ps and hold within 6.4 ps at SS, hold within 7.7 ps at FF, on 2,234 tile pins | top-s96-r11 |
| Flat timing | met | routed top: setup met at SS in both modes; hold -27.7 ps at FF in func and -10.8 ps in shift (open) | top-s96-r11 |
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
routed to GDS (`runs/top_route.rst`).

The latest routed top is the eleventh pass (run top-s96-r11). Its lane codes and dither
outputs get one repeater in every channel they cross, and the global router is given M8
at no capacity as its top layer, since with M7 on top it blocks M7 over every tile and
had sent the lane codes round the tiles on M3. With the codes straight on M7 over the
tiles, setup is met on the extracted top (+34.3 ps in sign-off's slack check) and no pin
misses the slew limit. One whole `signoff run` of it passed 26 checks, among them DRC,
LVS and the static IR drop, and left slack and the port skew of `clk_core` open. The top clock check, the view agreement, the SLVT share and the
scan shift through all ten chains pass on it, and flat timing meets setup in both modes.

The design as a whole is **not signed off**. These items are open:

- hold on 23 endpoints at FF (-27.7 ps) and 5 at TT (-12.9 ps), in both modes. The worst
  are scan hops from the aligner's row registers to the estimator's difference registers,
  whose clock arrives 76 ps later at FF, and they need hold cells before detailed routing;
- port skew of `clk_core` at SS (50.4 ps against 47.1 ps): the aligner's row registers
  arrive 50 ps before the mean on the extracted wires, which is also why the scan hops out
  of the row miss hold;
- flat timing, which misses hold at FF by 27.7 ps in func on the same scan hops and by
  10.8 ps in shift, where tile B0's upstream chain output reaches the loader;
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
