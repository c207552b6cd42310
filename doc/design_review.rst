.. ============================================================================
.. design_review.rst : Malawi-BF plan review findings and their cover
.. ============================================================================

==============================
Malawi-BF design review record
==============================

1 Scope
=======

The architecture plan was reviewed against the requirements before any RTL
was written, by reading only. Each finding gives a case that fails on the
plan as it stood, its severity, the change made and the test or run that
covers it. Findings R14 to R16 come from a second reading of the plan, R17 to R21 from the review of the second floorplan, which replaced the first after it failed at global route, and R22 to R28 from the review of the floorplan as built where it departs from that plan. The
last column names a run (``+test=NAME``) of the top-level testbench, a flow
stage, a check script or a run record in runs/. A cover marked open has not
passed yet.

2 Findings
==========

The findings and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Change
     - Cover
   * - R1
     - The row stack (1,440.6 um) did not fit a 1.6:1 core of 46% (1,430 um high).
     - Serious
     - Core height from the stack, width from 46% of the synthesized cell area (specification 9).
     - Floorplan check (outline, utilization), run R02
   * - R2
     - Solver, covariance engine and weight controller did not fit the channel (0.18 mm2 of cells in 0.11 to 0.16 mm2).
     - Serious
     - Solver in the east zone beside the factor SRAMs, region loads reported at placement.
     - Region report of the placement stage, runs R02, R04 and R07 (band and channel at 66% in R07: open)
   * - R3
     - 25 um gaps in row M carried more nets than their tracks.
     - Serious
     - 60 um gaps in rows M and S and one in row N, channel raised to 87 um.
     - Runs R04 and R08 (29,177 overflow, row M's first gap at 193 nets for 182 tracks). Not closed on the first floorplan, which the second replaced (R17)
   * - R4
     - A reset of one domain alone raised a false transfer, sent direction 0 or lost commands.
     - Serious
     - Resets synchronized into both domains, each domain taking the other's reset only as a synchronized level, held words without reset, direction held and resent, commands refused during a core reset.
     - ``sweep_core``, ``sweep_servo``, ``servo``, reset crossing unit testbench with its own delay on each synchronizer's clear
   * - R5
     - The active page was undefined after a reset, and a reset could cut a write short.
     - Serious
     - Valid flag per page, invalid beams sent as 0 with status, SRAM selects and writes from synchronously reset flops.
     - ``resets``; gate-level runs from random starts not run yet (open)
   * - R6
     - p summed alternate windows since power-up when a window's first capture carried no symbol.
     - Serious
     - The first job of a window writes all 152 entries, symbol flag per half, zero p or w keeps the old weights.
     - ``solver``, ``symbols``
   * - R7
     - A pattern on snapshots 3 to 9 never met a capture, so the weights never updated.
     - Serious
     - Taken symbol slots are copied and accumulated into running sums, independent of the capture grid.
     - ``symbols``
   * - R8
     - The first element after a swap was weighted from the old page.
     - Serious
     - Page bits change only where a slot ends, and the weight is read with the index of the element in E0.
     - ``workload``, ``packets``
   * - R9
     - The monopulse unit divided averages instead of averaging ratios.
     - Serious
     - Division per snapshot, then averaging, with a power floor.
     - ``model``, ``workload``
   * - R10
     - At COMPLEX_MACS = 2 the latency is already 7 cycles.
     - Minor
     - Stated: at 2 no reserve stage exists. The block is built at 2.
     - ``workload`` (FIGURE latency_cycles 7)
   * - R11
     - SRAM pin sides were misstated and row S read ports faced the south strip.
     - Minor
     - Pin sides corrected, steering and factor SRAMs use port 0 only with port 1 tied.
     - Floorplan check (orientation)
   * - R12
     - Two users of weight SRAM port 0 lost or mixed taper words.
     - Minor
     - Weight controller owns port 0, packets have priority, an affected generation restarts.
     - ``packets``
   * - R13
     - 130 beam pins at two-track spacing needed 177 um of a 110 um band edge.
     - Minor
     - One-track spacing centred on the band.
     - Floorplan check (pin sides)
   * - R14
     - A packet inside the frame-sync pattern left the pattern one symbol behind for the rest of the sequence.
     - Serious
     - The pattern advances once per slot, whatever the slot holds.
     - ``symbols``, ``model``
   * - R15
     - A servo reset alone resent direction 0 and steered the beams away, and at power-up a generation ran from unwritten SRAMs.
     - Serious
     - The held direction has a valid bit, only a valid direction is resent, and no generation runs before a command.
     - ``servo``
   * - R16
     - One symbol capture register was overwritten before its 16 operations had run (symbols 1011 and 1021, or 9 and 19).
     - Serious
     - Each taken symbol is added into 16 running sums within 16 cycles, and an update after slot 1020 writes them before the window closes.
     - ``symbols``, covariance unit bench
   * - R17
     - Strips were sized by area. The 60 um channel had 88 met3 tracks for about 110 nets, and the cuts at x = 1,915 and 1,950 um carried 96 and up to 133 nets on 88 and 117 tracks.
     - Serious
     - Strips and openings counted by cuts against their tracks, one shared read bus and one shared write bus for the weight controller, one solver write bus, solver read registers at the pins, the 1 kB factor SRAMs on their rows' south edges.
     - Crossing tables (specification 9), runs R10 to R13 (global route and congestion map)
   * - R18
     - The 100 um west opening could not hold the input unit, the capture registers and their muxes (96% before placement).
     - Serious
     - Opening widened to 160 um, snapshot and capture registers and their element muxes kept together in the input fence.
     - Fence loads (specification 9), runs R12 and R13
   * - R19
     - A generation write and a configuration write to another SRAM in one cycle shared one write bus, so one SRAM took the other's word.
     - Serious
     - A configuration write owns the bus for its cycle and a generation write waits.
     - ``packets`` (shared write bus case), ``make write-bus``, weight controller unit bench
   * - R20
     - COMPLEX_MACS = 4 does not fit the second floorplan (four lanes in a 0.17 mm2 band, two-port covariance schedule).
     - Serious
     - The floorplan and the sign-off are for 2. A build at 4 needs its own floorplan.
     - Specification 9, covariance unit bench at 2 and 4
   * - R21
     - Row heights summed to more than the core, 130 beam pins did not fit the band at one track, and twenty SRAM clock pins were to be balanced where fourteen are used.
     - Minor
     - North strip 78 um, beam pins over about 95 um, fourteen SRAM clock pins balanced and six tied.
     - Floorplan check (outline, pins), clock report
   * - R22
     - The channel was too small for the weight controller's buses. West of ``u_weight_az``'s read registers a cut carries the read chain, the shared write data and ``u_weight_sum``'s port-0 address, at least 74 nets on 85 met3 tracks (59 at 70%).
     - Serious
     - The tall outline gives the channel 79 um, sized for every net at its fullest cut (specification 9.1). At 46% the channel still overflowed around ``u_weight_az`` and ``u_steer_1`` (run R17).
     - Run R19 (global route after the tree: no overflow in the channel)
   * - R23
     - The north strip's east end at ``u_chol_re`` carries the factor SRAM's data, the covariance copy and its address, at least 106 nets on 135 met3 tracks, because the solver fence ends at the east zone and not at the factor SRAM's data pins.
     - Serious
     - The tall outline gives the north strip 102 um (117 um over ``u_chol_re``). The strip's only remaining overflow is over ``u_cov_im``, its fullest cut, and the detailed route cleared it.
     - Run R19 (global route: none at the east end; detailed route without violations)
   * - R24
     - Two taken symbols around the last capture interval of a window (slots 1011 and 1021, or 1013 and 1023) meet the new window's first capture job and the solver copy on port 0 at the window turn.
     - Serious
     - Symbols of slots 1011 to 1020 count in their own window through a full update after slot 1020, which drops a running one, and symbols of slots 1021 to 1023 count in the next window (specification 6.2). The copy starts only when slot 1023 is done and the old half's accesses have drained (6.3).
     - ``turn`` (first taken symbols at 1020, 1014, 1021, 1023, 1011 and 1013)
   * - R25
     - ``u_chol_re`` and ``u_chol_im`` stand 5.24 um above their rows' south edges, not flush, which costs about 8 met3 tracks at the cuts of R23 and at the channel's solver cut.
     - Minor
     - Kept. Every SRAM top edge lies on the 6.9 um grid that routed on this kit (specification 9.1), and the cuts are judged by the global route.
     - Floorplan check (SRAM positions), run R19
   * - R26
     - ``u_steer_0`` stands at the core's west edge, so the ties of its unused port-1 chip select and address bits, on its west edge, are reached only through the die margin.
     - Minor
     - Kept. The detailed route reached the tie nets without violations.
     - Run R19 (detailed route), sign-off ``routing``, ``drc``, ``lvs`` on run R19
   * - R27
     - The 130 beam nets fill 93 to 95% of the met3 tracks at the band's east end and across the east zone at the band's height.
     - Minor
     - The band is 114 um on the tall outline (168 met3 tracks), and met1 also runs east to west there.
     - Run R19 (global route: no overflow at the band's east end)
   * - R28
     - The review's fence coordinates mixed die and core frames, so a fence seemed to overlap ``u_cov_re`` or stop 10 um short of the east zone.
     - Minor
     - No change. The floorplan script derives every fence edge from the SRAM outlines in database units.
     - Floorplan check (fences)

The SRAM views are typical only. The plan's macros are timed by that view
with a 10% derate, and every figure that depends on an SRAM path is marked
as an estimate.
