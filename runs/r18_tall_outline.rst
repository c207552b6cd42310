.. ============================================================================
.. r18_tall_outline.rst : Tall outline beside the 46% run
.. ============================================================================

=========================================
R18 Tall outline beside the 46% run
=========================================

1 Run
=====

The placement of run R17 ran beside it at commit bca484d on the tall
outline (``OUTLINE=tall``, 4 threads), whose strips hold every net at their
fullest cut to 70% of met3 and of the met1 that the placement adjustment
leaves (specification section 9.1): north strip 102 um, band 114 um, channel
79 um. The core is 2,313.80 x 1,542.24 um at the aspect limit of 1.5, and the
starting utilization 39.8%.

2 Results
=========

The global route after the tree overflowed in 11 gcells, against 4,330 at
46% in run R17::

    met1            299032        144378           48.28%             0 /  1 /  1
    met2            312547        142819           45.70%             0 /  1 /  7
    met3            249314        108759           43.62%             1 /  0 /  2
    met4            168183         33033           19.64%             0 /  1 /  1
    Total          1029076        428989           41.69%             1 /  3 / 11
    [INFO GRT-0018] Total wirelength: 3993464 um

So the stage repaired design and timing and routed again (21 overflowing
gcells). The antenna repair then found 1,001 violations at its 30% margin,
inserted about 2,850 diodes and stopped in its own incremental route::

    [INFO GRT-0012] Found 1001 antenna violations.
    [INFO GRT-0012] Found 686 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

=============================== ============ ============ ============
Figure                          Placement    Clock tree   Global route
=============================== ============ ============ ============
Setup WNS (ns)                  -0.004       +0.217       -0.638
Setup TNS (ns)                  -0.004       0            -3.10
Hold WNS (ns)                   +0.029       +0.062       -0.076
Overflow                        418 est.     .            11
Wire length (m)                 .            .            3.99
=============================== ============ ============ ============

The slacks at global route are before its repair. The tree's skew was
0.256 ns at ss and 0.130 ns at ff, and 4 clock pins were over the 0.22 ns
limit (worst 0.235 ns at ``clock_split_1/A``).

3 Diagnosis and fix
===================

The outline routes, so the pass goes on with it (run R19), and the 46%
target is listed as pending with the best figure at 46% (run R17). The
antenna repair's incremental routes refuse to end with any overflow unless
they are allowed to, as the stage's full routes are, so the repair now runs
with ``-allow_congestion``. No detailed route was started from this run,
because its RTL lacked the servo interface's reset copy.
