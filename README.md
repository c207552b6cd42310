# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Routed layout, cells coloured by unit, run R26](runs/layout.png)

The picture shows the final database of run R26, drawn by
`flow/lib/picture.tcl`: solver green, covariance engine yellow, beamformer
cyan, monopulse unit magenta, weight controller orange, input unit dark
green, servo interface brown, SRAMs pink.

The block is **not signed off**. Release 1.0 is commit 2c76593. Its
release run, `signoff run signoff/malawi_bf.toml --release` on that commit
with the R26 build, ended with SIGNOFF FAIL: 25 checks passed (lock and
the run record among them), and routing, LVS, setup slack, electrical and
the die-area goal failed, each listed below with its figure and cause. The
clean-checkout `make signoff THREADS=14` (runs R25 and R26, built from
an empty build folder at commit a4bfa89, with the ECO and the final stage
run again at commits 310de4a, d5a06f3 and a496f72) ended with SIGNOFF FAIL:
23 checks passed, and setup slack (-0.117 ns on one covariance endpoint),
electrical (95 slew and 6 capacitance pins over at ss), routing and LVS
(two shorts at the east edge of the solver) and the run record failed. The
die-area goal is open in `signoff/pending`. The figures below come from
R26's sign-off unless a run is named; the runs are recorded in `runs/`.

## RTL freeze

The RTL was frozen at commit d7e2f81, and later RTL changes need a reason
from a report, a review or a failing test. One change followed, at commit
2712d1c, with sign-off's setup report of run R26 as its reason: the one
failing endpoint there started at the covariance engine's one-hot
`stage_select` and ended at a term-adder operand register, ten logic levels
and 11.5 ns of data path on another clean checkout. The symbol element that
the select picks is now selected a cycle ahead, from the select's next
value, and held in a 20-bit register (specification, section 6.2), so that
the 16-way select ends at that register. Latency and behaviour at the ports
are unchanged; the testbench, coverage, mutants and the four-state check
run again on it in run R27. The frozen outline, the tall outline derived in
the floorplan section of the specification, is given below.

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
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | R26 sign-off, bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | R26 sign-off |
| Latency, west to east | at most 7 cycles | 7 | R26 sign-off |
| Weight update | under one window | 6,887 of 32,768 cycles | R26 sign-off |
| Size | about 36,000 cells | 47,641 synthesized, 58,273 placed | R26 sign-off |
| Starting utilization | 46% | 39.8% (pending); 46% overflowed (R17) | R19 |
| Die area | at most 3,475,000 um2 | 3,650,438 um2 (pending) | R26 sign-off |
| Die aspect | 1.45 to 1.75 | 1.492 | R26 sign-off |
| Setup at ss, func | 0 ns | -0.117 ns, 1 of 21,709 endpoints (`u_covariance.adder_b[138]`) | R26 sign-off |
| Setup at ss, shift | 0 ns | +10.007 ns | R26 sign-off |
| Hold at ff | 0 ns | +0.002 ns | R26 sign-off |
| Global-route overflow | 0 | 64 gcells (41 north strip over `u_cov_im`, 15 south strip, 5 east band) | R25 |
| Detailed-route violations | 0 | 2 shorts (router, routing check and LVS), at the solver's east edge | R26 sign-off |
| DRC, antennas | clean | clean | R26 sign-off |
| LVS | clean | 2 shorts, as above | R26 sign-off |
| Slew and capacitance | Liberty and SDC limits | 95 slew and 6 capacitance pins over at ss (worst 2.34 ns against 1 ns, and 126 fF against 27.56 fF) | R26 sign-off |
| Clock slew at registers | 150 ps at tt | 137 ps | R26 sign-off |
| Static IR drop | 3% per rail | 0.88% (15.8 mV) on VPWR, 0.77% on VGND | R26 sign-off |
| Power | . | 137.3 mW on the `workload` run (84.4 mW SRAMs) | R26 sign-off |
| RC correlation | 90% of nets within 10% | 64.4% at ss, 66.7% at ff (R21: 64.6%, 66.5%) | R26 own check |
| Stage margins | cover the WNS shift | met: shifts of 0.207, 0.274, -0.048 and -0.057 ns against margins of 0.40, 0.37, 0.10 and 0.10 ns | R26 own check |
| Clock-path slew, every tree pin | 0.22 ns at every corner | 37 pins over at ss, 8 at tt, 4 at ff (worst 0.797 ns); register skew 1.556 ns at ss | R26 clock report |
| Coverage | 90% lines and branches | 99.27% lines, 98.97% branches | R26 sign-off |
| Mutants | 85% and 70% | 26 of 30 caught and 1 equivalent (86.7%), 19 of 20 in control logic | R26 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, routing, LVS, record; goals open | R26 sign-off |
| Release | SIGNOFF PASS with `--release` | SIGNOFF FAIL: routing, LVS, slack, electrical, goals (25 passed) | release run on 2c76593 |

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
- Mutants: 26 of 30 caught and mutant 15 proved equivalent (86.7%), and 19
  of 20 in control logic (R26 sign-off). Survivor 27, a window without a
  symbol whose fault came late, is caught since the interface states the
  time of that fault. Survivor 17 is set aside by sign-off only when its
  analysis finishes within its 20 s of CPU, which it did not on R26. No
  other survivor changes what the interface specification defines at the
  ports. `request_cov` (4) is read only while its valid flag is set, and the
  edge that sets the flag also writes it. `steer_swap_done` (8) and
  `lane_second` (100) copy registers that the reset clears, so the first
  clock edge of a reset, which lasts at least 16 cycles, clears them too.
  Bit 31 of the monopulse sum power (29) needs both sum-beam parts at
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
  (DRT-1231) only adds its net to the next session. Its timing edits are
  off by default (`ECO_EDITS=1`), because on R25 the nets that they changed
  were guided round the full north strip by the incremental global route
  (a net with pins within 40 x 155 um got guides over 863 x 646 um), and
  setup on the extracted layout fell from -0.118 to -4.15 ns. On R26 the
  stage repaired the route stage's 9 antenna violations with 13 diodes.
