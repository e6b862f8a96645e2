# Hudson-DBC

Hudson-DBC is the digital background calibration block of a dual-channel 8.5 GS/s
RF-sampling ADC. Each channel interleaves eight pipelined-SAR lanes, and each lane has a
tile that removes the lane's dither, inverts its two residue amplifiers through
interpolated tables, recombines the stages into a 16-bit sample and correlates the
inverted residues against the dither. A shared estimator in the top corrects the gain and
cubic term of all 32 amplifiers after each window and reloads the tables over two chains.
The block is hardened on ASAP7 at 1.0625 GHz as 16 copies of the tile `dbc_tile` and the
L-shaped top `hudson_dbc`.

<img src="runs/top_route_r21.png" width="480" alt="Routed top at 96 segments">

*The routed top of run top-s96-r21, the last routed top, drawn from its GDS with the tiles as
outlines and the M8 and M9 supply mesh left out: 16 tiles under the top's M7, the hub with its
two SRAMs, and the notch left free in the north-east for the sample-clock buffer. Its RTL is
that of the main branch before the estimator's head-write change.*

## Targets and results

The tile's figures come from run tile-s96-r15 (`runs/record.rst`), whose tile is unchanged
and was signed off again as tile-s96-r16, tile-s96-r22 and tile-s96-r23. The top's figures come from run
top-s96-r21 (`runs/top_mend_route.rst`), the layout of the hub's RTL before the estimator's
head-write change. It took run top-s96-r19's repaired database through the trunk balance,
reroute and trim of commit `c1b040e`, stage by stage, and passed the sign-off command and the
own checks of the routed hierarchy. It was not made by one uninterrupted `make signoff`, so it
is not signed off. Top figures that include an SRAM rest on the fakeram model (typical view
only, 2.5 mW each) and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 941.175 ps | met in every mode | tile +7.7 ps, top +64.9 ps (a snapshot index register into a count store of the estimator), at sign-off | r15, r21 |
| Hold at SS and FF | met | tile +5.7 ps, top +4.0 ps at FF, in func and shift, at sign-off | r15, r21 |
| Tile latency | at most 16 cycles, equal in every tile | 15 cycles in the tile, 16 at the top in every lane | benches |
| Throughput | 1 sample per tile per cycle, 16 in all | 1 (tile), 16 (top) | benches |
| Tile utilization | 60% | 59.7% at placement, 68.4% routed | r15 |
| Channels between tiles | at most 10 um | 9.834 to 9.960 um, 22 channels | r21 |
| Tile clock insertion, skew | at most 350 ps, 80 ps | 209.8 ps mean (220.6 max), 28.0 ps at SS | r15 |
| Root to tile clock pin | 245 ps, 20 ps apart (plan) | 231.4 to 241.6 ps, 10.2 ps apart, flat on the routed top at SS | r21 |
| Root to tile flop | at most 595 ps, skew 100 ps | 406.4 to 445.4 ps, skew 39.0 ps, flat at SS | r21 |
| Hub registers against tile flops (R1) | balanced | clk_core 3.2 ps after and clk_reg 6.5 ps before the tile flops' mean of 429.2 ps, flat at SS; sign-off's port skew of clk_core 31.3 ps at SS against 47.1 ps | r21 |
| SLVT share | at most 32% per level | tile 13.6%, top 7.8%, both routed | r15, r21 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.44% (10.41 mW); top 1.08% on VDD and 1.05% on VSS, an estimate with the SRAMs at 2.5 mW each | r15, r21 |
| East and west pin twins | equal offsets | 756 links, 0 apart | r21 |
| Model agreement | within 10 ps | on the routed top: setup within 6.11 ps and hold within 6.37 ps at SS, hold within 7.60 ps at FF, on 2,234 tile pins | r21 |
| Flat timing | met | routed top, both modes: setup +21.65 ps at SS, hold +3.96 ps at FF in func and +7.38 ps in shift | r21 |
| Tile size | about 24,000 cells | 24,442 placed and routed (96 segments) | r15 |
| Top own logic | about 40,000 cells (corrected from 15,000), size setting 30,000 | 39,078 at synthesis, against sign-off's bar of 45,000 | r21 |
| Coverage | 90% of lines and branches | tile 100% / 98.5%, top 99.4% / 98.0% | r15, r21 |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30, 17 of 20; top 27 of 30, 19 of 20 | r15, r21 |
| Outline | tile 5,950.4 um2, top 190,800 um2 | 5,950.4 um2 (77.328 by 76.95 um), 190,799.9 um2 (533.736 by 357.48 um) | r21 |

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `v1.0`. **Both levels are signed off**: the run of record gave
SIGNOFF PASS for `dbc_tile` (26 checks passed) and for `hudson_dbc` (28 checks
passed), and every own check of the routed hierarchy passed. The release runs of the sign-off command, which fail on any open item, gave `SIGNOFF PASS dbc_tile: 28 passed` and `SIGNOFF PASS hudson_dbc: 30 passed` on the run's databases, with the lock and record checks judged too, and `make handoff` wrote and checked the 18 files of the hand-off set. The release
notes are in `doc/release.rst` and the hand-off report in `doc/handoff.rst`.

