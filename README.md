# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Routed layout, cells coloured by unit, run R38](runs/layout.png)

The picture shows run R38's final database, drawn by `flow/lib/picture.tcl`
with the solver green, the covariance engine yellow, the beamformer cyan, the
monopulse unit magenta, the weight controller orange, the input unit dark
green, the servo interface brown and the SRAMs pink.

## Status

The block is **not signed off**. Run R38 is a complete build of commit
f6f1294 from an empty build folder, `make final` and then `make signoff
THREADS=12` (Malawi-BF run record R38). Its RTL is that of run R37 (commit
0dd2dda). Its flow checks and repairs antennas on a run-time copy of the
kit's cell LEF without the gate area that the kit gives the antenna diode,
and sign-off reads the same copy (design specification 13.3). The floorplan
is that of run R36.

R38 reached a routed block with no detailed-route violation after twelve
passes and no antenna net in the corrected view, setup +0.130 ns at ss and
hold +0.008 ns at ff on the extracted layout. Sign-off ended with SIGNOFF
FAIL and 27 checks passed. It failed on the electrical limits, which R38
met in full while `signoff/pending` still listed R37's slew pin, and on the
record, whose excepted-endpoint count moved with the new layout. The
die-area goal stays open. `signoff run --record` then judged R38's build
with the electrical row removed from `signoff/pending` and wrote the new
figures to `runs/signoff.csv`: SIGNOFF OPEN with 28 checks passed, open on
the die-area goal alone, and nothing failed.

Release 1.1 is commit 6bf795b, judged on run R30's build (the RTL before
the mends) by `signoff run --release`: SIGNOFF FAIL with 28 checks passed,
failed on the electrical limits and the die-area goal. Release 1.0 (commit
2c76593) had 25 checks passed.

## Targets and results

The table compares each target with the specification's limit and names the
run that measured it. Sign-off figures are extracted, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold. R38's figures are of commit f6f1294.

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | R38 sign-off, bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | R38 sign-off |
| Latency, west to east | at most 7 cycles | 7 | R38 sign-off |
| Weight update | under one window | 6,887 of 32,768 cycles | R38 sign-off |
| Size | about 36,000 cells, 1.5 times at most | 47,805 synthesized, size check passed | R38 sign-off |
| Starting utilization | 46% | 39.8% (open), 46% overflowed in R17 | R19 |
| Die area | at most 3,475,000 um2 | 3,650,438 um2 (open) | R38 sign-off |
| Die aspect | 1.45 to 1.75 | 1.492 | R38 sign-off |
| Setup at ss | 0 ns | +0.130 ns in func, +9.783 ns in shift | R38 sign-off |
| Hold at ff | 0 ns | +0.008 ns | R38 sign-off |
| Global-route overflow | 0 | 94 gcells on the saved guides (open), cleared by the detailed route | R38 global route |
| Detailed-route violations | 0 | 0 after twelve passes | R38 sign-off |
| DRC, antennas and LVS | clean | clean (LVS with the SRAMs as black boxes, antennas with the corrected cell view) | R38 sign-off |
| RTL match, final netlist | every point proved | every point proved | R38 sign-off |
| RTL match, synthesized netlist | every point proved | every point proved | R28 netlist, trial |
| Slew and capacitance | Liberty and SDC limits | no pin over at any corner | R38 sign-off |
| Clock slew at registers | 150 ps at tt | 129 ps | R38 sign-off |
| Static IR drop | 3% per rail | 0.66% (11.9 mV) on VPWR, 0.60% on VGND | R38 sign-off |
| Power | none | 138.03 mW on the `workload` run | R38 sign-off |
| RC correlation | 90% of nets within 10% | 63.4% at ss, 64.7% at ff (open) | R38 own check |
| Stage margins | cover the WNS shift | sign-off 0.16, 0.23, 0.08 and 0.07 ns better than the place, tree, global and detailed route stages, whose margins are 0.40, 0.37, 0.10 and 0.10 ns | R38 own check |
| Clock-path slew, every tree pin | 0.22 ns at every corner | 2 pins over at ss in func and shift, none at tt or ff, worst 0.2762 ns (a known issue, below) | R38 clock report |
| Register and SRAM clock skew, `core_clk` | 0.45 ns at ss, 0.15 ns at ff | 0.597 and 0.194 ns on the final layout (open) | R38 clock report |
| Netlist for one input | one md5 | six syntheses, one netlist (f06a3a6f) | R28 record |
| SRAM outputs | one buffer within 40 um, route within 60 um | 416 outputs, farthest buffer 27.2 um, farthest guide 35.1 um | R38 own check |
| Coverage | 90% lines and branches | 99.40% lines, 99.13% branches | R38 sign-off |
| Mutants | 85% and 70% | 90% (27 of 30 caught, 2 equivalent), 19 of 20 in control logic; 4 survivors listed in run record R32 and R33 | R38 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed, failed on electrical (a stale pending row) and the record; SIGNOFF OPEN, 28 passed, open on die area, on the record run | R38 sign-off; record run on R38's build with R38's pending rows |
| Release | SIGNOFF PASS with `--release` | 1.1 (SIGNOFF FAIL, 28 passed, electrical and die area failed) | release run on 6bf795b, R30's build |

