=============
Design review
=============

The plan of Hudson-DBC was reviewed before any design work, by reading and
arithmetic against the requirements. Each finding has a failing case that
can be worked through by hand. The plan was then fixed, and the interfaces
and arithmetic that followed were reviewed the same way before the RTL.
R1 to R9 and the one finding left unchanged come from the plan's review,
S1 to S7 from the second one. Bench runs are named by their ``+test``
value. The bench runs named here pass at 96 segments; runs are recorded
under ``runs/``. A run marked planned has not been made yet, and it does
not cover its finding so far.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Port budgets are counted from the mean arrival at the top's own
       registers. With those near the root (about 245 ps) and the tile
       flip-flops at about 550 ps, the dither output needs 1,095 ps
       against 828 ps. The hub-to-tile links fail hold by the same
       offset.
     - High
     - Every register on both clocks is balanced to the mean arrival at
       the tile flip-flops. The budget table includes clock-to-output.
     - Routed top, run top-s96-r15, flat with extracted parasitics at
       SS: the hub's ``clk_core`` and ``clk_reg`` flops 11.6 ps after
       and 4.4 ps before the tile flops' mean of 400.8 ps, after the
       clock was balanced again on the global-route wires. Port and link
       timing passes in sign-off at SS, TT and FF, and flat timing
       passes in both modes
   * - R2
     - Twice 941.176 ps is 1882.352 ps, not 1882.35 ps. The difference is
       above the timer's tolerance, so every crossing from ``clk_reg`` to
       ``clk_core`` is timed against 2 fs and fails setup.
     - High
     - Periods of 941.175 ps and 1882.35 ps, exactly 2:1 and each a
       little shorter than the true period.
     - Early sign-off of the top (``make early-top``): both periods
       accepted, no STA-1010. The top after its clock tree (run
       top-s96-v2) times the crossings at one core period, with setup at
       +19.1 ps over all paths
   * - R3
     - A collect command taken by each tile on arrival reaches tile p one
       cycle after tile p-1, so neighbours send their snapshot words at
       the same time. The hub receives 30 of 128 words and solves 28 of
       the 32 amplifiers from wrong data.
     - High
     - All tiles load their snapshots on the same aligned strobe cycle,
       and the tiles of a channel shift in lockstep as one 128-word
       register.
     - Tile bench ``snapshot``; top bench ``workload``, whose estimator
       results match the model in every window
   * - R4
     - Four tiles of 72 um and four channels of 10 um make 328 um, which
       leaves a channel on one side only. The row-0 code pins or the
       row-3 sample pins lie on the block edge, and the chain turns have
       no room.
     - High
     - A 10 um ring around the tile grid, 502 by 338 um. The notch corner
       then falls at (251, 169) um, in the middle of a channel.
     - Top floorplan check (``make top-check``) and channel check
       (``make top-placed-check``) on run top-s96
   * - R5
     - 16 tables of 64 entries fill a 256 x 64 SRAM, so the 16 inverse
       gains wrap onto amplifier 0's entries. The macro has no write
       mask, so a one-entry write destroys three neighbours. At k = 63
       the even bank needs index 32, and a 5-bit index reads entry 0.
     - High
     - The SRAM holds tables only and is written a whole word at a
       time. Inverse gains, weights, seeds and delays are hub registers.
       The last segment continues the slope of the two entries below it.
     - Tile bench ``cubic`` for the last segment, top bench ``workload``
       and ``regmap`` for the SRAM window
   * - R6
     - At 96 segments, collection (140 cycles), rebuild (1,536) and load
       (1,552) in series leave 272 cycles for the solve, and the total
       passes 4,096 cycles. Every second shortest window is dropped.
     - Medium
     - The loader sends each entry in the cycle the estimator produces
       it, so rebuild and load overlap and the whole schedule fits the
       shortest window at 96 segments.
     - Top bench ``workload`` at 2\ :sup:`12` windows and 96 segments,
       which checks that no window is dropped
   * - R7
     - One dither delay serves both amplifiers. In a pipelined lane
       amplifier 1 works on sample n while amplifier 2 works on sample
       n-1, so one of the removals subtracts an unrelated dither and its
       correlation tends to zero.
     - Medium
     - A delay of 1 to 8 cycles for each amplifier.
     - Tile bench ``delays``
   * - R8
     - The core is taken as ready at reset release. For about 2,150
       cycles the tables hold random values while the nominal load runs,
       the correlators accumulate through them, and the first shortest
       window installs wrong tables while ``smp_valid`` is high. An AXI
       write to the SRAM window just after release races the nominal
       write.
     - Medium
     - The core is ready only when the nominal load is complete. Until
       then the correlators are clear, the window counter stopped,
       ``smp_valid`` low and core-side AXI accesses end in SLVERR.
     - Top bench ``workload`` and ``reset``
   * - R9
     - The sample outputs leave 941 - 470 - 28 = 443 ps inside the
       block. Clock-to-output (103 ps for ``SDFHx1``, RVT, at SS) and
       350 ps of wire, derated by 5%, need 476 ps.
     - Medium
     - The aligner's output registers stand in a row along the north
       edge, and the top's share is 280 ps with clock-to-output.
     - Output registers placed next to their pins on run top-s96, and
       clocked from a tree of their own, which the balance at global
       routing moves to the clock's midway mean and the routed repair
       moves again by flavor swaps. On run top-s96-r15 sign-off's port
       skew of ``clk_core`` is 11.8 ps at SS (47.1 ps allowed), and the
       sample outputs pass their budget at every corner
   * - Not changed
     - Setting ``SEGMENTS`` to come nearest 24,000 cells per tile was
       read as adding logic to reach a size.
     - None
     - The requirements name 32 to 96 segments as the accepted sizing
       range, and each added segment makes the inverse finer. R6 and
       the hub's 154 um height (a 256 x 128 SRAM is 84 um tall) let 96
       segments fit.
     - First tile synthesis: 17,417 cells at 64 segments and 20,506 at
       96, so ``SEGMENTS`` is 96 (run record tile_sizing)

