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
