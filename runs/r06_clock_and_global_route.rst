.. ============================================================================
.. r06_clock_and_global_route.rst : Clock tree and global route on R04
.. ============================================================================

==========================================
R06 Clock tree and global route on R04
==========================================

1 Run
=====

The clock stage and the global route ran from make on the R04 placement
(commit 2aa1ef5 with the route changes of 37b15e6, 8 threads), as the first
attempt to take the block to detailed routing. Two global routes of the
placed database, with 3 threads each, compared the layer adjustments first.

2 Layer adjustments
===================

The placed database was routed with every net, the ideal clocks included,
and 30 congestion iterations. The table gives the router's final report.

=================================== ============== ==============
Figure                              0.45/0.35/0.1  0.2/0.2/0.1
=================================== ============== ==============
met1 overflow                       22,280         14,471
met2 overflow                       25,127         17,757
met3 overflow                       9,226          4,158
met4 overflow                       4,711          2,213
Total overflow                      61,344         38,599
Wire length (m)                     4.67           4.67
=================================== ============== ==============

Adjustments of 0.2 on met1 and met2 and 0.1 on met3 and met4 are now the
flow's. In both routes 85% of the overflow lay over SRAM outlines, in star
patterns around the ideal clock nets of up to 3,079 pins, so these figures
say more about the clocks than about the signal nets.

3 Clock tree
============

The stage stopped first in its second leaf split, because the split reused
the names of the first call's buffers (``odb::dbNet_create`` returned NULL).
Split buffers are now numbered over every call. The second run finished in
7 minutes::

    [INFO RSZ-0094] Found 1017 endpoints with setup violations.
        final |      21 |    1132 |      372 |     26 |   232 |    +0.2% |   -1.631 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    original HPWL         2618099.5 u
    legalized HPWL        2967253.8 u
    delta HPWL                   13 %

Timing repair reached -1.631 ns, but the last legalization moved cells up to
230 um and raised the wire length by 13%, because the band and the channel
were already above 80% full and the repair added 549 buffers and upsized
1,130 cells there. The saved stage read -11.351 ns (TNS -810 ns), on a beam
lane path whose gates drive slews of up to 2.4 ns after the move.

The tree itself was not balanced on this placement. Insertion at ss ran
from 1.91 ns (u_solver.u_rsqrt registers) to 6.77 ns (u_chol_re clock pin),
a skew of 4.86 ns, and the enable of the covariance engine's clock gate
missed by the 4.79 ns between u_covariance.flush_request and the gate. Some
taps passed five balance buffers in series.

4 Global route
==============

The first global route of the tree stage did not end. The router gave up
the trunk's double-width rule eight nets at a time and restarted its 30
extra iterations after each batch (GRT-0273), and after 70 minutes it had
passed six such rounds. With the rule removed before routing and 15
iterations it ended with 116,046 overflow (met1 48,042, met2 36,213, met3
20,793, met4 10,998) and 4.14 m of wire, far above the placed estimate.

5 Decision
==========

Detailed routing did not start. A route from 116,046 overflow and -11 ns
would show the cost of a bad placement and not the classes of violation of
the block. The next run takes its fixes at their source:

- the RTL of the slow units (placed paths of R04) and a reset copy per
  unit,
- timing-driven placement at 12 points above the mean row density, with
  setup repair before legalization, which on the R04 netlist gave -0.759 ns
  (TNS -30.7 ns) placed where the flow gave -6.656 ns,
- a clock stage that is balanced on the new placement.
