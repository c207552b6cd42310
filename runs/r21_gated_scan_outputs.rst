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
