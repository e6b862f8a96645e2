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

*The routed top (run top-s96-p24), drawn from its GDS with the tiles as outlines and the M8 and M9
supply mesh left out: 16 tiles under the top's M7, the hub with its two SRAMs,
and the notch left free in the north-east for the sample-clock buffer.*

## Targets and results

The figures come from the runs named in the last column, recorded under `runs/`
(`runs/runs.rst`), on the commits given there. Bench figures are from the commit this
README was last changed in. Top figures that include an SRAM rest on the fakeram model
(typical view only, 2.5 mW each) and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile: sign-off passes (+7.7 ps); top: sign-off passes (+33.8 ps) | tile-s96-r13, top-s96-p24 |
| Hold at SS and FF | met | tile: sign-off passes (+5.7 ps); top: sign-off passes (+2.6 ps at FF, in func and shift) | tile-s96-r13, top-s96-p24 |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane | benches, workload |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) | benches, workload |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed | tile-s96, tile-s96-route |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um | top-s96 |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 209.8 ps mean (220.6 max), 28.0 ps at SS | tile-s96-route |
| Root to tile clock pin | 245 ps, 20 ps apart (plan) | 203.2 to 218.3 ps, 15.1 ps apart, flat on the routed top at SS | top-s96-p24 |
| Root to tile flop | at most 595 ps, skew 100 ps | 378.0 to 422.8 ps, skew 44.7 ps, flat on the routed top at SS | top-s96-p24 |
| Hub registers against tile flops (R1) | balanced | clk_core 11.0 ps after and clk_reg 5.3 ps before the tile flops' mean of 401.1 ps, flat on the routed top at SS; sign-off's port skew of clk_core 11.7 ps at SS against 47.1 ps | top-s96-p24 |
| SLVT share | at most 32% per level | tile 13.6%, top 8.9%, both routed | tile-s96-r13, top-s96-p24 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top 1.16% on VDD and 1.55% on VSS, an estimate with the SRAMs at 2.5 mW each | tile-s96-r13, top-s96-p24 |
| East and west pin twins | equal offsets | 756 links, 0 apart | top-s96 |
| Model agreement | within 10 ps | on the routed top, with views swept to 320 ps transitions: setup within 6.2 ps and hold within 6.4 ps at SS, hold within 7.5 ps at FF, on 2,234 tile pins | top-s96-p24 |
| Flat timing | met | routed top: met in both modes, setup +21.7 ps at SS, hold +2.6 ps at FF in func and +3.1 ps in shift | top-s96-p24 |
| Tile size | about 24,000 cells | 24,442 routed (96 segments) | tile-s96-route |
| Top own logic | about 15,000 cells, ceiling 30,000 | 39,717 at synthesis (open) | top-s96 |
| Coverage | 90% of lines and branches | tile 100% / 98.5%, top 99.4% / 97.7% | CI coverage |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30, 17 of 20; top 27 of 30, 19 of 20 | CI mutants |

## What is closed and what is open

The specification, the reference model, the RTL of both levels, the benches, the
constraints by mode and both flows are in place. **Both levels pass sign-off.** One whole
sign-off run of the routed tile gave SIGNOFF PASS with 28 checks passed
(`runs/tile_route.rst`), and its LEF and Liberty at SS, TT and FF are written from the
routed tile with extracted parasitics, one corner a session. The top has a designed clock
tree (a tile trunk from the notch corner, the hub's tree balanced to the tiles' flops, and
trees of their own for the port registers), which is balanced again on the global-route
wires and, for the sample row, once more on the routed wires by threshold-flavor swaps.

The signed-off top is run top-s96-p24: the thirteenth pass's routed database with the
routed repair of commit `3b0e04b` (`runs/top_route.rst`). Both levels were built from a
clean build folder in one session, and one whole `signoff run` of the top gave SIGNOFF
PASS. The top clock check, the view agreement, flat timing in both modes, the SLVT share
and the scan shift through all ten chains pass on it. The top's own logic is still over
the plan's ceiling.

A whole rebuild with `make signoff` on another machine (the fourteenth pass) gave the
tile SIGNOFF PASS with the same figures and repeated the top's global route exactly, but
detailed routing left one short and the routed top one slew miss. Two stages now repair
both on the routed database (a reroute of the violating nets and a flavor swap of the
slow driver). Their database, run top-s96-p25, passes the own checks, and one whole `signoff run` of
it gave SIGNOFF PASS with 29 checks (setup +35.9 ps at SS, hold +3.8 ps at FF).

These items stay open:

- the top's own logic, at 39,717 cells against the plan's ceiling of 30,000. A first
  attempt took it to 32,471 cells at synthesis and is kept as a patch
  (`runs/top_size.rst`);
- one uninterrupted `make signoff` through the new repair stages (run top-s96-p25 applied
  them to the rebuild's routed database afterwards);
- 38 of the 96 entries of amplifier 2's table, which no 5-bit stage-3 code reads, and the
  four tile mutants on their write enables that no bench can see.

The first item stands in `signoff/pending`. RTL freeze is declared at commit `505e30c`,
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
| `make handoff` | the views of both levels for chip integration in `build/handoff`, with their manifest and checks |

The documents are in `doc/`, starting with `doc/index.rst`.
