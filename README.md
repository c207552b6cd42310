# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Routed layout, cells coloured by unit, run R30](runs/layout.png)

The picture shows run R30's final database, drawn by `flow/lib/picture.tcl`
with the solver green, the covariance engine yellow, the beamformer cyan, the
monopulse unit magenta, the weight controller orange, the input unit dark
green, the servo interface brown and the SRAMs pink.

## Status

The block is **not signed off**. The RTL at commit ee9992f mends five faults
at the ports and one of the covariance engine's window turn (Malawi-BF run
record R32 and R33, section 2): monopulse mode timing, a strobe beside a
pattern packet, a capture lost after short slots at a window close, an
update of the old half held past slot 1020, a generation that waited for a
slot, and the reset of one side of the servo crossing. Every testbench run
and every unit testbench passes on it, and sign-off's function groups
passed on it (lock, design, bench, coverage, mutants). No layout of it has
reached sign-off yet.

Run R34 laid out that RTL from a clean checkout (run record R34). It found
that every global route up to R33 was judged against a few met2 edges
whose capacity had wrapped round to about 65,534 tracks where the flow's
pin-access cut met an SRAM (GRT-0114). The global-route stage now keeps
that cut clear of the SRAMs and stops on the warning, and routes with ten
congestion iterations (commit e9a1d48). R34's global route then ended at
setup -0.105 ns and hold +0.052 ns on its estimate, with 457 overflowing
gcells on its saved guides, nearly all on the solver's own nets where the
beam band meets the east zone. Its detailed route stood at 767 violations
after twelve passes of up to 20 minutes and was stopped; R32 on the
previous RTL had reached 4. The same global-route stage on R32's tree
database left 176 gcells and setup at +0.127 ns (trial T21), so the
placement of the mended RTL needs a cure at that spot before its detailed
route.

The sign-off figures below come from run R30, one uninterrupted `make
signoff THREADS=14` from a clean checkout of commit 0d13630, the RTL before
the mends. It ended with SIGNOFF FAIL and 24 checks passed, and its
electrical limits and goals stay open. Release 1.1 is commit 6bf795b, judged
on R30's build by `signoff run --release`: SIGNOFF FAIL with 28 checks
passed, failed on the electrical limits and the die-area goal. Release 1.0
(commit 2c76593) had 25 checks passed.

## Targets and results

