# Malawi-BF

Malawi-BF is the beam processor of a telemetry tracking antenna. It takes a
16-element complex sample stream on its west edge, forms the sum, azimuth
difference, elevation difference and MMSE beams of every snapshot and sends
them east, estimates the array covariance and the cross-correlation with the
frame-sync pattern, solves for the MMSE weights once per window with a
fixed-point Cholesky solver, and reports averaged monopulse angle errors to
the servo controller on its own 20 MHz clock. It is built flat as one level,
`malawi_bf`, on sky130hd with ten kit SRAMs at an 80 MHz core clock.

![Placed layout of the second floorplan, cells coloured by unit, run R13](runs/layout.png)

The picture shows the clock-tree database of run R13, drawn by
`flow/lib/picture.tcl`: solver green, covariance engine yellow, beamformer
cyan, monopulse unit magenta, weight controller orange, input unit dark
green, servo interface brown, SRAMs pink.

The block is **not signed off**. The second floorplan places and builds its
clock tree, but its global route still overflows, so no routed database,
GDS or full sign-off run exists yet. The figures below come from the runs
named, recorded in `runs/`: R13 (placement, clock tree and global route of
the second floorplan) from commit 0022b43, R12 (quick routability
placements) from commit bc36e72, and the testbench, coverage and mutant
figures from sign-off on the RTL of commit d7e2f81.

## RTL freeze

