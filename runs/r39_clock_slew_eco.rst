.. ============================================================================
.. r39_clock_slew_eco.rst : Clock-path slew on one trunk net, trials T23, T24
.. ============================================================================

=====================================================
R39 Clock-path slew on the trunk round u_chol_re
=====================================================

1 Aim
=====

R38's final layout has 2 clock-tree pins over the SDC's clock-path limit of
0.22 ns at ss, in func and shift: ``clock_trunk_1101_repeater_2/A`` at
0.2762 ns and ``clock_trunk_1101_repeater_1/Y`` at 0.2746 ns. Sign-off's
electrical check does not list them; the project's clock report does. R39
rebuilt commit bd7e8fe from an empty build folder up to the routed stage
(``make route THREADS=12``, with the global-route stage at 10 threads) and
tried two mends in the ECO stage on that routed database.

2 Cause
=======

Both pins lie on the net from ``repeater_1`` to ``repeater_2`` of the branch
from trunk node 110, below the SRAM ``u_chol_re`` (x 1591.6 to 2071.4 um, y
1038.5 to 1436.0 um), to node 1101 above it. The branch runs round the
SRAM's east side, 907 um, and the plan sets its two repeaters 324 um apart,
within a clkinv_8's reach of 367 um into one inverter. Placed into row
gaps, ``repeater_1`` went from the planned point (2081.4, 1094.6) to
(2145.9, 1093.4) and ``repeater_2`` from (2081.4, 1418.6) to (2065.4,
1444.3), beside the SRAM's pin row. The global router then took the net
east to x = 2208 um and north to y = 1469 um: 12 guides, about 600 um, for
a gap of 431 um. R39's figures for that net, at ss:

=================================== ===============
Estimate                            Slew at 2/A
=================================== ===============
Tree stage, placement               0.187 ns
Global-route stage, guides          0.281 ns
R38, extracted final layout         0.2762 ns
=================================== ===============

The detour is there before the detailed route, and the tree stage's
estimate, which the tree meets with 10% to spare, does not see it.

3 Trials
========

Trial T23: the ECO took the kit's clkbuf_16 and clkinv_16, which the
dont-use list holds out of every stage, as the next size of an over-limit
clock cell. Its first round resized three clock cells. Legalization, with
the cells round them locked, moved ``repeater_1`` 158 um to (2052.5,
1028.2), at the SRAM's south-east corner, and the incremental route took
the net round to x = 2242 um and y = 1531 um. T23's full sign-off gave
SIGNOFF OPEN with 29 checks passed, open on the die-area goal alone, setup
+0.136 ns and hold +0.038 ns, and the clock report found the same two pins
at 0.372 and 0.240 ns at ss, and ``repeater_2/A`` at 0.244 ns at tt, with a
skew of 0.590 ns at ss and 0.193 ns at ff. Of the other own checks, the RC
correlation (open) and the stage margins (pass) ran, the SRAM outputs and
the write bus probe began, and the run was stopped before the cross-check,
the scan simulation and the unit testbenches.

Trial T24 (commit 986d737): the cells within 20 um and two rows of a
resized clock cell were freed without padding, and a net of a resized cell
that stayed within one gcell kept its old guides. ``repeater_1`` moved
2.7 um and ``repeater_2`` 13.3 um, and 3 nets kept their guides, but the 83
freed cells took 146 nets into the incremental route. The second round's
extraction gave setup -1.929 ns at ``u_solver.copy_loaded_re[31]/D``, hold
-0.026 ns and 6 slew pins over, and the stage made no further edit. The run
was stopped there; no sign-off ran on it.

4 Result
========

Commit 124721b restores R38's ECO. The two pins stay over the limit, and
the README lists them among the known issues by sign-off's names. A mend in
the tree plan, which counts the row-gap move and the global router's
detour at the SRAM corner, is still to be built and run; it changes the
tree stage and so every stage after it.
