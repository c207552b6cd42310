.. ============================================================================
.. r02_first_placement.rst : First placement of the full design
.. ============================================================================

==================================
R02 First placement
==================================

1 Run
=====

``make place`` at COMPLEX_MACS 2: 7,103 flops replaced by scan flops
(449,193 um2 of cells), core 2,223.18 x 1,466.08 um at 46.0% starting
utilization, 11,785 taps, ``repair_design`` (755 s, 2,898 buffers), then a
global route with congestion allowed to judge the floorplan.

2 Results
=========

The placed timing and the global route gave the figures below.

=============================== ====================
Figure                          Value
=============================== ====================
WNS, TNS (ss, func)             -10.719 ns, -3,601.8 ns
Worst hold slack                +0.029 ns
Global-route overflow           111,570
Layer usage met1 to met4        90%, 111%, 53%, 57%
WNS after global route          -19.6 ns
Region loads after repair       65% to 77%
=============================== ====================

The tool's own lines on the worst path::

    Startpoint: u_solver.u_rsqrt.bound[2]
    Endpoint: u_solver.u_rsqrt.bound[47]
    ... 38 logic levels, 24 ns of logic ...

3 Diagnosis
===========

The timing miss is logic depth in the solver's reciprocal square root and
multiplier slices, not placement. The overflow has two causes. The placer's
target density was the rows' utilization plus 0.1, with the row gaps closed
by soft blockages, so the band, channel and east zone were packed to 65 to
77% and their met1 and met2 ran out. About 80% of the overflow markers lay
over SRAM outlines, where met1 to met4 have no capacity, because the router
pushed nets out of the full regions. ``scan_enable`` drove 7,569 pins with no
buffer, since the function SDC holds it at 0 and ``repair_design`` skips it.

4 Next
======

Uniform lower placement density over all free area, partial blockages in
the gaps, a buffered scan enable and global-route layer adjustments, judged
at global route before any detailed routing. The solver and monopulse paths
are re-pipelined in the RTL.

5 Not checked
=============

No clock tree, detailed route or extraction was run on this database.
