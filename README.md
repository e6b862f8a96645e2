# Hudson-DBC

Hudson-DBC is the digital background calibration block of a dual-channel 8.5 GS/s
RF-sampling ADC. Each channel interleaves eight pipelined-SAR lanes, and each lane has a
tile that removes the lane's dither, inverts its two residue amplifiers through
interpolated tables, recombines the stages into a 16-bit sample and correlates the
inverted residues against the dither. A shared estimator in the top corrects the gain and
cubic term of all 32 amplifiers after each window and reloads the tables over two chains.
The block is hardened on ASAP7 at 1.0625 GHz as 16 copies of the tile `dbc_tile` and the
L-shaped top `hudson_dbc`.

<img src="runs/top_route_r24.png" width="480" alt="Routed top at 96 segments">

*The routed top of run top-s96-r24, the run of record, drawn from its GDS with the tiles as
outlines and the M8 and M9 supply mesh left out: 16 tiles under the top's M7, the hub with its
two SRAMs, and the notch left free in the north-east for the sample-clock buffer.*

## Targets and results

Both levels are signed off. One uninterrupted `make signoff SIGNOFF_RECORD=--record` from a
fresh clone of commit `f3f02ac` (runs tile-s96-r24 and top-s96-r24, `runs/top_record_r24.rst`)
gave `SIGNOFF PASS dbc_tile: 27 passed` and `SIGNOFF PASS hudson_dbc: 29 passed`, and every own
check of the routed hierarchy passed. The figures below come from that run, and
`runs/signoff.csv` holds the ones that the sign-off command records. The tile repeated the
figures of tile-s96-r15 exactly. Top figures that include an SRAM rest on the fakeram model
(typical view only, 2.5 mW each) and are estimates.

| Target | Specification | Measured in r24 |
|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile +7.7 ps, top +24.7 ps (an estimator count register into a count store), at sign-off |
| Hold at SS and FF | met | tile +5.7 ps, top +6.8 ps, both at FF in func and shift, at sign-off |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane (benches) |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) (benches) |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um, 22 channels |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 209.8 ps mean (220.6 max), 28.0 ps at SS |
| Root to tile clock pin | 245 ps, 20 ps apart (plan) | 221.6 to 227.5 ps, 8.8 ps apart, flat on the routed top at SS |
| Root to tile flop | at most 595 ps, skew 100 ps | 393.0 to 432.2 ps, skew 39.2 ps, flat at SS |
| Hub registers against tile flops (R1) | balanced | clk_core 13.4 ps and clk_reg 29.7 ps before the tile flops' mean of 415.4 ps, flat at SS; sign-off's port skew of clk_core 21.8 ps at SS against 47.1 ps |
| SLVT share | at most 32% per level | tile 13.6%, top 7.8%, both routed |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top 1.29% on VDD and 1.18% on VSS, an estimate with the SRAMs at 2.5 mW each |
| East and west pin twins | equal offsets | 756 links, 0 apart |
| Model agreement | within 10 ps | setup within 6.43 ps and hold within 6.44 ps at SS, hold within 7.79 ps at FF, on 2,234 tile pins |
| Flat timing | met | setup +21.65 ps at SS, hold +6.83 ps at FF, in func and shift |
| Tile size | about 24,000 cells | 24,442 placed and routed (96 segments) |
| Top own logic | about 40,000 cells (corrected from 15,000), size setting 30,000 | 39,268 at synthesis, against sign-off's bar of 45,000 |
| Coverage | 90% of lines and branches | tile 100% / 98.5%, top 99.6% / 98.4% |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30, 17 of 20; top 27 of 30, 19 of 20 |
| Outline | tile 5,950.4 um2, top 190,800 um2 | 5,950.4 um2 (77.328 by 76.95 um), 190,799.9 um2 (533.736 by 357.48 um) |

The top bench gained three register-path checks after the run (commit `a37c663`, testbench
only). The release runs below judged the run's databases with them.

## Release 1.1

Release 1.1 is the commit that adds this section. `make signoff` of commit `f3f02ac` signed
off both levels (above), and `make handoff` in that run's folder wrote and checked the
18 files of the hand-off set. The release runs of the sign-off command (`--release`, which
fails on any open item and compares the figures with `runs/signoff.csv`), on the run's
databases with the bench of `a37c663` and an empty `signoff/pending`, gave
`SIGNOFF PASS dbc_tile: 28 passed` and `SIGNOFF PASS hudson_dbc: 30 passed`. The release notes are in `doc/release.rst` and the hand-off report in
`doc/handoff.rst`. Against release 1.0 the hub's RTL has three changes, the tile none:

- the register port drives its readies and valids low as soon as `rst_reg_n` falls, as AXI
  requires of a slave in reset;
- a window that ends during snapshot collection replaces the window being collected, and
  DROPPED counts one for every window that ends while the estimator is busy;
- a GINV or CUBIC write that the estimator serves at the parked ring head during collection
  is stored (release 1.0 answered such a write to amplifier 5 or 21 with OKAY and lost it).

The `estwrite` run that covers the last change passes at 96 segments in the sign-off bench and
at 32 segments apart (`runs/top_record_r24.rst`).

These items stay open, each with its reason:

- amplifier 2's table at 96 segments has 38 entries that no 5-bit stage-3 code reads. They
  stay, since every amplifier has a table of `SEGMENTS` entries, and the four tile mutants
  on their write enables, with the top mutant on one of them, survive because no bench can
  see them. Three more top mutants cannot reach a port (`doc/verification.rst`);
- the hub is 39,268 cells at synthesis, near its corrected estimate of 40,000. An area
  recovery that reached 32,471 cells is kept as a patch (`runs/top_size.rst`) for a later
  rebuild;
- the top's global-route stage orders its hold buffers by the timer's pin handles, so it
  does not repeat exactly from run to run, and the flow's content stamps hash absolute paths,
  so a checkout in another folder rebuilds every stage;
- no device-level LVS (the kit has none for these cells), DRC on the 389 of the top's
  1,944 windows that sign-off draws, no scan test patterns, and a top timing model with
  scalar checks and late clock-to-output only. Figures that rest on the SRAM model are
  estimates.

## Release 1.0

Release 1.0 signed off both levels from commit `bb5c078` (runs tile-s96-r15 and top-s96-r15,
`runs/record.rst`), with SIGNOFF PASS for `dbc_tile` and `hudson_dbc` and every own check
passed. RTL freeze of release 1.0 is at commit `505e30c`. Its top loses the GINV and CUBIC
writes described above, and its register port keeps a waiting response valid for up to four
`clk_reg` edges into a reset.

## Tools

The project needs the machine's sign-off command `signoff` (run `signoff help`), which
judges every level, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform and
fakeram macros, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Use

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks, through the top's floorplan (the test command; 19 minutes on 15 cores) |
| `make bench`, `make mutants`, `make coverage` | sign-off bench, mutant and coverage checks at both levels |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make tile-place`, `make tile-backend` | the tile through placement; then its tree, routing, GDS, checks and views |
| `make top-place`, `make top-final` | the top through placement; then its tree, routing, repair on the routed database and GDS |
| `make top-floorplan-check` | the top's floorplan rules before placement, as CI checks them |
| `make flat-timing view-agreement top-clock-check` | the checks of the routed hierarchy |
| `make signoff` | every level to GDS, sign-off of both and every check of the routed design (about 4 hours on 15 cores) |
| `make handoff` | the views of both levels for chip integration in `build/handoff`, with their manifest and checks |
| `make tile-picture` | the routed tile with its cells coloured by unit |

The documents are in `doc/`, starting with `doc/index.rst`.