- The final stage renames nets that share an instance's name, since the
  SPEF's inner node names then read as instance pins (13 SRAM output nets
  lost part of their parasitics at R25's sign-off; the check passes on
  R26).
- Sign-off checks that pass on R26: design, size, structure, placement,
  crossings, equivalence, antennas, grid, parasitics, corners, bench,
  macros, coverage, power, constrained, clocks, exceptions, SDC, gate
  simulation, IR drop, RTL match, mutants and DRC. Lock, frozen, rebuilt,
  levels and faults have nothing to judge in that run (the lock is compared
  by the release run).
- Project checks on R26: the four-state check (two runs) and the scan
  shift simulation through all eight chains pass on the final netlist, and
  the stage-margin check passes. The RC correlation and the clock report
  fail (open, below). The write bus probe passes on the final netlist in
  its three runs (at most one port-0 write a cycle on each shared bus).
- CI (`make ci`) passes through `.ci/run` with an empty HOME on the
  release commit 2c76593 (30 min 14 s on 15 cores, see Build and test).

Open (each miss stands in `signoff/pending` with its figure, or is a sign-off
failure listed here):
- Setup: -0.117 ns on one endpoint in R26, `u_covariance.adder_b[138]`,
  from the operand select copy `stage_select[11]` across the north strip.
  The ECO's setup repair would mend it on its own estimate, but its
  reroutes in the full north strip detour (R25).
- Electrical: 95 slew pins over 1 ns at ss (8 at tt, 3 at ff), on long
  covariance and weight-controller nets and their antenna diodes (worst
  `u_covariance.cell_1648/A1`, 2.34 ns), and 6 capacitance pins: three
  port-1 outputs of the `u_weight_sum` SRAM that reach the final layout
  without their buffer (`dout1[12]` drives 8 loads and 126 fF against
  27.56 fF) and three register outputs. Placement and global-route repair
  work on estimates below the extraction, and the ECO's own design repair
  did not mend them either (R25).
- Routing and LVS: two shorts at the solver's east edge (x 2,294 to
  2,297 um, y 969 to 972 um), where the solver's fence packs small cells in
  every site of four rows. The route stage left three there, and neither
  more passes nor routing their nets again cleared them (R26).
- Die area: 3,650,438 um2 against 3,475,000 um2, the 46% outline, which
  overflowed (pending, with starting utilization 39.8% against 46%).
- Clock tree: the extracted trunk nets are slower than the tree stage's
  estimate: 37 pins over 0.22 ns at ss, 8 at tt and 4 at ff on R26 (worst 0.797 ns
  at `clock_trunk_01110_repeater_2/A`), and the register skew at ss is
  1.556 ns, whose late end is the covariance registers read from
  `u_cov_im`. The ECO's clock-driver resizing is off with its timing
  edits.
- RC correlation and stage margins: the RC correlation is 64.4% at ss and 66.7% at ff
  on R26 against 90%. The global route runs 9.3% longer than the detailed
  route, and the same table on detailed-route lengths reaches 82.8% and
  87.4%. Modelling the pin wires apart and adding the gcell track use
  reached 83.7% and 84.7% offline on R21. The stage margins of R19 cover
  R26's shifts, and that check passes.
- Global-route overflow: 64 gcells after the stage's repair (R25), which
  the detailed route cleared except for the shorts above.
- CI time: 30 min 14 s on the release commit against about 20 minutes,
  because the write bus probe (12 min on a quarter of the cores) runs
  before the bench part (18 min) instead of beside it.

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
part alone after them, one `make ci` through `.ci/run` with an empty HOME
and an empty build folder took 30 min 14 s on the 15-core machine of the
release with nothing else running (commit 2c76593). The flow part ended
after 4 min, the write bus probe after 12 min, and the bench part then took
18 min (testbench 9 min, mutants 9 min more). This misses the target of
about 20 minutes. On an earlier machine the same order took 16 min 17 s
(commit 72df825).

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, then runs the whole sign-off and the project's own checks,
and fails if either fails.

## Hand-off views

The views below are written into `build/malawi_bf/final/` and are not
committed. Those of the release were built by the clean-checkout `make
signoff` of runs R25 and R26.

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
