# Hudson-DBC

Hudson-DBC is the digital background calibration block of a dual-channel 8.5 GS/s
RF-sampling ADC. Each channel interleaves eight pipelined-SAR lanes, and each lane has a
tile that removes the lane's dither, inverts its two residue amplifiers through
interpolated tables, recombines the stages into a 16-bit sample and correlates the
residues against the dither. A shared estimator in the top solves the gain and cubic
term of all 32 amplifiers after each window and reloads the tables over two chains.
The block is hardened on ASAP7 at 1.0625 GHz as 16 copies of the tile `dbc_tile` and the
L-shaped top `hudson_dbc`.

<img src="runs/top_place_s64.png" width="480" alt="Placed top at 64 segments">

*The top at placement (run top-s64): 16 tiles, the hub with its two SRAMs, and the notch
left free in the north-east.*

## Targets and results

The figures come from the runs named in the last column, recorded under `runs/`.
SRAM-based figures rest on the macro's typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941.175 ps (1.0625 GHz), SS 0.63 V 100 C | tile setup WNS +21.2 ps at placement, ideal clock | tile-s96 |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles | tile bench, workload |
| Throughput | 1 sample per tile per cycle, 16 at the top | 1 per cycle (tile) | tile bench, workload |
| Tile utilization | 60% | 59.7% | tile-s96 |
| SLVT share | at most 32% per level | 16.0% (tile) | tile-s96 |
| Tile size | about 24,000 cells | 19,683 placed cells at 96 segments | tile-s96 |
| Top own logic | about 15,000 cells, ceiling 30,000 | 37,323 at 64 segments (open) | top-s64 |
| Top setup | within 5% of the period at placement | -162.5 ps before repair (open) | top-s64 |
| Clock insertion, skew, IR drop, hold | see the specification | not yet run | |

## What is closed and what is open

This is the trial netlist. The specification, the reference model, the RTL of both
levels, the benches and the constraints are in place, and both levels reach a placed
database. The design is not signed off. Clock trees, routing, GDS, the tile's views and
the full sign-off runs come next. The top's own logic is over its planned size, and its
loader path misses timing at placement.

## Tools

The project needs the machine's sign-off command `signoff` (run `signoff help`), which
judges every level, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks (the test command) |
| `make bench` | sign-off lock, design and bench checks at both levels |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make tile-place`, `make top-place` | each level through placement |

The documents are in `doc/`, starting with `doc/index.rst`.
