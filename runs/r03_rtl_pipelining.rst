.. ============================================================================
.. r03_rtl_pipelining.rst : Re-pipelining of the slow units
.. ============================================================================

==================================
R03 RTL re-pipelining
==================================

1 Run
=====

After R01 the remaining misses were logic depth. Each change below was
judged by a whole-design synthesis (the project script, COMPLEX_MACS 2) and
``repair_design``, timed at ss_100C_1v60 with ideal clocks and no wires.

2 Diagnosis and changes
=======================

The worst slack of each unit before and after is listed below.

================ ========== ========== ==================================================
Unit             Before     After      Change
================ ========== ========== ==================================================
u_solver         -5.659     +2.034     Two cycles per rsqrt digit in 17-bit pieces;
                                       carry-save multipliers, term and accumulators
                                       resolved over two cycles; two more copy stages
u_monopulse      -3.462     +1.621     Two dividers on alternate beam words at two cycles
                                       per quotient bit; accumulator split at bit 17
u_weight_ctrl    -3.423     +0.54      Multiplier in eight 16x2 rows, product and sum
                                       split at bit 17
u_beamformer     -1.486     -1.674     Own clear flop per accumulator; the M1 partial
                                       products are unchanged
================ ========== ========== ==================================================

The same RTL moved by up to 1.5 ns between whole-design runs, because ABC
maps some adders as a ripple of maj3 cells and others as trees, and the
choice shifts when other units change. Three-operand sums and the pair
``x + y`` and ``x + y + 1`` always came out as ripples, so new code feeds a
carry through an extra low bit of a two-operand add.

The flat netlist grew from 42,643 to 47,100 cells and from 7,103 to 8,985
flops. The solution now takes 6,666 to 6,685 cycles, and each monopulse
report is made 18 cycles later. The solver stayed bit-exact with the model
(unit bench, 33 cases), and every unit bench passes.

3 Not done
==========

The beam lanes' M1 stage (16 x 5 partial products after the weight
multiplexer at COMPLEX_MACS 2) still misses by up to 1.7 ns. Replacing the
Booth multiply with AND rows made it worse (-1.92 ns) and was reverted.
