.. ============================================================================
.. r04_routability.rst : Floorplan and placement rework for routing
.. ============================================================================

==================================
R04 Routability rework
==================================

1 Run
=====

Starting from R02 (111,570 overflow), placement variants were judged by a
global route with congestion allowed and ten extra iterations, on the
42,643-cell netlist in a scratch build, then the chosen settings were run
through ``make floorplan place check-floorplan`` on the re-pipelined netlist
(47,110 cells, 8,985 flops).

2 Diagnosis
===========

The congestion map showed every free region near or above capacity rather
than one hot spot: the channel at about 100%, the band and the gaps at 92 to
95%, the strips at 80 to 88%. About three quarters of the overflow lay over
SRAM outlines, from nets that found no room beside the macros. Two sources
dominate: the port-0 buses of the six SRAMs that face the channel, and nets
whose pins sit at one row's height in different gaps (the shared weight
address bus, the covariance and steering selects), which run straight over
the macros.

3 Experiments
=============

The variants and their overflow are listed below. Differences of a few
thousand are within the run-to-run spread.

=========================================================== ==========
Change                                                      Overflow
=========================================================== ==========
R02 placement, gaps blocked                                 33,776
Gaps open, density 0.60                                     30,992
Partial 50% blockages in the gaps                           77,669
Routability-driven placement                                33,233
Stack north 34, band 92, channel 87 um, gaps open           26,264
Same stack, density 0.80                                    24,689
Same stack at 40% utilization (not allowed, for scale)      12,401
=========================================================== ==========

Global-route layer adjustments change the figure most: on one variant none
gave 1,764, 0.2 on met1 and met2 with 0.1 above gave 8,491, and the chosen
0.45, 0.35, 0.10, 0.10 gave about 26,000.

4 Result
========

The real build with the chosen stack, open gaps, density of all free rows
plus 0.25 and a buffered scan enable gave the figures below, from
``make place`` at commit 67b84a6.

=============================== ==================================
Figure                          Value
=============================== ==================================
Core                            2,325.76 x 1,466.08 um (1.586:1)
Starting utilization            46.0%
WNS, TNS (ss, func)             -4.751 ns, -1,057.0 ns
Worst hold slack                +0.035 ns
WNS after global route          -8.105 ns
Overflow                        41,221 (met1 66%, met2 68%)
Region loads                    west 29%, band 81%, channel 83%,
                                east 62%, north 34%, south 0%
Cell area without taps          0.538 mm2
Scan-enable worst slew          0.36 ns (was 170 ns)
Pins over the 1.0 ns limit      199
=============================== ==================================

5 Next
======

The block does not route at 46% on met1 to met4 with this row plan. The
load is uneven (west zone and strips nearly empty, band and channel above
80%), so the next run moves logic out of the band and channel by region
(fences or placement guides for the input unit, the covariance engine and
the weight controller) and measures the detailed-routing cost of lower
layer adjustments. The worst placed paths are now outside the solver: the
synchronous resets fed from u_core_reset.release_n into
u_covariance.pending_re (a high-fanout net that needs its own buffer tree or
a registered copy per unit), u_weight_ctrl.m1_row and
u_covariance.contrib_index to pending_re.
