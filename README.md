# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Routed layout, cells coloured by unit, run R21](runs/layout.png)

The picture shows the final database of run R21, drawn by
`flow/lib/picture.tcl`: solver green, covariance engine yellow, beamformer
cyan, monopulse unit magenta, weight controller orange, input unit dark
green, servo interface brown, SRAMs pink.

The block is **not signed off**. It is routed to GDS by make, and the latest
whole sign-off run (R21) ended with SIGNOFF FAIL: 25 checks passed and 4
failed (setup slack, electrical, DRC and mutants). The figures below come
from the runs named, recorded in `runs/`: R21 from commit 627f423 with the
scan output gates of commit 51f5107, R19 from commit e756ac7 with its ECO
from commit 4784cb8, R17 and R18 from commit bca484d. The closure changes
since (buffers at the ports and SRAM outputs, npc.2 padding, an ECO that
keeps the routing, mutants 27 of 30) are being built by a clean-checkout
`make signoff` (run R24), whose ECO input was at -0.118 ns of setup,
+0.002 ns of hold and 99 electrical misses against R21's -0.702 ns,
-0.133 ns and 346.

## RTL freeze

The RTL is frozen at commit d7e2f81: the routed runs R19 and R21 raised no
further RTL change, and the RTL has not changed since. Later RTL changes
need a reason from a report, a review or a failing test. The frozen outline,
the tall outline derived in the floorplan section of the specification, is
given below.

| Outline | Value |
|---|---|
| Die | 2,334.04 x 1,564.00 um |
| Core | 2,313.80 x 1,542.24 um |
| Starting utilization | 39.8% (511,568 um2 of cells, SRAMs 2,282,429 um2), against 46% |
| Aspect ratio | 1.500 : 1 |

The 46% outline overflowed in 4,330 gcells at global route after the tree
even with every unit held on its strip (R17), so the strips were sized for
every net at their fullest cut and the width set by the aspect limit
(R18, R19). The starting utilization stands in `signoff/pending`.

## Targets and results

