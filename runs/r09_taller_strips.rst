.. ============================================================================
.. r09_taller_strips.rst : Trial of a taller north strip and channel
.. ============================================================================

=============================================
R09 Trial of a taller north strip and channel
=============================================

1 Run
=====

R08 found more nets along the north strip and the channel than they have
met3 tracks. This trial tested whether taller strips remove the overflow.
``make floorplan place`` ran at commit e760ff2 with the north strip raised
from 34 to 50 um and the channel from 87 to 108 um, in a scratch copy of
the floorplan script (4 threads). Nothing else changed. The figures are
those of the placement stage, whose global-route estimate leaves out the
ideal clocks, so they compare with R07.

2 Figures
=========

The taller core reached the aspect limit of 1.5, so the starting
utilization came out at 45.8%.

=================================== ============== ==============
Figure                              R07            R09
=================================== ============== ==============
Core (um)                           2,311.96 x     2,256.30 x
                                    1,466.08       1,504.16
Setup WNS, placed                   +0.135 ns      +0.137 ns
Setup WNS, global-route estimate    -0.375 ns      -0.317 ns
Global-route overflow (estimate)    35,457         34,215
Wire length (estimate)              3.80 m         4.03 m
North strip load                    39.3%          46.1%
Channel load                        66.4%          65.8%
Beam band load                      66.5%          66.4%
East zone load                      61.5%          59.9%
=================================== ============== ==============

3 Diagnosis
===========

The overflow fell by 3.5% while the wire length grew by 6%. The placer
filled the added rows with cells at the same density as before, so the
strips gained tracks and the nets that use them in equal measure, and the
narrower core pushed the west and east zones further apart. Taller strips
alone are therefore not the fix. The overflow follows the cell density of
the band and the channel (66%) and the buses that cross the SRAM rows, and
the next trials must lower the first and shorten the second, for example
by fencing the units into their planned regions and by SRAM orientations
that keep each unit's ports on its own side. The floorplan script was not
changed.
