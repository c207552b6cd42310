.. ============================================================================
.. r23_clean_checkout_route.rst : Clean-checkout build stopped after route
.. ============================================================================

==============================================
R23 Clean-checkout build stopped after route
==============================================

1 Run
=====

``make signoff THREADS=8`` ran from a clean checkout of commit 23402c1 with
an empty build folder: the closure changes of run R22 without the moved
output registers, and with the clock nets free on met1 to met4.

2 Results
=========

Without the moved registers, placement's congestion estimate fell from
1,203 to 591 and the global route after repair from 110 to 64 overflowing
gcells (41 in the north strip over ``u_cov_im``, 15 in the south strip, 5 in
the east band)::

    overflow_gcells 64
    setup_wns -0.165
    status stop

================================ ============ ============ ============
Figure                           R21          R22          R23
================================ ============ ============ ============
Placed WNS (ns)                  +0.204       +0.090       +0.090
Clock tree WNS / hold (ns)       +0.217/0.055 +0.066/0.053 +0.180/0.063
Clock tree skew at ss (ns)       .            0.316        0.256
Global route WNS (ns)            -0.516       -0.733       -0.165
Overflow after repair (gcells)   22           110          64
Router violations, pass 5        1,521        7,102        1,843
================================ ============ ============ ============

The detailed route converged like R21's and ended its 24 passes at 1
violation. Its antenna round then reached 3. The stage stopped at its last
placement check, before it saved the database::

    [WARNING DPL-0011] Padding check failed (1).
     u_beamformer.g_two_lanes.u_lane_sum_az.cell_3374
    [ERROR DPL-0033] detailed placement checks failed.

3 Cause and fix
===============

The antenna round places its diodes beside any cell, and one went beside a
cell that the npc.2 padding keeps one site clear. A diode has no poly and
cannot break npc.2, so the checks after antenna repair, in the global and
detailed route stages and in the ECO, now leave the padding out (commit
a854ef4). The next clean-checkout build started from an empty build folder
at that commit (run R24).

Not run: the ECO, the final database, the views and sign-off.
