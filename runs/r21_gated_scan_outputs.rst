.. ============================================================================
.. r21_gated_scan_outputs.rst : First pass again with gated scan outputs
.. ============================================================================

==========================================
R21 First pass with gated scan outputs
==========================================

1 Run
=====

Run R19's sign-off failed gate simulation, power, IR drop, the output
constraints and the project's four-state check on one cause: the stitched
chains drove ``scan_out`` directly from their last flip-flops, so the ports
followed them in function mode, where the interface states 0. The stitching
now gates each ``scan_out`` with ``scan_enable`` (commit 51f5107). The run
repeated the pass from the scan stage (``make grt``, ``make route``, ``make
final`` with 14 threads) on the placement of run R19, which the flow library
change of commit 627f423 gives unchanged.

2 Results
=========

The tree was that of run R19. The global route overflowed in 16 gcells and
in 22 after the stage's repair, and the detailed route, from 54,111
violations, reached none, with 6 antenna nets left for the ECO stage. The
ECO stage found more to repair than in R19::

    before setup_wns -0.702 hold_wns -0.133 electrical 346
    clock drivers over the clock-path limit 14, resized 8
    edits cells 57 nets_rerouted 567
    drc_count 0
    antenna_violations 1

=============================== ============ ============ ============ ============
Figure                          Clock tree   Global route Route        ECO input
=============================== ============ ============ ============ ============
Setup WNS (ns)                  +0.217       -0.516       -0.217       -0.702
Setup TNS (ns)                  0            -1.001       -0.417       .
Hold WNS (ns)                   +0.055       -0.122       -0.163       -0.133
Overflow                        .            22           .            .
Wire length (m)                 .            3.97         .            .
=============================== ============ ============ ============ ============

The global-route and route slacks are on global-route parasitics after the
stage's repair, the ECO input's on the routed block's extraction. The
gates changed the routing enough that the covariance adder path, the worst
in both runs, came out 0.38 ns worse before the ECO than in R19.

3 Sign-off
==========

``signoff run signoff/malawi_bf.toml -j 11 --record`` on this database ended
with SIGNOFF FAIL, 25 checks passed and 4 failed. Gate simulation (24 of 24
runs), power, IR drop, constrained, SDC and clocks now pass::

    PASS  power        4 of 4 items passed, 631 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 789 s
    FAIL  slack        41 of 42 items passed, 539 s
            fail setup/func/ss_100C_1v60: -7.8345 ns (at least 0), u_covariance.stage_select[1]/Q to u_covariance.adder_b[169]/D; 20 of 21708 endpoints miss, by 63.85 ns in all
    FAIL  drc          3 of 4 items passed, 837 s
    FAIL  mutants      1 of 2 items passed, 883 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

=================== =========== =========== =============================================
Class               R19         R21         Note
=================== =========== =========== =============================================
Setup WNS at ss     -0.186 ns   -7.834 ns   Covariance operand select, see below
Failing endpoints   6           20
Hold WNS at ff      +0.017 ns   +0.038 ns
Slew pins at ss     130         259         Covariance select nets, SRAM port-1 data
Capacitance at ss   23          22          Weight SRAM ``dout1`` up to 273 fF
Ports unbuffered    113         119
npc.2 markers       6           6           ``o21ai_0`` beside ``and2_0``
Gate simulation     12 fail     pass        Scan outputs gated
Power, IR drop      not run     136.4 mW,   SRAMs at 6 mW each
                                0.42%
Clock pins > 0.22   81 at ss    29 at ss    Project clock report
Mutants             26 of 30    25 of 30    Survivor 17's analysis timed out
=================== =========== =========== =============================================

The setup regression comes from the ECO's route. The covariance operand
select register ``stage_select[1]`` drives 562 fF, 1.42 ns, and its first
buffer 2.86 ns more, on nets that the ECO routed again from their guides
with every other net. R19's ECO, with the same script, left the same path
at -0.186 ns. The ECO must keep long nets on their earlier topology, or
the select needs a buffer tree placed with its loads, before the next
pass. Survivor 17 is set aside by a proof-free analysis with 20 s of CPU
(``prlimit --cpu=20``), which needs about 16 to 18 s and did not finish
while the project's own checks shared the machine. CI therefore runs its
bench part alone, after the flow part.

The project's own checks on this layout: the scan shift simulation passed
through all eight chains and the write bus probe passed on the final
netlist. The clock report found 29 pins over 0.22 ns at ss, 7 at tt and 2 at
ff (worst 0.600 ns at ``clock_trunk_010_repeater_3/A``). The stage margins
failed, since sign-off is 7.3 ns under the detailed route's estimate.

The RC correlation check, run again on this layout with the layer RC table
calibrated on run R19's extraction (commit 554a82e), found 64.6% of the
7,679 nets over 100 um within 10% at ss and 66.5% at ff, near the 65.1% and
66.9% of the layout that the table was fitted on.
