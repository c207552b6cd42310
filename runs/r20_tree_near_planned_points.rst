.. ============================================================================
.. r20_tree_near_planned_points.rst : Clock tree variant on the R19 placement
.. ============================================================================

================================================
R20 Clock tree kept near its planned points
================================================

1 Run
=====

The clock-path slew misses of run R13 (36 pins over 0.22 ns, worst 0.511
ns) had four causes, found on the R13 database: trunk cells displaced up to
295 um into free row gaps, branches that crossed an SRAM with their
repeaters snapped to its edges, split copies placed among their far loads,
and the servo port net after the tree builder's root buffer was split. A
variant of the tree build places each clock cell within 30 um of its
planned point or locks it there, routes each branch around the SRAMs,
keeps split copies beside their drivers, restores drive strength after
repair and buffers the servo port. On the R13 placement it left no pin over
the limit. It ran from the clock stage of run R19 (``make grt``, 5 threads)
on a branch of commit e756ac7 that was not merged.

2 Results
=========

On the tall outline the variant left 8 pins over the limit (worst 0.229 ns
at ``clock_trunk_0101111/A``), against 15 (worst 0.245 ns) for the tree of
run R19, but its skew and its global-route timing were worse.

=================================== ============ ============
Figure at ss                        R19 tree     R20 variant
=================================== ============ ============
Clock pins over 0.22 ns             15           8
Worst clock-path slew (ns)          0.245        0.229
core_clk insertion (ns)             4.012-4.338  4.091-4.441
core_clk skew (ns)                  0.326        0.350
SRAM pin against read registers     0.139        0.190
Setup WNS after the tree (ns)       +0.217       +0.208
Hold WNS after the tree (ns)        +0.055       +0.052
Global-route overflow               22           23
Setup WNS at global route (ns)      -0.096       -0.559
=================================== ============ ============

3 Decision
==========

The pass goes on with the tree of run R19. The variant removes about half of
the slew misses but spends skew and 0.46 ns of setup at global route, and
its legalization pushed logic by up to 95 um around the locked clock cells.
Its code did not land. The remaining misses stay open for closure, where
they are fixed at their clock drivers in the routed block.
