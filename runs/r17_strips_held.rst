.. ============================================================================
.. r17_strips_held.rst : Second floorplan with every unit held on its strip
.. ============================================================================

=====================================================
R17 Second floorplan at 46% with its strips held
=====================================================

1 Run
=====

The second floorplan at 46% ran ``make grt`` with 7 threads at commit
bca484d, with three changes to the placement of run R13. The openings
between the SRAMs of a row, row B's west opening and the south strip have
no rows, so a cell can only move along its own strip. The global placer
gives each fence its own target density, the fence's load plus one point,
so the weight controller and the covariance engine fill their whole strips.
The scan enable and scan mode nets are buffered before design repair. The
fences are released for repair and not rebuilt for legalization.

2 Results
=========

Design repair took 203 s instead of 1,605 s. Before the change the repair
rebuilt the Steiner tree of the 8,957-pin scan enable net after every
resized flip-flop (a stack sample showed ``primDijkstra`` under
``repairNet``)::

    [INFO RSZ-0038] Inserted 3787 buffers in 2401 nets.
    repair_design took 203 s
    max displacement          272.5 u
    delta HPWL                    6 %

Every fence kept 99.8% to 100% of its cells, and the loads after repair
were input 72%, covariance 62%, beamformer 71%, weight controller 47%,
solver 70% and monopulse 65% of their rows. The tree left 5 clock pins
over the 0.22 ns limit (worst 0.250 ns), against 36 in R13. The global
route after the tree overflowed in 4,145 gcells::

    met1            254252        153296           60.29%             2 /  1 / 2615
    met2            271692        176856           65.09%             1 /  3 / 1221
    met3            215366        106443           49.42%             4 /  1 / 404
    met4            146112         35618           24.38%             1 /  2 / 90
    Total           887422        472213           53.21%             8 /  7 / 4330
    [INFO GRT-0018] Total wirelength: 4532858 um

The table gives the figures of each stage at ss in mode func.

=============================== ============ ============ ============
Figure                          Placement    Clock tree   Global route
=============================== ============ ============ ============
Setup WNS (ns)                  -0.164       +0.205       -2.021
Setup TNS (ns)                  -0.164       0            -58.9
Hold WNS (ns)                   +0.029       +0.057       -0.120
Overflow                        9,823 est.   .            4,330
Wire length (m)                 3.83 est.    .            4.53
=============================== ============ ============ ============

The core reset's recovery to the servo interface met timing after the tree
here (+0.933 ns at global route), because the servo interface's registers
no longer share a packed strip end with the solver.

.. image:: r17_congestion.png
   :width: 400

3 Diagnosis
===========

The overflow is now where the floorplan's own cut counts are highest, not
where the flow put cells. It lies in the north strip over ``u_cov_im``, in
the band over ``u_weight_el`` and in the channel around ``u_steer_1`` and
``u_weight_az``, as detours over the SRAMs. Those are the cuts whose nets
number 1.5 to 2 times their met3 tracks in specification section 9.4 (219
nets on 114 tracks, 246 on 128 and 169 on 85). The buses along the strips
are within their tracks, so the excess is the units' own wiring, which the
quick placement of R12, without repair buffers and clocks, could still fit.

This is the third floorplan at 46% that misses zero overflow, after R08
(first floorplan, 29,177) and R13 (the same floorplan without held strips,
57,196). The same placement ran beside it on the tall outline of run R18,
whose strips are sized for every net at their fullest cut.
