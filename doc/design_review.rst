.. ============================================================================
.. design_review.rst : Malawi-BF plan review findings and their cover
.. ============================================================================

==============================
Malawi-BF design review record
==============================

1 Scope
=======

The architecture plan was reviewed against the requirements before any RTL
was written, by reading only. Each finding gives a case that fails on the
plan as it stood, its severity, the change made and the test or run that
covers it. Findings R14 to R16 come from a second reading of the plan. The
last column names a bench run (``+test=NAME``) of the top-level testbench, a
flow stage or a check script. A cover marked *open* has no test or run yet.

2 Findings
==========

The findings and their cover are listed below.

===== ============================================================ ======== ============================================================ ==================================
No.   Failing case                                                 Severity Change                                                       Cover
===== ============================================================ ======== ============================================================ ==================================
R1    The row stack (1,440.6 um) did not fit a 1.6:1 core of 46%   Serious  Core height from the stack, width from 46% of the synthesized  Floorplan check, first placement
      (1,430 um high)                                                       area (specification 6)
R2    Solver, covariance engine and weight controller did not fit  Serious  Solver in the east zone beside the factor SRAMs; region load  Region utilization report at
      the channel (0.18 mm2 of cells in 0.11 to 0.16 mm2)                   table                                                        placement
R3    25 um gaps in row M carried more nets than their tracks      Serious  60 um gaps in rows M and S and one in row N; crossing table  Global-route overflow (open until
                                                                            per gap                                                      the first routed run)
R4    A reset of one domain alone raised a false transfer, sent    Serious  Resets synchronized into both domains, both crossing ends    ``reset_cross``, ``servo``
      direction 0 or lost commands                                          held clear, direction held and resent, commands refused
R5    The active page was undefined after a reset, and a reset     Serious  Valid flag per page, invalid beams sent as 0 with status,    ``reset_core``, gate-level runs
      could cut a write short                                               SRAM selects and writes from synchronously reset flops       from random starts
R6    p summed alternate windows since power-up when a window's    Serious  The first interval of a window writes all 152 entries;       ``solver``, ``model``
      first capture carried no symbol                                       symbol flag per half; zero p or w keeps the old weights
R7    A pattern on snapshots 3 to 9 never met a capture, so the    Serious  Second capture register taken on symbol slots 0, 10, 20 and  ``frame_sync``
      weights never updated                                                 so on of the pattern
R8    The first element after a swap was weighted from the old     Serious  Page bits switched only between slots, with the prefetch     ``swap``, ``workload``
      page                                                                  address
R9    The monopulse unit divided averages instead of averaging     Serious  Division per snapshot, then averaging, with a power floor    ``monopulse``, ``model``
      ratios
R10   At ``COMPLEX_MACS`` = 2 the latency is already 7 cycles      Minor    Stated: at 2 no reserve stage exists                         ``workload`` (FIGURE latency_cycles)
R11   SRAM pin sides were misstated; row S read ports faced the    Minor    Pin sides corrected; steering and factor SRAMs use port 0    Floorplan check (orientation)
      south strip                                                           only, port 1 tied
R12   Two users of weight SRAM port 0 lost or mixed taper words    Minor    Weight controller owns port 0, packets have priority, an     ``config``
                                                                            affected generation restarts
R13   130 beam pins at two-track spacing needed 177 um of a 110 um Minor    One-track spacing centred on the band                        Floorplan check (pin sides)
      band edge
R14   A packet inside the frame-sync pattern left the pattern one  Serious  The pattern advances once per slot, whatever the slot holds  ``frame_sync``, ``model``
      symbol behind for the rest of the sequence
R15   A servo reset alone resent direction 0 and steered the beams Serious  The held direction has a valid bit; only a valid direction   ``reset_servo``
      away; at power-up a generation ran from unwritten SRAMs               is resent, and no generation runs before a command
R16   One symbol capture register was overwritten before its 16    Serious  Cross-correlation runs first in each interval, and an extra  ``frame_sync``
      operations had run (symbols 1011 and 1021, or 9 and 19)               group runs after slot 1020
===== ============================================================ ======== ============================================================ ==================================

The SRAM views are typical only. The plan's macros are timed by that view
with a 10% derate, and every figure that depends on an SRAM path is marked
as an estimate.
