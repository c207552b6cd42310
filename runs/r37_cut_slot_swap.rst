.. ============================================================================
.. r37_cut_slot_swap.rst : Swap at a cut slot, clean run R37
.. ============================================================================

=====================================================
R37 Page swap at a cut slot and clean run
=====================================================

1 Aim
=====

A slot that a ``west_first`` word with index 0 cut short gave no page swap
point, so new steering and MMSE pages waited past the second slot after
their generation or solution, against interface 4.3. Commit 0dd2dda mends
the RTL, and R37 is the clean ``make signoff THREADS=12`` of that commit,
which lays the mended RTL out with the floorplan and flow of R36.

2 Cause and mend
================

The input unit's prefetch counter takes a ``west_first`` word with index 0
as element 0 of a new slot, so it steps to 1 and never wraps. Its
``slot_boundary`` was set only by a wrap, which marks every other slot end
(element 15, a word out of order, a first word with a non-zero index), so
the end of the slot that such a word cuts short was no swap point. A run of
slots that each cut the one before short gave no swap point at all, and the
solver, busy until its page is swapped in, ignored a window that closed
meanwhile.

The input unit now sets ``slot_boundary`` for that word too, and gives the
beamformer a second signal, ``slot_restart``, for the same edge. The
beamformer's read address normally takes a changed page one cycle late,
because E0 still holds the last element of the ending slot at the swap
edge. At a cut, E0 takes element 0 of the new slot at the swap edge itself,
so there the address and its valid bit take the new page at once (design
specification 3.2). The datapath unit testbench passes at ``COMPLEX_MACS``
= 2 and 4.

3 Test
======

Commit 1dce844 adds three cases to the testbench. Each fails on the RTL
before the mend and passes after it:

================================ =================================================================
Case and run                     Failure before the mend
================================ =================================================================
Command before a cut slot,       six checks, for example "snapshot slot 169, cut short after 1 word
``servo`` (slot of 1, 15 and     by the good snapshot of slot 170 after the generation of direction
random words, two of them        50 ended: got sum 002d0002 ... expected sum 00050021 ... (the pages
unknown packets)                 of direction 51)"
Solution before a cut slot,      "good snapshot (slot 12309) that cut short a snapshot slot of 9
``solver``                       words (slot 12308) after the solution: MMSE beam 013502e9, expected
                                 01150267 from the weights of window 11 ... (got the weights of
                                 window 9)"
Solution among cut slots,        "good snapshot (slot 13556) after 244 cut snapshot slots ... MMSE
``solver``                       beam 01120127, expected 017d00bb from the weights of window 12 ...
                                 (got the weights of window 11)"
================================ =================================================================

The new checks fail the same way for servo seeds 1, 2, 3, 12 and 13 and
solver seeds 1, 2, 4 and 12. On the mended RTL all twelve testbench runs
pass (standalone Verilator build), and so do the servo and solver runs at
those seeds.

The top-level testbench was also built with the block's ``COMPLEX_MACS``
default changed to 4 in a scratch copy of the top level, outside the
project. The servo run and the new solver checks fail before the mend and
pass after it, but the solver run still fails two older checks at 4 ("the
MMSE weights of window 8 were never seen in use" and "window 9 gave no
solution"), with and without the mend. The block is built and signed off
at 2, and the cause at 4 was not looked into.

4 Run R37
=========

R37 is one ``make signoff THREADS=12`` from a clean checkout of commit
0dd2dda (build folder new, started at 01:16).

=============== ========== =========================================================
Stage           End        Result
=============== ========== =========================================================
Synthesis       01:17      47,805 cells
Placement       01:25      quick global route 326 gcells
Clock tree      01:31      balance to 4.635 ns at ss on the global route, 436 pads
Global route    01:39      first route 72 gcells, after repair 101, saved guides
                           111; setup -0.012 ns on the stage's estimate (gate
                           -0.110 ns), hold +0.047 ns; no GRT-0114
Detailed route  02:11      no violation after twenty-two passes, 79 antenna nets,
                           6 after the antenna route
ECO             02:28      three rounds: 8 slew, capacitance and fanout misses
                           before the first, 1 before the second and third; the
                           second repaired hold (-0.046 ns), the third made no
                           edit
Final and views 02:31      GDS, netlist, LEF, Liberty and SPEF at three corners
Sign-off        02:59      SIGNOFF FAIL, 27 passed, failed on the record
Own checks      03:24      see section 6
=============== ========== =========================================================

The saved guides overflow along row A's north pin edge, where the beam
band meets the east zone and at the north strip's west end
(``r37_congestion.png``), 111 gcells against R36's 187. The detailed
route's violation counts per pass, against R36's:

===== ========== ==========
Pass  R37        R36
===== ========== ==========
1     46,929     47,193
2     28,981     29,509
3     27,647     27,902
4     5,307      5,673
5     931        1,019
6     207        309
7     38         94
8     17         51
9     12         39
10    12         27
11    11         25
12    11         25
13    1          0
14-21 1          .
22    0          .
===== ========== ==========