Review of the interfaces and arithmetic
=======================================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - The correlation of the amplifier output before inversion gives, at
       each dither amplitude, a slope that includes the cubic term times
       the input signal's power. The gain estimate then moves with the
       signal, and a full-scale tone and a small signal install different
       tables.
     - High
     - The correlators take the inverted, scaled residue before dither
       removal, and the estimator closes the loop. The loop settles where
       both amplitude ratios are 1, whatever the signal power.
     - Model run at two signal levels (run record
       calibration_signal_power): the gain settles within 0.2% with a
       sine and with an idle input
   * - S2
     - A reset that enters the hub asynchronously can change a signal
       between the domains in mid-cycle while the other domain keeps
       running, which then captures half a handshake. The ASAP7 scan
       flip-flops have no asynchronous clear either.
     - High
     - The release of each reset passes through its synchronizer, and
       every signal between the domains has a synchronous reset, so it
       changes only on clock edges. The register reset clears at once only
       the port's ready and valid flip-flops, which do not cross.
     - Top bench ``reset``, each reset alone in mid-traffic with an access
       in the first cycle after it, a read and a write response held
       through a three-cycle ``rst_reg_n``, and the four-state reset
       simulation (``make xcheck-top``)
   * - S3
     - A software table load that starts during a rebuild interleaves its
       chain words with the rebuild's, so the tiles end with a mix of two
       tables.
     - High
     - The two loads are exclusive. A software load waits for the end of
       the rebuild's load, and a rebuild waits for the end of a software
       load (the window is counted as dropped when that makes it too
       late). At 96 segments a rebuild behind a software load still ends
       within about 3,500 cycles.
     - Top bench ``workload`` and ``regmap``
   * - S4
     - ``jesd_sysref`` has no clock and no budget. Left unconstrained, it
       fails the check for unconstrained endpoints. Taken as asynchronous,
       its synchronizer leaves one cycle of uncertainty in the multiblock
       phase, which breaks deterministic latency.
     - Medium
     - ``jesd_sysref`` is synchronous to ``clk_core``, captured by one
       flip-flop, with 375 ps of input delay like the lane codes.
     - Top bench ``sysref``; its budget in the early sign-off of the top
       (``make early-top``)
   * - S5
     - An AXI write of two entries reads the SRAM word, changes it and
       writes it back. An estimator write to the same word between the
       read and the write-back is lost.
     - Medium
     - The read-modify-write is atomic. An estimator word that arrives
       meanwhile waits in a one-word buffer and is written afterwards,
       so the estimator's entries win.
     - Top bench ``workload``
   * - S6
     - With the core settings in ``clk_reg`` registers, ``rst_reg_n``
       alone returns the weights, seeds, delays and window length to
       their reset values while the core keeps running, so a register
       reset changes the samples.
     - Medium
     - Core settings live in ``clk_core`` registers. Only ``rst_core_n``
       resets them and only a completed AXI write changes them.
     - Top bench ``reset``
   * - S7
     - Amplifier 2 sees only the 32 values of the 5-bit stage-3 code.
       With binary stage-3 weights each value falls at the start of an
       odd segment (f = 0), so the even bank and the interpolation
       multiplier of amplifier 2 are never used.
     - Medium
     - Sub-radix-2 stage-3 weights, so f is never 0 and both banks and
       the interpolation serve. At 96 segments the 32 values fall in 30
       segments and read 58 of the 96 entries of table 2. The other 38
       entries are still open: no input reads them, and mutants on them
       survive.
     - Tile bench ``nominal`` and ``cubic``