The freeze is not declared. The RTL of commit 23cc21c carries the changes
that the second floorplan calls for (covariance read-modify-write on SRAM
port 0 alone, one shared steering and taper read bus, one shared write bus
for the steering and weight SRAMs and one for the solver's SRAMs). A routed
run must show that no further RTL change is needed, and run R13 already
names one candidate: the servo interface has no unit copy of the core reset
release, and that recovery path misses by 1.943 ns after the tree. The
outline of the current floorplan, derived in the floorplan section of the
specification, is given below.

| Outline | Value |
|---|---|
| Die | 2,331.28 x 1,490.56 um |
| Core | 2,311.04 x 1,468.80 um |
| Starting utilization | 46.0% (511,526 um2 of cells, SRAMs 2,282,429 um2) |
| Aspect ratio | 1.573 : 1 |

## Targets and results

The table compares each target with the latest measured figure and names the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam MACs per snapshot | at most 64 | 32 cycles x 2 = 64 | bench `workload` |
| COMPLEX_MACS | 2 to 4 | 2 | bench `workload` |
| Latency, west to east | at most 7 cycles | 7 | bench `workload` |
| Weight update | under one window | 6,887 of 32,768 cycles | bench `workload` |
| Size | about 36,000 cells | 47,639 synthesized | synthesis, commit 23cc21c |
| Starting utilization | 46% | 46.0% | R13 |
| Setup at ss_100C_1v60, func | 0 ns | +0.564 ns placed, -1.943 ns after the tree (core reset recovery to the servo interface), not repaired at global route | R13 |
| Hold, ss and ff | 0 ns | +0.031 ns placed, +0.054 ns after the tree | R13 |
| Global-route overflow | 0 | 57,196 (222 on a quick placement without repair, R12) | R13 |
| Clock-path slew | 0.22 ns at ss | 36 pins over, worst 0.511 ns | R13 |
| SRAM clock pin against its read registers | balanced | 0.176 ns worst (ss) | R13 |
| Detailed-route violations | 0 | not run on the second floorplan | . |
| Static IR drop | 3% per rail | not measured on a routed layout (estimate 0.27%) | . |
| RC correlation | 90% of nets within 10% | not measured: no routed block yet | . |
| Stage margins | cover the WNS shift | not measured on this design | . |
| Coverage | 90% lines and branches | 99.27% lines, 98.97% branches | sign-off, `coverage` |
| Mutants | 85% and 70% | 26 of 30, 19 of 20 in control logic | sign-off, `mutants` |
| Sign-off | SIGNOFF PASS | `lock`, `design`, `bench`, `coverage`, `mutants` and the early checks pass; the rest not run | sign-off |

## Closed and open

Closed:
- Interface and design specification with the second floorplan, its fence
  loads and crossing tables per opening and strip cut, reference model with
  its tests, and the review record (R1 to R28, the last seven from a review
  of the floorplan as built).
- Full RTL of every unit at COMPLEX_MACS 2 (4 also builds and passes its
  unit benches), with the covariance engine on SRAM port 0 alone and the
  shared read and write buses of the second floorplan.
- Top-level testbench: all twelve runs pass in sign-off, with MMSE beams
  compared bit-exactly, the window turn with taken symbols at slots 1011 to
  1023, and configuration packets racing weight generation on the shared
  write bus. `make write-bus` runs it again with a probe in the SRAM models
  that allows one port-0 write per cycle on each shared write data bus, on
  the RTL or a netlist, because sign-off does not let its own bench runs
  reach inside the design.
- Mutants: 26 of 30 caught, and 19 of 20 in control logic. No survivor
  changes what the interface specification defines at the ports.
  `request_cov` (4) is read only while its valid flag is set, and the edge
  that sets the flag also writes it. `steer_swap_done` (8) and
  `lane_second` (100) copy registers that the reset clears, so the first
  clock edge of a reset, which lasts at least 16 cycles, clears them too.
  Bit 31 of the monopulse sum power (29) needs both sum-beam parts at
  -32768, but the most negative beam sum, -(2^29 - 8192), rounds to -32767.
  With the symbol stage left running (27), a window without a symbol faults
  after the solver's copy, as one whose p is all zero, and the interface
  leaves that time free.
- Technology set-up, synthesis with unit-named cells, constraints for both
  modes with a clock-path slew limit, the second floorplan with one fence
  per unit, power grid, scan replacement, placement, scan stitching, clock
  tree through gate copies beside their registers and global route from
  make, with the floorplan check, the four-state reset check, the scan shift
  simulation, the write bus probe runs and the RC, stage-margin and clock
  reports, each seen to fail on a bad input.
- CI (`make ci`) in about 8 minutes on 15 cores.

Open (each miss stands in `signoff/pending` with its figure):
- Routing: the second floorplan's global route after the tree overflows
  (57,196, R13). Design repair grew the packed weight controller and
  covariance engine, and the legalizer, with the fences already removed,
  moved cells across the SRAM rows. The placement now builds the fences
  again after repair and legalizes with them, but that legalization stopped
  on solver cells with the default search and with a search of 2,000 um
  (R15, R16), for a cause not yet found. A failed fenced legalization now
  falls back to legalizing without fences, as in R13; that fallback has not
  run yet, and no run with held fences has reached global route. Detailed route, GDS, DRC, LVS, antennas, IR drop, power, extracted
  timing and the full sign-off run are therefore not known.
- Timing: the core reset's release reaches the servo interface's
  core-domain registers through 6.5 ns of wire from the west opening and
  misses recovery by 1.943 ns after the tree (R13).
- Clock tree: 36 clock pins over the 0.22 ns clock-path limit after the
  tree on the second floorplan (R13).
- RC correlation and stage margins: not measured, since no routed block
  exists yet.
- RTL freeze: waits for a routed run, as above.
- Known weaknesses: the review of the floorplan as built (R22 to R28) found
  the channel and the north strip's east end near or over their met3
  tracks, the factor SRAMs 5.24 um above their rows' south edges, and the
  ties of `u_steer_0`'s unused port on the core's west edge; each waits for
  the routed run named in the review record.

## Build and test

The tools needed are Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy and
pytest, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It builds the technology set-up and then runs three parts side by side,
which share the cores that `nproc` reports (`CI_THREADS` overrides the
count). A quarter of the cores, at least one, go to the flow part and the
rest to the bench part, and the write bus probe runs beside them with the
flow part's share.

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
15-core machine, taken when these CI targets came in (design and flow as of
commit 30d7b33).
Other jobs shared the machine during the run (load average up to 21 on the
15 cores), so these are not the times of an idle machine. The write bus
probe came in later and runs beside the bench part (4 min 46 s on 3 cores).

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

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, then runs the whole sign-off and the project's own checks,
and fails if either fails. `make views` writes the hand-off views (GDS, LEF,
Liberty per corner in a session each, netlist, SPEF per corner, SDC per
mode).

## Documents

- `doc/specification.rst`: the design specification.
- `doc/interface.rst`: ports, formats and behaviour at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the run table and a record of each run that decided something.