The table compares each target with the latest measured figure and names the
run that gave it. Sign-off figures are extracted, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | bench `workload` |
| Latency, west to east | at most 7 cycles | 7 | bench `workload` |
| Weight update | under one window | 6,887 of 32,768 cycles | bench `workload` |
| Size | about 36,000 cells | 47,641 synthesized, 57,990 placed | R21 sign-off |
| Starting utilization | 46% | 39.8% (pending); 46% overflowed (R17) | R19 |
| Setup at ss, func | 0 ns | -7.834 ns, 20 of 21,708 endpoints (R19: -0.186 ns, 6 endpoints) | R21 sign-off |
| Hold at ff | 0 ns | +0.038 ns | R21 sign-off |
| Global-route overflow | 0 | 22 (north strip over `u_cov_im`), cleared by detailed route | R21 |
| Detailed-route violations | 0 | 0 (router), 6 npc.2 in KLayout DRC | R21 sign-off |
| Antennas, LVS | clean | clean | R21 sign-off |
| Slew and capacitance | Liberty and SDC limits | 259 slew and 22 capacitance pins over at ss, 119 ports without buffer | R21 sign-off |
| Clock slew at registers | 150 ps at tt | met | R21 sign-off |
| Clock-path slew, every tree pin | 0.22 ns at every corner | 29 pins over at ss, 7 at tt, 2 at ff (worst 0.600 ns) | R21 clock report |
| Static IR drop | 3% per rail | 0.42% (7.6 mV), SRAMs at 6 mW each | R21 sign-off |
| Power | . | 136.4 mW on the `workload` run (84.6 mW SRAMs) | R21 sign-off |
| RC correlation | 90% of nets within 10% | 64.6% at ss, 66.5% at ff with the table calibrated on R19 (31.5% and 33.3% before) | R21 own check |
| Stage margins | cover the WNS shift | set to R19's shifts (0.40, 0.37, 0.10, 0.10 ns); R21's ECO made sign-off 7.3 ns worse than detailed route | R19, R21 own check |
| Coverage | 90% lines and branches | 99.27% lines, 98.97% branches | R21 sign-off |
| Mutants | 85% and 70% | 26 of 30 (25 when survivor 17's analysis times out), 19 of 20 in control logic | R19, R21 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, drc, mutants | R21 sign-off |

## Closed and open

Closed:
- Interface and design specification with the floorplan (tall outline),
  its fence loads and crossing tables, reference model with its tests, and
  the review record (R1 to R28; R22, R23 and R25 to R27 covered by run R19).
- Full RTL of every unit at COMPLEX_MACS 2 (4 also builds and passes its
  unit benches), frozen at commit d7e2f81. The servo interface's core side
  takes its own reset copy, and the core reset's recovery passes by more
  than 6.7 ns at ss.
- Top-level testbench: all twelve runs pass in sign-off on the RTL, the
  synthesized netlist and the final netlist, with MMSE beams compared
  bit-exactly, the window turn with taken symbols at slots 1011 to 1023,
  configuration packets racing weight generation on the shared write bus,
  and the test-mode reset release. `make write-bus` runs it again with a
  probe in the SRAM models that allows one port-0 write per cycle on each
  shared write data bus, on the RTL or a netlist, because sign-off does not
  let its own bench runs reach inside the design. It passes on the final
  netlist.
- Mutants: 27 of 30 caught, and 19 of 20 in control logic (commit
  0f5b6de, bench, coverage and mutants only). Survivor 27, a window without
  a symbol whose fault came late, is caught since the interface states the
  time of that fault. Survivor 17 is set aside by sign-off when its analysis
  finishes within its 20 s of CPU; if not, the count is 26 of 30, which
  still passes. No other survivor changes what the interface specification
  defines at the ports. `request_cov` (4) is read only while its valid flag
  is set, and the edge that sets the flag also writes it. `steer_swap_done`
  (8) and `lane_second` (100) copy registers that the reset clears, so the
  first clock edge of a reset, which lasts at least 16 cycles, clears them
  too. Bit 31 of the monopulse sum power (29) needs both sum-beam parts at
  -32768, but the most negative beam sum, -(2^29 - 8192), rounds to -32767.
- Flow from RTL to GDS by make: technology set-up, synthesis with
  unit-named cells, constraints for both modes, floorplan with one fence
  per unit and no rows in the crossing openings, power grid, placement at
  each fence's own density with a buffer at every signal port and at every
  SRAM data output, scan with gated and buffered scan outputs, clock tree,
  global and detailed route, ECO and final database. The flow library,
  the clock tree builder included, names no block; each block supplies its
  own files (Malawi-BF integration notes, section 9). The layer RC table is
  calibrated on this block's extraction.
- ECO stage: it keeps the routing of every net that its edits leave alone
  and routes in sessions of its own, so that a pin left without access
  (DRT-1231) only adds its net to the next session. On R21's routed block
  it changed 80 cells, routed 612 nets again and ended with 0 router
  violations and 0 antenna violations, without a DRT-1231 stop.
- Sign-off checks that pass on R21: lock, design, bench, coverage, gate
  simulation, size, structure, equivalence, RTL match, crossings,
  placement, macros, grid, routing, antennas, power, IR drop, LVS,
  parasitics, corners, clocks, SDC, constrained, exceptions and goals.
- Project checks on R21: scan shift simulation through all eight chains and
  the write bus probe on the final netlist pass.
- CI (`make ci`) passes in 16 min 17 s on 15 cores (commit 72df825).

Open (each miss stands in `signoff/pending` with its figure, or is a sign-off
failure listed here):
- Setup: -7.834 ns on 20 covariance adder endpoints in R21, against
  -0.186 ns on 6 in R19. The operand select register `stage_select[1]`
  drives 562 fF and its buffer another 2.86 ns of wire after R21's ECO
  rerouted every net, so the ECO's full reroute has to keep long nets on
  their earlier topology, or the covariance operand select needs a buffer
  tree placed with its loads.
- Electrical: weight SRAM port-1 data pins drive up to 273 fF unbuffered
  (27.56 fF allowed), the covariance select nets above, and no port has a
  buffer (119 ports).
- DRC: 6 npc.2 markers where `o21ai_0` abuts `and2_0`.
- Clock tree: the extracted trunk and leaf nets are slower than the tree
  stage's estimate (29 pins over 0.22 ns at ss in R21); the calibrated RC
  table should bring the estimate nearer.
- RC correlation: 64.6% and 66.5% on R21 with the table calibrated on R19's
  extraction. The estimator's pin wires to the gcell centres cap a per-layer
  table near 67%. Modelling them apart and adding the gcell track use
  reached 83.7% and 84.7% offline, still short of 90%.
- Stage margins: set from R19's shifts; R21's ECO regression is not a
  stage shift and is listed under setup.
- Starting utilization: 39.8% against 46% (pending, with the 46% figures).
- Global-route overflow: 22 gcells over `u_cov_im` before detailed route,
  which cleared them.

## Build and test

The tools needed are Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy and
pytest, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It builds the technology set-up and runs three parts on the cores that
`nproc` reports (`CI_THREADS` overrides the count). The flow part and the
write bus probe run side by side on a quarter of the cores each, at least
one, and the bench part then runs alone on half of them, so that the
mutant analysis, which has a fixed CPU limit, is not crowded out.

- The bench part runs the sign-off tool on the lock, the design
  description, the testbench, coverage and mutants.
- The flow part synthesizes, builds the floorplan and places globally,
  legalized but without any timing repair
  (`build/malawi_bf/global_place.odb`). The early sign-off check and the
  floorplan check then read that database.
- The write bus probe (`make write-bus`) runs three testbench runs on the
  RTL and fails if two SRAMs on one shared write data bus are written in
  the same cycle.

Every check runs to the end, and `make ci` fails if any of them failed.
Legalization stays in CI because global placement alone leaves cells inside
the SRAM keep-outs. The scan chains are stitched after placement, so the
floorplan check reports them as not stitched, as it does on the full
placement. `make place` and `make check-floorplan` still run the full
placement with timing repair.

The table gives the times of one `make ci` from an empty build folder on a
15-core machine, taken when the parts still ran side by side (design and
flow as of commit 30d7b33), with other jobs sharing the machine (load
average up to 21), so these are not the times of an idle machine. The run
of the present order is timed below the table.

| Part | Step | Cores given | Wall time |
|---|---|---|---|
| Set-up | Technology set-up | 1 | 1 s |
| Flow | Synthesis | 4 | 127 s |
| Flow | Floorplan | 4 | 20 s |
| Flow | Global placement and legalization | 4 | 103 s |
| Flow | Early sign-off check | 4 | 42 s |
| Flow | Floorplan check and its bad case | 4 | 11 s |
| Flow | Whole part | 4 | 5 min 3 s |
| Bench | Lock, design, testbench, coverage and mutants | 11 | 7 min 44 s |
| Both | `make ci` | 15 | 7 min 46 s |

In the present order, flow part and write bus probe first and the bench
part alone after them, one `make ci` from an empty build folder took
16 min 17 s on the same machine with nothing else running (commit 72df825),
and the mutant analysis set survivor 17 aside (26 of 30).

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, then runs the whole sign-off and the project's own checks,
and fails if either fails.

## Hand-off views

The views below are written into `build/malawi_bf/final/` and are not
committed. Those of the release were built by the clean-checkout `make
signoff` of run R24.

| View | File | Make target |
|---|---|---|
| Layout | `malawi_bf.gds` | `make final` |
| Netlist | `malawi_bf.v` | `make final` |
| Abstract (pins and obstructions) | `malawi_bf.lef` | `make views` |
| Liberty, ss, tt and ff | `malawi_bf_ss_100C_1v60.lib`, `malawi_bf_tt_025C_1v80.lib`, `malawi_bf_ff_n40C_1v95.lib` | `make views` |
| Parasitics, ss, tt and ff | `malawi_bf_ss_100C_1v60.spef` and the same per corner | `make views` |
| Constraints, function and shift | `malawi_bf_func.sdc`, `malawi_bf_shift.sdc` | `make views` |

Each Liberty view is written in a session of its own, because with several
corners loaded the fast view would take the slow clock-to-output delays.
Figures that rest on the SRAMs' typical-only timing view are estimates
(Malawi-BF integration notes, section 7).

## Documents

- `doc/specification.rst`: the design specification.
- `doc/interface.rst`: ports, formats and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and their cover.
- `doc/correlation.rst`: RC correlation and stage margins, with every
  estimate tried.
- `runs/`: the run table and a record of each run that decided something.
