.. ============================================================================
.. r25_clean_checkout_signoff.rst : Clean-checkout build with ECO design repair
.. ============================================================================

==================================================
R25 Clean-checkout build with ECO design repair
==================================================

1 Run
=====

``make signoff THREADS=14`` ran from a clean checkout of commit a4bfa89 with
an empty build folder on a new machine. Before the build reached the ECO
stage, the checkout was moved to commit e971596, whose only flow change
bounds the ECO's violation rounds to 10 passes. Every stage up to the route
repeated run R24 exactly (placed WNS +0.090 ns, tree +0.180 ns, global route
64 overflowing gcells and -0.165 ns, route 3 router and 9 antenna
violations).

2 ECO
=====

The ECO repaired design rules again, with no clock cell and no buffer below
buf_4, and its route released the nets at leftover violations. Its report::

    before setup_wns -0.118 hold_wns 0.002 electrical 99
    clock drivers over the clock-path limit 13, resized 2
    electrical done
    setup done
    hold done
    edits cells 11 nets_rerouted 147
    drc_count 0
    antenna_violations 0

The design repair found 49 slew and 2 capacitance misses, resized 27 cells
and inserted 3 buffers, and by its own estimate left none. The route reached
0 violations without a release round and cleared the route stage's 3 shorts.

3 Extracted timing
==================

A timing run on the final database with the view stage's ss extraction gave
setup -4.150 ns (TNS -10.61 ns) in mode func, through two covariance nets
that the ECO had routed again::

    u_covariance.cell_83/Y  (inv_1)    0.576 pF  slew 5.02 ns  delay 3.24 ns
    u_covariance.cell_6084/Y (a21oi_4) 0.490 pF  slew 5.28 ns  delay 6.40 ns

The design repair had resized ``cell_6084`` from a21oi_2, and legalization
moved it 19 um. The incremental global route then gave the driver net of
``cell_83``, whose pins lie within 40 x 155 um, guides over 863 x 646 um
(x 6.9 to 869.4 um, y 917.7 to 1,564.0 um), and the router followed them.
The route stage's guides for the same net spanned 48 x 138 um. The north
strip is full in the incremental route's view, so a net routed again there
goes round it.

The design repair did not mend the misses it counted. It times each net
that it changes on its placement estimate, and the extraction after the ECO
still found ``u_covariance.cell_1648/A1`` at 2.34 ns, as before it. The same
run listed 92 slew and capacitance misses at ss.

4 Sign-off
==========

``signoff run`` was stopped after 19 of its checks, once the cause above was
known, to free the machine for the next pass. Passed: design, size, grid,
placement, antenna, routing, macros, bench, coverage, corners, clocks,
constrained, exceptions, sdc, mutants and LVS. Failed: slack (41 of 42
items), electrical (7 of 19) and parasitics (0 of 3). The parasitics check
found 13 of 54,571 loaded nets without full annotation at each corner, all
of them nets between an SRAM data output and its buffer
(``macro_output302``, ``macro_output309``, ``macro_output617`` and others),
although the routing check and LVS find them connected. Not run: DRC, power,
IR drop, gate simulation, equivalence and the remaining checks, and the
project's own checks.

5 Trial with held guides
========================

On R25's routed database the ECO ran without design repair, and each
rerouted net whose guides left its pins by more than two gcells got the
pins' box, one gcell wider, on met1 to met4 (3 of 44 nets). The route
stood at 35 violations after five passes of about seven minutes each, with
sign-off sharing the machine, and was stopped.

6 Fix
=====

The ECO's timing edits are off by default (``ECO_EDITS=1`` runs them), and
its design repair is removed. The nets at the route stage's leftover
violations lose their wires before the ECO's first route (commit 310de4a).
The build resumed at the ECO with that commit (run R26).