One violation stood from pass 13 to pass 21 before the router cleared it.
The detailed route and its antenna round took 32 minutes in all.

5 Sign-off
==========

``make signoff`` ran sign-off at 02:31 and its own checks after it. The
sign-off verdict::

    SIGNOFF FAIL malawi_bf (not signed off): 27 passed; failed: record;
    open: electrical, goals; not applicable: frozen, rebuilt, levels, faults

====================== ============================================================
Group                  Result
====================== ============================================================
slack, corners         setup +0.171 ns at ss in func (+9.787 ns in shift), hold
                       +0.020 ns at ff (+0.250 ns at ss)
routing, drc, lvs,     no violation; no antenna net
antenna
electrical (open)      1 slew pin at ss over 1 ns, ``wire5240/A`` at 1.161 ns
                       (0.781 ns at tt); no capacitance or fanout pin
clocks                 slew at registers 132.7 ps at tt, port register skew
                       0.189 ns at ss in func
power, ir              138.37 mW on the ``workload`` run; drop 0.61% (11.0 mV)
                       on VPWR and 0.58% on VGND
bench, coverage,       16 of 16; 99.40% of lines and 99.13% of branches;
mutants                mutants 90%, control 95%, the four survivors of run
                       record R32 and R33
gatesim, rtl, equiv,   passed
crossings, size
goals (open)           die area 3,650,438 um2 against 3,475,000 um2
record (failed)        excepted endpoints 366 against 400 recorded
====================== ============================================================

The record failed because the new layout moved that figure. The first
sign-off judged R37's build from the checkout it was built from, whose
testbench predates the cases of section 3.

``signoff run --record -j 12`` then judged R37's build from the same
checkout brought to commit 93c353c (testbench with the cases of section 3,
R37's pending rows; no stage input changed) and wrote the new figures to
``runs/signoff.csv``::

    SIGNOFF OPEN malawi_bf (not signed off): 27 passed; open: electrical,
    goals; not applicable: frozen, rebuilt, levels, faults, record

Its bench group passed 16 of 16 items with the new cases, coverage stayed
at 99.40% and 99.13%, mutants at 90% and 95% with the same four survivors,
and every other group gave the figures of the first run
(``r37_signoff.txt``).

The project's own checks on the final layout:

======================= ==============================================================
Check                   Result
======================= ==============================================================
RC correlation (open)   63.8% at ss and 64.9% at ff of 7,502 nets over 100 um within
                        10%; the table on detailed-route lengths 84.3% and 87.7%
Stage margins           pass; sign-off 0.203, 0.266, 0.280 and 0.280 ns better than
                        the place, tree, global-route and detailed-route estimates
Clock report (open)     skew 0.712 ns at ss and 0.267 ns at ff against 0.45 and
                        0.15 ns; 3 tree pins over 0.22 ns at ss (worst 0.272 ns at
                        ``clock_trunk_1101_repeater_2/A``), none at tt or ff
SRAM outputs            416 outputs, farthest buffer 27.2 um, farthest guide 35.1 um
Cross-check, scan,      pass (eight chains, 1,270 or 1,271 and 99 flip-flops)
write bus
Unit testbenches        pass (servo interface, monopulse unit, reset crossing, covariance
                        engine, weight controller, window turn, datapath, solver)
======================= ==============================================================

The worst setup path of every stage before sign-off runs from
``west_element`` (5 ns input delay) to ``u_beamformer.mmse_address_page``,
which the mend feeds through ``slot_restart``. Sign-off's worst setup slack
is +0.171 ns at ss.

6 Reset clears
==============

``make reset-clear-skew`` on R37's extracted final layout (ns after the
port's edge, as in run record R36, section 7):

============= ======== ============== ============== ============== ============== ========
Reset         Corner   Own clear      Own span       Other clear    Other span     Skew
============= ======== ============== ============== ============== ============== ========
servo_rst_n   ss       83 pins        1.576-2.684    3 pins         1.692-2.159    0.992
servo_rst_n   ff       83 pins        0.503-0.930    3 pins         0.496-0.714    0.434
core_rst_n    ss       13 pins        5.424-6.005    1 pin          5.338-5.906    0.667
core_rst_n    ff       13 pins        1.947-2.157    1 pin          1.879-2.079    0.278
============= ======== ============== ============== ============== ============== ========

The widest skew, 0.992 ns, lies well within the 11 ns of design
specification 8.3.

7 What remains
==============

The items of ``signoff/pending`` stay open with R37's figures: the global
route's 111 gcells on its saved guides, the clock skew (worse than R36's
0.594 and 0.187 ns) and clock-path slew, the RC correlation, the starting
utilization and die area of the frozen outline, and 1 slew pin at ss. That
pin is the input of a ``buf_8`` that repair placed at the north-west corner
of ``u_chol_im`` on ``net5241``, 372 um along the channel from the
``buf_8`` that drives it, while its one load lies 199 um back west. The
net's pins' box covers the north edge of ``u_steer_1``, so the ECO leaves it
to the router. No locked limit misstates the requirements. No ECO or
metal-change script of an older layout is kept, since the flow's ECO stage
is generic and ran as a stage of R37.
