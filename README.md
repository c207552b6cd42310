# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Routed layout, cells coloured by unit, run R36](runs/layout.png)

The picture shows run R36's final database, drawn by `flow/lib/picture.tcl`
with the solver green, the covariance engine yellow, the beamformer cyan, the
monopulse unit magenta, the weight controller orange, the input unit dark
green, the servo interface brown and the SRAMs pink.

## Status

The block is **not signed off**. Run R36 is one uninterrupted `make signoff
THREADS=12` from a clean checkout of commit 5076841 (Malawi-BF run record
R36). Its RTL carries every mend to date: the five port faults and the
covariance window turn of run record R32 and R33, section 2, and a page swap
at every slot that is dropped at once (commit 700df45). The floorplan gives
the monopulse unit's operand issue to the beamformer fence, so the east zone
carries 24 registered operand bits instead of the 96 beam bits that had
crowded the solver where the band meets it (commit 5076841).

R36 reached a routed block with no detailed-route violation after thirteen
passes (30 minutes with the antenna route), setup +0.208 ns at ss and hold
+0.013 ns at ff on the extracted layout. Sign-off ended with SIGNOFF FAIL
and 27 checks passed. It failed on the record alone, whose figures
(wire length, excepted endpoints) moved with the new layout. The electrical
limits (5 slew pins at ss, 1 at tt) and the die-area goal stay open in
`signoff/pending`. `signoff run --record` then judged R36's build from
a checkout of commit 15b428c, whose testbench holds the page swap cases, and
wrote the new figures to `runs/signoff.csv`: SIGNOFF OPEN with 27 checks
passed, open on the electrical limits and the die-area goal, and nothing
failed.

The testbench of commit 5e45040 adds the cases of the page swap mend, and
sign-off's function groups passed on it (bench 16 of 16, coverage 99.40%
of lines and 99.13% of branches, mutants 90%, with the four survivors of
run record R32 and R33).

Release 1.1 is commit 6bf795b, judged on run R30's build (the RTL before
the mends) by `signoff run --release`: SIGNOFF FAIL with 28 checks passed,
failed on the electrical limits and the die-area goal. Release 1.0 (commit
2c76593) had 25 checks passed.

## Targets and results

The table compares each target with the specification's limit and names the
run that measured it. Sign-off figures are extracted, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold. R36's figures are of commit 5076841 (RTL of
commit 700df45).

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | R36 sign-off, bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | R36 sign-off |
| Latency, west to east | at most 7 cycles | 7 | R36 sign-off |
| Weight update | under one window | 6,887 of 32,768 cycles | R36 sign-off |
| Size | about 36,000 cells, 1.5 times at most | 47,976 synthesized, size check passed | R36 sign-off |
| Starting utilization | 46% | 39.8% (open), 46% overflowed in R17 | R19 |
| Die area | at most 3,475,000 um2 | 3,650,438 um2 (open) | R36 sign-off |
| Die aspect | 1.45 to 1.75 | 1.492 | R36 sign-off |
| Setup at ss | 0 ns | +0.208 ns in func, +9.682 ns in shift | R36 sign-off |
| Hold at ff | 0 ns | +0.013 ns | R36 sign-off |
| Global-route overflow | 0 | 187 gcells on the saved guides (open), cleared by the detailed route | R36 global route |
| Detailed-route violations | 0 | 0 after thirteen passes | R36 sign-off |
| DRC, antennas and LVS | clean | clean (LVS with the SRAMs as black boxes) | R36 sign-off |
| RTL match, final netlist | every point proved | every point proved | R36 sign-off |
| RTL match, synthesized netlist | every point proved | every point proved | R28 netlist, trial |
| Slew and capacitance | Liberty and SDC limits | 5 slew pins over at ss and 1 at tt, no capacitance pin (open) | R36 sign-off |
| Clock slew at registers | 150 ps at tt | 133 ps | R36 sign-off |
| Static IR drop | 3% per rail | 0.76% (13.6 mV) on VPWR, 0.61% on VGND | R36 sign-off |
| Power | none | 137.66 mW on the `workload` run | R36 sign-off |
| RC correlation | 90% of nets within 10% | 64.3% at ss, 65.2% at ff (open) | R36 own check |
| Stage margins | cover the WNS shift | sign-off 2.65, 3.00, 0.27 and 0.27 ns better than the place, tree, global and detailed route stages, whose margins are 0.40, 0.37, 0.10 and 0.10 ns | R36 own check |
| Clock-path slew, every tree pin | 0.22 ns at every corner | 8 pins over at ss, none at tt or ff, worst 0.251 ns (open) | R36 clock report |
| Register and SRAM clock skew, `core_clk` | 0.45 ns at ss, 0.15 ns at ff | 0.594 and 0.187 ns on the final layout (open) | R36 clock report |
| Netlist for one input | one md5 | six syntheses, one netlist (f06a3a6f) | R28 record |
| SRAM outputs | one buffer within 40 um, route within 60 um | 416 outputs, farthest buffer 29.0 um, farthest guide 48.2 um | R36 own check |
| Coverage | 90% lines and branches | 99.40% lines, 99.13% branches | R36 sign-off; the same on commit 5e45040 |
| Mutants | 85% and 70% | 90% (27 of 30 caught, 2 equivalent), 19 of 20 in control logic; 4 survivors listed in run record R32 and R33 | R36 sign-off; the same on commit 5e45040 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed, failed on the record; SIGNOFF OPEN, 27 passed, on the record run | R36 sign-off; record run on R36's build at 15b428c |
| Release | SIGNOFF PASS with `--release` | 1.1 (SIGNOFF FAIL, 28 passed, electrical and die area failed) | release run on 6bf795b, R30's build |

