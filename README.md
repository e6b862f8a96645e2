# Hudson-DBC

Hudson-DBC is the digital background calibration block of a dual-channel 8.5 GS/s
RF-sampling ADC. Each channel interleaves eight pipelined-SAR lanes, and each lane has a
tile that removes the lane's dither, inverts its two residue amplifiers through
interpolated tables, recombines the stages into a 16-bit sample and correlates the
inverted residues against the dither. A shared estimator in the top corrects the gain and
cubic term of all 32 amplifiers after each window and reloads the tables over two chains.
The block is hardened on ASAP7 at 1.0625 GHz as 16 copies of the tile `dbc_tile` and the
L-shaped top `hudson_dbc`.

<img src="runs/top_place_small.png" width="480" alt="Placed top at 96 segments">

*The top at placement (run top-s96): 16 tiles, the hub with its two SRAMs, and the notch
left free in the north-east for the sample-clock buffer.*

## Targets and results

The figures come from the runs named in the last column, recorded under `runs/`
(`runs/runs.rst`), on the commits given there. Bench figures are from the commit this
README was last changed in. No figure rests on the SRAM model yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile: sign-off slack passes, +12.5 ps own extraction; top: +33.0 ps at placement, ideal clocks | tile-s96-route, top-s96 |
| Hold at SS and FF | met | tile: sign-off slack passes; own extraction -6.3 ps at FF on 4 reset-path endpoints | tile-s96-route |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane | benches, workload |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) | benches, workload |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed | tile-s96, tile-s96-route |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um | top-s96 |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 167.3 ps, 16.2 ps | tile-s96-route |
| Root to tile flop | at most 595 ps, skew 100 ps | not built yet | |
| SLVT share | at most 32% per level | tile 13.6% routed, top 10.3% at synthesis | tile-s96-route, CI |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top not measured yet | tile-s96-route |
| East and west pin twins | equal offsets | 756 links, 0 apart | top-s96 |
| Model agreement, flat timing | within 10 ps | not run yet | |
| Tile size | about 24,000 cells | 24,442 routed (96 segments) | tile-s96-route |
| Top own logic | about 15,000 cells, ceiling 30,000 | 39,717 at synthesis (open) | top-s96 |
| Coverage | 90% of lines and branches | tile 100% / 98.5%, top 99.4% / 97.7% | coverage runs |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30, 17 of 20; top 26 of 30, 19 of 20 | CI mutants runs |

## What is closed and what is open

The specification, the reference model, the RTL of both levels, the benches, the
constraints by mode and both flows are in place. Both levels reach a placed database on
designed floorplans, and the tile is routed to GDS with its LEF and Liberty at SS, TT and
FF. The design is **not signed off**. Open:

- the top's clock tree, routing and GDS, and its sign-off run;
- the tile's full sign-off run in one piece: every check (slack, clocks, sdc,
  constrained, exceptions, crossings, drc, lvs, equiv, routing, rtl, grid, gatesim,
  power, ir, bench and mutants) has passed, but in separate runs;
- flat timing, model agreement, root-to-flop insertion and IR drop at the top;
- the top's own logic, at 39,717 cells against a ceiling of 30,000;
- 38 of the 96 entries of amplifier 2's table, which no 5-bit stage-3 code reads.

RTL freeze has not been declared.

## Tools

The project needs the machine's sign-off command `signoff` (run `signoff help`), which
judges every level, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform and
fakeram macros, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Use

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks (the test command; 18 minutes on 15 cores) |
| `make bench`, `make mutants` | sign-off bench and mutant checks at both levels |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make tile-place`, `make tile-final`, `make tile-views` | the tile through placement, routing, and its views |
| `make top-synth top-place top-check` | the top through placement, and its floorplan check |

The documents are in `doc/`, starting with `doc/index.rst`.
