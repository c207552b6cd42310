.. ============================================================================
.. r22_buffers_and_clock_layers.rst : Closure pass with port and SRAM buffers
.. ============================================================================

==================================================
R22 Closure pass with port and SRAM buffers
==================================================

1 Run
=====

The pass ran from the floorplan with the closure changes of commit 84fe41e
(eight threads): a buffer at every signal port and at every SRAM data
output, the output registers and their feedback cells moved to their pins,
and2_0 padded like conb_1, clock nets held to met3 and met4, and the ECO
that keeps untouched routing. A clean-checkout ``make signoff`` of the same
commit ran beside it and repeated its figures to the detailed route's
third pass, when it was stopped.

2 Results
=========

Placement inserted 39 input and 186 output port buffers and 416 SRAM output
buffers, and moved 88 output registers with 252 feedback cells to their
pins. The global route after the tree overflowed in 110 gcells after the
stage's repair, against 22 in run R21::

    overflow_gcells 110
    setup_wns -0.733
    status stop

============================ ============ ============ =====================
Figure                       R21          R22          Note
============================ ============ ============ =====================
Placed WNS (ns)              +0.204       +0.090       placement parasitics
Clock tree WNS / hold (ns)   +0.217/0.055 +0.066/0.053 placement parasitics
Global route WNS (ns)        -0.516       -0.733       calibrated table
Overflow after repair        22           110          gcells
Overflow in the east band    0            39           x over 1,750 um
Overflow in the north strip  22           39
============================ ============ ============ =====================

The detailed route did not converge. Its violations after each pass were::

    R21  54111 34277 32044  7379 1521  492 207 ...
    R22  59104 41340 38357 13632 7102 6088 5849

with 10 to 13 minutes a pass from the fourth on. The pass was stopped
after its seventh pass.

3 Diagnosis and next step
=========================

The east band's new overflow lies where the moved registers, their
feedback cells and the port buffers were legalized beside the 130 beam
pins. The clock nets held to met3 and met4 need a via stack down to every
clock pin, so both changes were taken back for the next pass (commit
23402c1), while the port and SRAM buffers, the padding and the ECO were
kept. A variant from R22's clock tree, with the registers moved but the
clock nets free on met1 to met4, then separated the two causes:

============================ ======= ======= ======= =======
Route pass                   1       2       3       4
============================ ======= ======= ======= =======
R22, moved, clock met3-met4  59,104  41,340  38,357  13,632
Variant, moved, met1-met4    58,340  41,377  38,742  12,974
R23, not moved, met1-met4    51,986  34,450  32,194  7,753
============================ ======= ======= ======= =======

The stall follows the moved registers, not the clock layers, whose global
route overflowed about as much either way (120 and 115 before repair). The
variant was stopped after its fourth pass. Holding the clock nets to met3
and met4 is therefore free to come back, and is left for a later pass.
Run R21 met the output budget with the registers in their units.

Not run on this pass: the ECO, the final database and sign-off.