## Closed and open

Only SIGNOFF PASS from the `signoff` command counts as signed off. Run R36
closed the following items:
- setup +0.208 ns at ss in func, hold +0.013 ns at ff and the RTL match of
  the final netlist,
- the detailed route with no violation, no antenna net after the ECO, and
  clean DRC, LVS and routing checks (sign-off's DRC does not check density),
- the stage margins, the SRAM outputs, the cross-check, the scan simulation,
  the write bus probe and the unit testbenches among the project's own
  checks,
- power (137.66 mW), IR drop, the clock-domain crossings, the gate-level
  simulations, the bench, coverage, mutants and the other checks that
  sign-off passed (R36 record, section 6).

Lock, frozen, rebuilt, levels and faults had nothing to judge in R36 (the
lock is compared by a release run). The items below stay open, and each
stands in `signoff/pending` with its figure:
- The global route leaves 187 overflowing gcells on R36's saved guides,
  where the rows' pin edges meet the strips and at the north strip's west
  end. The detailed route cleared them in thirteen passes.
- The clock skew is 0.594 ns at ss and 0.187 ns at ff on R36's final
  layout, with 8 tree pins over the clock-path limit at ss (worst
  0.251 ns). The tree is balanced on the global route's estimate, which
  understates the east zone's clock delays, so a balance on extracted
  parasitics is still needed.
- The RC correlation is 64.3% at ss and 65.2% at ff against 90%.
- The frozen outline starts at 39.8% utilization against 46%, and its die
  area is 3,650,438 um2 against 3,475,000 um2.
- 5 pins miss the 1 ns slew limit at ss and 1 at tt (worst
  `u_weight_el.u_macro/din0[23]` at 1.952 ns), on long write-data nets
  whose pins' box covers an SRAM.

A weakness known by reasoning and not tested: a window whose close comes
at the slot end where the previous window's MMSE page is swapped in finds
the solver still busy and is not solved (interface 5.2). This needs a
window shorter than a solution, which only dropped slots make.

## Build and test

The tools needed are Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy and
pytest, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It builds the technology set-up and runs the sign-off tool on the lock, the
design description, the testbench, coverage and mutants on half of the cores
that `nproc` reports (`CI_THREADS` overrides the count). Beside that, the
flow part synthesizes and places the block globally for the early sign-off
check and the floorplan check, and the write bus probe (`make write-bus`)
follows it. Every check runs to the end, and `make ci` fails if any failed.
Its times are given in Malawi-BF run history and notes, section 6.2.

`make signoff` rebuilds every stage to GDS and the hand-off views on
`THREADS` threads, then runs the whole sign-off and the project's own checks
(`make own-checks`), and fails if either fails. Both treat a miss that
`signoff/pending` lists as open, print its figure and do not fail on it.
`make own-checks-selftest` shows the own checks failing on an unlisted miss.
The own checks include `make unit-benches`, which runs the unit testbenches
of the servo interface and monopulse unit (with an event simulation of the
reset crossing that gives each synchronizer's clear its own delay), the
covariance engine and weight controller, the window turn, the datapath and
the solver. `make reset-clear-skew` reports, on the final layout, how far
apart the two clears of each reset reach the servo interface (run record
R36, section 7).

## Hand-off views

Run R36 wrote the views below into `build/malawi_bf/final/` at commit
5076841, and they are not committed. Figures that rest on the SRAMs'
typical-only timing view are estimates (Malawi-BF integration notes, section 7).

| View | File | Make target |
|---|---|---|
| Layout | `malawi_bf.gds` | `make final` |
| Netlist | `malawi_bf.v` | `make final` |
| Abstract (pins and obstructions) | `malawi_bf.lef` | `make views` |
| Liberty, ss, tt and ff | `malawi_bf_ss_100C_1v60.lib`, `malawi_bf_tt_025C_1v80.lib`, `malawi_bf_ff_n40C_1v95.lib` | `make views` |
| Parasitics, ss, tt and ff | `malawi_bf_ss_100C_1v60.spef` and the same per corner | `make views` |
| Constraints, function and shift | `malawi_bf_func.sdc`, `malawi_bf_shift.sdc` | `make views` |

## Documents

- `doc/specification.rst`: the design specification.
- `doc/interface.rst`: ports, formats and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and their cover.
- `doc/correlation.rst`: RC correlation and stage margins, with every estimate tried.
- `runs/`: the run table and a record of each run that decided something.
- `runs/history.rst`: the run history and notes that this page held up to R30.