## Closed and open

Only SIGNOFF PASS from the `signoff` command counts as signed off. Run R38
closed the following items:
- setup +0.130 ns at ss in func, hold +0.008 ns at ff and the RTL match of
  the final netlist,
- the slew, capacitance and fanout limits at every corner,
- the detailed route with no violation, no antenna net after the ECO in the
  corrected cell view, and clean DRC, LVS and routing checks (sign-off's
  DRC does not check density),
- the stage margins, the SRAM outputs, the cross-check, the scan simulation,
  the write bus probe and the unit testbenches among the project's own
  checks,
- power (138.03 mW), IR drop, the clock-domain crossings, the gate-level
  simulations, the bench, coverage, mutants and the other checks that
  sign-off passed (R38 record, section 5).

Lock, frozen, rebuilt, levels and faults had nothing to judge in R38 (the
lock is compared by a release run). The items below stay open, and each
stands in `signoff/pending` with its figure:
- The global route leaves 94 overflowing gcells on R38's saved guides,
  along row A's north pin edge, where the beam band meets the east zone
  and at the north strip's west end. The detailed route cleared them in
  twelve passes.
- The clock skew is 0.597 ns at ss and 0.194 ns at ff on R38's final
  layout. The tree is balanced on the global route's estimate, which
  understates the east zone's clock delays, so a balance on extracted
  parasitics is still needed.
- The RC correlation is 63.4% at ss and 64.7% at ff against 90%.
- The frozen outline starts at 39.8% utilization against 46%, and its die
  area is 3,650,438 um2 against 3,475,000 um2.

Known issues: misses of the kit's rules or the project's limits that the
sign-off command does not show, by sign-off's names (R38's final layout,
commit f6f1294; commit 124721b builds the same flow):
- `malawi_bf:electrical:slew/func/ss_100C_1v60`: 2 pins over;
  worst `clock_trunk_1101_repeater_2/A` 0.2762 ns and
  `clock_trunk_1101_repeater_1/Y` 0.2746 ns (at most 0.22, the SDC's
  limit on clock paths).
- `malawi_bf:electrical:slew/shift/ss_100C_1v60`: the same 2 pins and
  figures.

  Both pins lie on one trunk net, whose branch runs round the east side of
  the SRAM `u_chol_re`. The tree plans its repeaters 324 um apart on that
  path, within a clkinv_8's reach of 367 um, but the row-gap search placed
  `repeater_1` 64 um further east, and the global router took the net
  round the congestion at the SRAM's north-east corner, about 600 um of
  guide for a 431 um gap. The global-route stage already reads 0.281 ns
  there. Two ECO mends missed (run record R39): the kit's clkinv_16 alone
  (trial T23) was moved 158 um by legalization and gave 0.372 ns, and with
  its neighbours free (trial T24) the rerouted nets took setup to
  -1.929 ns. A mend in the tree plan, which counts the row-gap move and
  the detour, is still to be built and run.

Weaknesses known and not tested, or failing outside the signed-off build:
- Antennas are judged by OpenROAD's checker on the LEF views, in the flow
  and in sign-off. The project has no check on the GDS, which also holds
  the metal and devices inside the cells and SRAMs, and R38's GDS was not
  measured so. The SRAM views are bounded from the kit's layouts in design
  specification 13.3.
- Hold at ff is +0.008 ns on R38 (R37 +0.020 ns).
- A window whose close comes at the slot end where the previous window's
  MMSE page is swapped in finds the solver still busy and is not solved
  (interface 5.2). This needs a window shorter than a solution, which only
  dropped slots make.
- No testbench case aims a cut slot at the cycle of a swap request, or cuts
  a slot where the steering and MMSE pages swap together. The solver run
  cuts one snapshot slot per seed and no packet.
- With the block's `COMPLEX_MACS` default set to 4 in a scratch copy of the
  top level, the testbench's solver run fails two checks ("the MMSE
  weights of window 8 were never seen in use" and "window 9 gave no
  solution") with or without the cut-slot mend (run record R37, section 3).
  The block is built and signed off at 2, and the cause at 4 is not known.

## Build and test

The tools needed are Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout (with its Python module, for
`scripts/sram_pin_antenna.py`), Magic, Netgen, Python 3 with NumPy and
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
R37, section 6).

## Hand-off views

Run R38 wrote the views below into `build/malawi_bf/final/` at commit
f6f1294, and they are not committed. Figures that rest on the SRAMs'
typical-only timing view are estimates (Malawi-BF integration notes, section 7).

| View | File | Make target |
|---|---|---|
| Layout | `malawi_bf.gds` | `make final` |
| Netlist | `malawi_bf.v` | `make final` |
| Abstract (pins, obstructions and antenna areas) | `malawi_bf.lef` | `make views` |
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