The table compares each target with the specification's limit and names the
run that measured it. Sign-off figures are extracted, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold. Layout figures of runs up to R30 are of the
RTL before the mends.

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | R27 sign-off, bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | R27 sign-off |
| Latency, west to east | at most 7 cycles | 7 | R27 sign-off |
| Weight update | under one window | 6,887 of 32,768 cycles | R27 sign-off |
| Size | about 36,000 cells, 1.5 times at most | 47,971 synthesized, size check passed (R34's netlist: 47,961) | R33 netlist, `signoff run --only lock,size` |
| Starting utilization | 46% | 39.8% (open), 46% overflowed in R17 | R19 |
| Die area | at most 3,475,000 um2 | 3,650,438 um2 (open) | R30 sign-off |
| Die aspect | 1.45 to 1.75 | 1.492 | R27 sign-off |
| Setup at ss | 0 ns | +0.064 ns in func, +10.089 ns in shift | R30 sign-off |
| Hold at ff | 0 ns | +0.070 ns | R30 sign-off |
| Global-route overflow | 0 | 457 gcells on the saved guides with the mended RTL, counted against real capacities (open); R30's 193 were counted against wrapped ones | R34 global route; R30 |
| Detailed-route violations | 0 | 0 after fourteen passes | R30 sign-off |
| DRC, antennas and LVS | clean | clean (LVS with the SRAMs as black boxes) | R30 sign-off |
| RTL match, final netlist | every point proved | every point proved | R30 sign-off |
| RTL match, synthesized netlist | every point proved | every point proved | R28 netlist, trial |
| Slew and capacitance | Liberty and SDC limits | 109 slew and 2 capacitance pins over at ss (open) | R30 sign-off |
| Clock slew at registers | 150 ps at tt | 133 ps | R27 sign-off |
| Static IR drop | 3% per rail | 0.69% (12.3 mV) on VPWR, 0.63% on VGND | R27 sign-off |
| Power | none | 136.96 mW on the `workload` run | R30 sign-off |
| RC correlation | 90% of nets within 10% | 63.2% at ss, 64.7% at ff (open) | R30 own check |
| Stage margins | cover the WNS shift | shifts 0.144, 0.207, 0.037 and 0.037 ns within 0.40, 0.37, 0.10 and 0.10 ns | R30 own check |
| Clock-path slew, every tree pin | 0.22 ns at every corner | 32 pins over at ss and 1 at tt, worst 0.379 ns (open) | R30 clock report |
| Register and SRAM clock skew, `core_clk` | 0.45 ns at ss, 0.15 ns at ff | 1.073 and 0.364 ns on the final layout (open), 0.266 and 0.115 ns at the tree stage | R30 clock report, R28 tree stage |
| Netlist for one input | one md5 | six syntheses, one netlist (f06a3a6f) | R28 record |
| SRAM outputs | one buffer within 40 um, route within 60 um | 416 outputs, farthest buffer 33.7 um, farthest guide 56.3 um | R30 own check |
| Coverage | 90% lines and branches | 99.40% lines, 99.13% branches | `signoff run --only lock,design,bench,coverage,mutants` on ee9992f |
| Mutants | 85% and 70% | 90% (27 of 30 caught, 2 equivalent), 19 of 20 in control logic; 4 survivors listed in the run record | same run on ee9992f |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 passed | R30 sign-off |
| Release | SIGNOFF PASS with `--release` | 1.1 (SIGNOFF FAIL, 28 passed, electrical and die area failed) | release run on 6bf795b, R30's build |

## Closed and open

Only SIGNOFF PASS from the `signoff` command counts as signed off. Run R30,
on the RTL before the mends, closed the following items:
- setup +0.064 ns at ss in func, hold +0.070 ns at ff and the RTL match of
  the final netlist,
- the detailed route with no violation, no antenna net after the ECO, and
  clean DRC, LVS and routing checks (sign-off's DRC does not check density),
- the stage margins, the SRAM outputs, the cross-check, the scan simulation
  and the write bus probe among the project's own checks,
- power (136.96 mW), IR drop, the bench, coverage, mutants and the other
  checks that sign-off passed (R30 record, section 6).

Lock, frozen, rebuilt, levels and faults had nothing to judge in R30 (the
lock is compared by a release run). The items below stay open, and each
stands in `signoff/pending` with its figure:
- The global route overflows. R34, on the mended RTL and counted against
  real capacities, overflowed 457 gcells on its saved guides, 408 of them
  on the solver's own nets at the west edge of its fence, where the beam
  band meets the east zone. Its detailed route was stopped at 767
  violations after twelve passes, which took 100 minutes. Runs up to
  R33 were judged against wrapped met2 capacities (R30: 193 on the saved
  guides, cleared by its detailed route; R32: 165; R33: 531, with a
  branch of `east_beam_valid` detoured round the die).
- R30's clock skew is 1.073 ns at ss and 0.364 ns at ff on the final
  layout, with 32 tree pins over the clock-path limit at ss. Trial T18
  reached 0.680 and 0.241 ns with 13 pins. The global-route stage now
  balances and trims the tree on its own estimate (trial T18c: 0.405 and
  0.153 ns there), but the extracted routed block stays at 0.649 and
  0.245 ns, so a balance on extracted parasitics is still needed.
- R30's RC correlation is 63.2% at ss and 64.7% at ff against 90%.
- The frozen outline starts at 39.8% utilization against 46%, and its die
  area is 3,650,438 um2 against 3,475,000 um2.
- On R30, 109 pins miss the 1 ns slew limit at ss (worst 4.50 ns), and 2
  miss their capacitance limit. Trial T18, with the scan ports moved and
  the ECO's repair rounds, left 2 slew pins at ss and none at tt or ff.

The flow changes behind trials T18 and T18c (R31 trials record) went
through run R32 on the previous RTL up to a detailed route without
violation, in 76 minutes with the antenna route. R32 was stopped in its ECO
stage, so they have no sign-off figures yet.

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
the solver.

## Hand-off views

Run R30 wrote the views below into `build/malawi_bf/final/` at commit
0d13630, and they are not committed. Figures that rest on the SRAMs'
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
