.. ============================================================================
.. r01_synthesis_target.rst : ABC delay target of the synthesis
.. ============================================================================

==================================
R01 Synthesis delay target
==================================

1 Run
=====

The synthesized netlist (COMPLEX_MACS 2, 42,710 cells) was buffered by
``repair_design`` and timed at ss_100C_1v60 with ideal clocks and no wires.
The same RTL was then synthesized with ABC's delay target lowered from 7 ns
to 2 ns and timed the same way.

2 Diagnosis
===========

With the 7 ns target the worst endpoints in the covariance engine were
reached through long chains of o31ai and a31oi cells, although adders had
been mapped to Kogge-Stone trees. ABC's delay model has no wires, loads or
derates, so it judged 7 ns met with room to spare and recovered area by
folding the trees back into carry chains.

The worst slack of each unit is listed below for both targets.

================ ============ ============
Unit             7 ns target  2 ns target
================ ============ ============
u_covariance     -14.01       -2.74
u_solver         -7.77        -5.66
u_monopulse      -3.69        -3.46
u_weight_ctrl    -3.65        -3.42
u_beamformer     -1.49        -1.49
================ ============ ============

The total negative slack fell from -5,684 ns to -1,625 ns, and the cell
count changed from 42,710 to 42,643.

3 Fix
=====

The synthesis script uses a 2 ns target. The remaining misses are logic
depth in the RTL: the reciprocal square root recurrence and the multiplier
slices of the solver, the monopulse divider step, the weight controller's
multiplier and the beam lanes, which are re-pipelined next.
