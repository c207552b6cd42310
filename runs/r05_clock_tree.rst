.. ============================================================================
.. r05_clock_tree.rst : Clock tree on a designed trunk
.. ============================================================================

==================================
R05 Clock tree
==================================

1 Run
=====

The clock stage ran on copies of the scan-stitched database of the R02
placement, first with the tree builder alone over the whole core, then with
a trunk of the project's own and the builder below its taps. Figures are
from one corner per session with placement parasitics.

2 Diagnosis
===========

The builder laid its H-tree over the whole core and ignored that the SRAMs
cover 70% of it. Branch points that fell on a macro were pushed to its edge,
so the clusters of one branch ended up far apart. The worst buffer drove 9
loads up to 1,813 um away, which gave the 1.09 ns clock-pin slew. Each gated
net got its own tree from wherever placement had left its gate, and the
builder then delayed the free registers to match, which was the 1.8 ns chain
of delay buffers at the root. One clkbuf_8 stage costs 0.35 to 0.55 ns at
ss while wire delay on met3 and met4 is small, so insertion is set by the
number of stages. Four SRAM clock pins had been hung on gated leaf nets.

3 Change
========

A root buffer at the core_clk port, one repeater along the beam band and a
buffer at the band edge near the core centre. The five clock gates and one
buffer for the free registers sit there, and each drives its own copy of a
three-level H-tree, so gated and free registers pass the same number of
stages. Nodes that fall on a macro move to the nearest free edge, branches
over 650 um get repeaters, and the builder runs only on the 70 tap nets and
on servo_clk (clusters of 16 within 50 um). Every SRAM clock pin has its own
buffer on the free clock. Trunk nets carry double width and spacing.

4 Figures
=========

The tree before and after is compared below (ns unless noted).

=============================================== ============ ============ ======== ========
Figure                                          First, ss    Trunk, ss    Trunk, tt Trunk, ff
=============================================== ============ ============ ======== ========
Insertion delay, core_clk                       5.29-6.37    5.35-5.91    3.00-3.31 1.84-2.08
Skew within core_clk                            1.09         0.57         0.30     0.24
Worst register or SRAM clock-pin slew           1.091        0.223        0.143    0.099
Clock pins over 150 ps                          3,470        3,139        0        0
Port registers, largest distance from the mean  0.209        0.156        0.087    0.067
SRAM pin against its read registers, worst      0.334        0.417        0.198    0.172
Clock buffers                                   2,799        1,541        .        .
=============================================== ============ ============ ======== ========

Setup WNS after the stage at ss was -4.95 ns (solver reciprocal square root
of the older RTL, covariance write data), and hold at ff was clean.

5 Open
======

The skew is above the 0.3 ns aim, because each padding step is a whole
clkbuf_8. Three clock-gate enable checks fail (-3.24 ns on the covariance
engine's gate, -1.63 and -0.83 ns on two others), since the gates sit at
the centre and their clocks arrive 4 ns before the enable registers'. The
tree has not yet run on the R04 placement, and the route stage still allows
clock nets on met1 and met2.
