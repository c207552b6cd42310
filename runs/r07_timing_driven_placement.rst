.. ============================================================================
.. r07_timing_driven_placement.rst : Re-pipelined RTL and timing-driven placement
.. ============================================================================

================================================
R07 Re-pipelined RTL and timing-driven placement
================================================

1 Run
=====

``make place`` (4 threads) rebuilt the technology set-up, synthesis, the
floorplan and placement at commit e0447b1, which holds the re-pipelined RTL
with the widened beam lane, the derived layer RC table and the new
placement settings. Figures are at ss_100C_1v60 in mode func with ideal
clocks and placement parasitics.

2 Causes taken from R04 and R06
===============================

Three causes were read from the paths and the legalizer's report of the
earlier runs.

- Logic depth. The weight controller's multiplier rows, the covariance
  engine's pending-sum select and the beam lanes' first multiply stage were
  1.6 to 6.7 ns over the period with placement wires, and one net carried
  the core reset release to every flop of the domain.
- Placement density. The target density was the mean row density plus 25
  points (0.78), so the band and the channel were filled above 80% and had
  no room for the cells that timing repair adds. In R06 the last
  legalization moved cells up to 230 um and undid the repair.
- Placement without timing. Global placement did not weigh critical nets,
  and setup was first repaired after the clock tree, in the fullest regions.

3 Changes
=========

The RTL builds its slow arithmetic from Booth digits, 3:2 compressors and
prefix adders whose levels are kept nets, selects the covariance pending sum
a cycle ahead, and gives each core unit its own third-stage reset copy. No
cycle count at the ports changed. Placement is timing-driven, its target
density is the mean row density plus 12 points (0.65), and setup is
repaired before legalization with the stage's margin of 0.30 ns.

4 Figures
=========

The table compares the placed block with the last placement of the RTL of
commit 7f353b3 (the floorplan and settings of R04, 8 threads).

=================================== ============== ==============
Figure                              7f353b3        R07
=================================== ============== ==============
Flat synthesized cells              47,110         47,549
Placed cells (no taps)              .              54,088
Cell area at the floorplan (um2)    518,507        509,059
Placed cell area (um2, no taps)     .              563,682
Setup WNS, placed                   -6.656 ns      +0.135 ns
Setup TNS, placed                   -1,284.8 ns    0
Hold, placed                        +0.035 ns      +0.029 ns
Setup WNS, global-route estimate    -8.105 ns      -0.375 ns
Global-route overflow (estimate)    41,221         35,457
Wire length (estimate)              3.78 m         3.80 m
Largest legalization move           .              209 um
Legalization HPWL growth            .              5%
=================================== ============== ==============

The global-route estimate of the placement stage leaves out the ideal
clocks and uses the older layer adjustments (0.45 and 0.35 on met1 and
met2), so its overflow is comparable with the earlier column only. The worst placed path
runs from the west_element port through the prefetch wrap decode to the
steering page flop (+0.135 ns).

The regions are loaded as follows (cells over free row area, taps out).

============ ========= =========
Region       7f353b3   R07
============ ========= =========
West zone    28.8%     46.6%
Beam band    81.1%     66.5%
Channel      83.1%     66.4%
East zone    62.3%     61.5%
North strip  33.6%     39.3%
South strip  0.1%      21.9%
============ ========= =========

5 Outline
=========

The floorplan derived from this synthesis gives a core of 2,311.96 x
1,466.08 um (aspect 1.577) at 46.0% starting utilization, and a die of
2,332.20 x 1,487.84 um (3,469,940 um2).

6 Open
======

Placement meets setup with ideal clocks. The band and the channel stay
above the plan's 60% at the start, and the global-route estimate still
overflows, mostly on met1 and met2. The clock stage and the global route of
this placement follow in R08.
