.. ============================================================================
.. r19_first_routed_pass.rst : Tall outline through detailed route
.. ============================================================================

==============================================
R19 Tall outline through detailed route
==============================================

1 Run
=====

The RTL with the servo interface's own reset copy ran ``make grt`` and then
``make route`` at commit e756ac7 on the tall outline (7 and 9 threads). The
floorplan puts each reset copy in the fence of the unit that it clears and
the synchronizer stages in the input fence, and the antenna repair at
global route may end with overflow (run R18).

2 Placement, tree and global route
==================================

Design repair took 225 s and every fence kept 99.9% to 100% of its cells.
The global route after the tree overflowed in 15 gcells, and in 22 after
the stage's repair and second route, all in the north strip over
``u_cov_im``, the fullest cut of section 9.4::

    Total          1028997        426582           41.46%             1 /  1 / 15
    [INFO GRT-0018] Total wirelength: 3976559 um
    [INFO GRT-0012] Found 1015 antenna violations.
    [INFO GRT-0012] Found 3 antenna violations.

The antenna repair needed five rounds and about 3,180 diodes for 1,015
violations at its 30% margin.

=============================== ============ ============ ============
Figure                          Placement    Clock tree   Global route
=============================== ============ ============ ============
Setup WNS (ns)                  +0.204       +0.217       -0.096
Setup TNS (ns)                  0            0            -0.133
Hold WNS (ns)                   +0.029       +0.055       +0.012
Overflow                        445 est.     .            22
Wire length (m)                 3.57 est.    .            3.98
=============================== ============ ============ ============

The slacks at global route are after its repair (before it: -0.780 ns,
-3.795 ns and -0.060 ns). The tree's insertion was 4.012 to 4.338 ns at ss
(skew 0.326 ns, 0.119 ns at ff), the SRAM clock pins within 0.139 ns of
their read registers, and 15 clock pins over the 0.22 ns limit (worst
0.245 ns at ``u_input.sample_q[2]/CLK``).

.. image:: r19_congestion.png
   :width: 400

3 Detailed route
================

The router started from 54,532 violations, 23,425 of them met1 shorts,
held about 34,000 through its first two passes and reached none at its
16th::

    [INFO DRT-0199]   Number of violations = 54532.
    [INFO DRT-0199]   Number of violations = 34179.
    [INFO DRT-0199]   Number of violations = 6786.
    [INFO DRT-0199]   Number of violations = 1167.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 123 net violations.

The antenna round after the route left 9 nets over, which the ECO stage
repaired.

4 ECO and final database
========================

The ECO stage read the routed block's extracted parasitics, one corner a
session, and repaired 304 electrical misses, the setup WNS of -0.324 ns and
the hold misses, and took 8 of the 15 clock drivers whose pins were over the
clock-path limit to their next size (the other 7 were at the largest size
allowed). Its incremental route then stopped on a pin that no edit had
touched, and a second route in the same session held 2,380 violations, the
first route's count at the stop::

    [ERROR DRT-1231] Pin u_input.waiting_count\[9\]/RESET_B does not have access point
    [INFO DRT-0199]   Number of violations = 2380.

The stage now removes every signal wire after the edits and routes again
from the guides in the same session (commit 4784cb8). That route reached no
violation at its 16th pass and its antenna rounds none, so the final
database has no router violation and no antenna violation::

    edits cells 22 nets_rerouted 505
    drc_count 0
    antenna_violations 0

5 Sign-off
==========

``signoff run signoff/malawi_bf.toml -j 10 --record`` read this database
(final commit 627f423, whose flow gives the same database) and ended with
SIGNOFF FAIL: 20 checks passed and 9 failed. The checks that passed are
lock, design, bench, coverage, mutants (26 of 30 and 19 of 20), size,
structure, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, LVS, parasitics, corners, exceptions and goals. The failures are
listed below by size.

================= ============================================================ =====================================================
Check             Sign-off's line                                              Cause
================= ============================================================ =====================================================
gatesim           12 final-netlist runs fail: ``scan_out is 2c outside shift   The stitched chains drive ``scan_out`` directly, so
                  mode``                                                       the port follows the last flip-flop in function mode
power, ir         the workload fails on the final netlist (same line)          As above, so no activity and no drop were measured
electrical        slew 130 pins over at ss (worst ``east_beam_data[29]``       Beam output registers far from the east pins, SRAM
                  3.234 ns), capacitance 23 (``u_weight_mmse`` ``dout1[14]``   port-1 data pins driving the band's wires unbuffered,
                  245 fF against 27.56 fF), 113 ports without a buffer         no port buffers in the flow
drc               6 of npc.2 (``o21ai_0`` beside ``and2_0``)                   A kit cell pair that breaks NPC spacing when abutted
slack             setup -0.186 ns, 6 of 21,732 endpoints (covariance           Covariance adder path; hold +0.017 ns at ff
                  ``stage_select`` to ``adder_b``)
clocks            slew 161.96 ps at tt against 150 ps, 7 register clock pins   Long extracted leaf nets, see the clock report below
constrained       8 outputs without output delay in func (``scan_out``)        As for gatesim
sdc               ``scan_*`` driver and load in func not given                 Configuration: the scan ports had a port entry for
                                                                               shift only
================= ============================================================ =====================================================

The project's own checks ran on the final netlist and views. The scan shift
simulation passed through all eight chains. The four-state reset check
failed, because ``scan_out[2]`` follows a chain end without reset. The write
bus probe passed on the final netlist. The clock report failed at every
corner: 81 clock-tree pins over 0.22 ns at ss (worst 0.597 ns at
``clock_trunk_10_repeater_2/A``), 4 at tt and 2 at ff, with a skew of
0.833 ns at ss, against 0.326 ns on placement parasitics after the tree. RC
correlation failed: 31.5% of the 7,649 nets over 100 um were within 10% at
ss (33.3% at ff), with the global-route estimate 11.9% under the extracted
capacitance at the median. The stage margins failed at placement and the
tree (shifts of 0.389 ns and 0.357 ns against margins of 0.300 ns and
0.200 ns) and held at global and detailed route.

6 Fix
=====

The stitching gates each ``scan_out`` with ``scan_enable`` (commit
51f5107), as the scan simulation's own test netlist already did, and the
sign-off configuration gives the scan ports their driver and load in
function mode. Run R21 repeats the pass from the scan stage with both.
