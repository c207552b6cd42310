# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Placed layout](runs/layout.png)

The block is **not signed off**, and it does not route yet. The figures
below come from commit 67b84a6 (RTL 7f353b3) and the runs named, recorded
in `runs/`.

## Targets and results

The table compares each target with the latest measured figure and names the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | bench `workload` |
| Latency, west to east | at most 7 cycles | 7 | bench `workload` |
| Weight update | under one window | 6,727 of 32,768 cycles | bench `workload` |
| Size | about 36,000 cells | 47,100 synthesized | R03 |
| Starting utilization | 46% | 46.0% (core 2,325.76 x 1,466.08 um, 1.586:1) | R04 |
| Setup at ss_100C_1v60, func | 0 ns (placement aim -0.63 ns) | -4.751 ns placed | R04 |
| Hold | 0 ns | +0.035 ns placed (ss) | R04 |
| Global-route overflow | 0 | 41,221 | R04 |
| Clock-pin slew at tt | 150 ps | 143 ps (first placement) | R05 |
| Static IR drop | 3% per rail | not measured on a routed layout | . |
| RC correlation | 90% of nets within 10% | not measured on this design | . |
| Stage margins | cover the WNS shift | not measured on this design | . |
| Mutants | 85% and 70% | 23 of 30, 18 of 20 (before the last bench cases) | sign-off, `mutants` |
| Sign-off | SIGNOFF PASS | not run past placement | . |

## Closed and open

Closed:
- Interface and design specification, reference model with its tests, and
  the review record.
- Full RTL of every unit at COMPLEX_MACS 2 (4 also builds and passes its
  unit benches).
- Top-level testbench: all eleven runs pass in sign-off (`lock`, `design`,
  `bench`).
- Technology set-up, synthesis, constraints for both modes, floorplan, power
  grid, scan replacement and placement from make, with the floorplan check,
  the four-state reset check, the scan shift simulation and the RC,
  stage-margin and SRAM clock reports, each seen to fail on a bad input.

Open (the first four stand in `signoff/pending` with their figures):
- Mutants: at the last run 23 of 30 were caught over all modules and 18 of
  20 in control logic. The testbench has since gained cases for three of
  the survivors, and of the other six, five cannot reach a port by analysis
  (four lost resets of registers that are reloaded before use, one
  unreachable power bit).
- Placed timing: -4.75 ns, mostly the synchronous-reset fanout into the
  covariance engine, the weight controller's multiplier rows and the beam
  lanes' first multiply stage.
- Routing: 41,221 global-route overflow. The band and channel are loaded
  above 80% while the west zone and the strips are nearly empty.
- Clock tree: 0.57 ns skew at ss and three clock-gate enable checks.
- Detailed routing, GDS, the full sign-off run, IR drop, RC correlation and
  stage margins have not run on this design. The RTL is not frozen.

## Build and test

The tools needed are Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy and
pytest, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It runs the sign-off tool on the lock, the design description, the
testbench and the mutants, the flow through placement, the early sign-off
check of the placed database, and the floorplan check. It takes about 100
minutes, most of it in the testbench's C++ build (about 29 minutes on one
core), the mutant runs and `repair_design`, against a 20-minute aim.

`make signoff` rebuilds every stage from a clean checkout to GDS and runs
the whole sign-off and the project's own checks. `make views` writes the
hand-off views.

## Documents

- `doc/specification.rst`: the design specification.
- `doc/interface.rst`: ports, formats and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the run table and a record of each run that decided something.