These items stay open, each with its reason:

- amplifier 2's table at 96 segments has 38 entries that no 5-bit stage-3 code reads. They
  stay, since every amplifier has a table of `SEGMENTS` entries, and the four tile mutants
  on their write enables, with the top mutant on one of them, survive because no bench can
  see them. Three more top mutants cannot reach a port (`doc/verification.rst`);
- the hub is 39,717 cells at synthesis, near its corrected estimate of 40,000. An area
  recovery that reached 32,471 cells is kept as a patch (`runs/top_size.rst`) for a later
  rebuild;
- the top's global-route stage orders its hold buffers by the timer's pin handles, so it
  does not repeat exactly from run to run (21 of 392 buffers on other sites, with the same
  figures), and the flow's content stamps hash absolute paths, so a checkout in another
  folder rebuilds every stage. Both are kept as they are in this release, so that it
  rebuilds the flow of the signed-off databases (`runs/record.rst`);
- no device-level LVS (the kit has none for these cells), DRC on the 389 of the top's
  1,944 windows that sign-off draws, no scan test patterns, and a top timing model with
  scalar checks and late clock-to-output only. Figures that rest on the SRAM model are
  estimates.

RTL freeze of release 1.0 is at commit `505e30c`.

## After release 1.0

The main branch holds three changes to the hub's RTL that release 1.0 does not have. The
register port now drives its readies and valids low as soon as `rst_reg_n` falls, as AXI
requires of a slave in reset, so no response of a cancelled transaction appears after a
short reset. A window that ends during snapshot collection now replaces the window being
collected and is no longer mixed with it, and DROPPED counts one for every window that ends
while the estimator is busy. A GINV or CUBIC write that the estimator serves at the parked ring
head during collection is now stored, where before a write to amplifier 5 or 21 accepted from
about 20 to 5 cycles ahead of a window's strobe was answered with OKAY and lost. The tile is
unchanged. The top's benches, coverage and mutants pass on this RTL (CI), the bench's
`estwrite` run included.

**The top with these changes is not signed off, and the delivered layout of the top still
loses such writes.** The delivered top is the layout of run top-s96-r21, of commit `c1b040e`
(RTL before the head-write change). It gave `SIGNOFF PASS hudson_dbc: 29 passed`, DRC and LVS among them, and passed every
own check of the routed hierarchy (table above), but it continued run top-s96-r19's repaired
database through the sizing, reroute and trim stages one by one, so it is not signed off either.
`make handoff TOP_FLOW_VARIANT=r21` writes the hand-off set from it (`doc/handoff.rst`).

`make signoff` from a fresh clone of commit `8a18246` (run top-s96-r23) signed off the tile
again and stopped in the top's reroute stage with 37 routing violations. Commit `a21cd7d`
mends the cause. Run on with it from the same build folder (top-s96-r23s, not a clean run),
the top met timing at its final report (setup +28.1 ps at SS, hold +5.2 ps at FF, no pin over
the slew limit) and passed every check of the sign-off command except `record`, which compares
the figures with those recorded from r21, and every own check. That layout, of commit
`a21cd7d` on r23's routed database of `8a18246`, is the last finished layout of the top. It is
put together from two runs, so it is not signed off and not handed off. The run record is
`runs/top_record_r23.rst`, and the miss stands in `signoff/pending` until one uninterrupted
`make signoff` of the main branch gives SIGNOFF PASS at both levels.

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
| `make signoff` | every level to GDS, sign-off of both and every check of the routed design (about 5 hours) |
| `make handoff` | the views of both levels for chip integration in `build/handoff`, with their manifest and checks |
| `make tile-picture` | the routed tile with its cells coloured by unit |

The documents are in `doc/`, starting with `doc/index.rst`.
