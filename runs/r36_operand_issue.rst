.. ============================================================================
.. r36_operand_issue.rst : Monopulse operand issue in the band, run R36
.. ============================================================================

=====================================================
R35 and R36 Monopulse operand issue and clean run
=====================================================

1 Aim
=====

The mended RTL had no layout that routed where the beam band meets the
east zone (run record R34, section 11). Commit 700df45 added one more mend,
a page swap at a slot dropped at once, so the RTL changed again. R35 placed
that RTL to find the cause at placement, trial T22 tried the cure, and R36
is the clean ``make signoff THREADS=12`` of commit 5076841, which carries
the cure and all RTL mends.

2 RTL of the run
================

Commit 700df45 makes a ``west_first`` word with a non-zero index a page swap
point. The interface counts such a word as a slot that is dropped at once,
and new pages are due from the second slot that starts after they are
ready (interface 3.1 and 4.3), but the beamformer swapped only at the end
of a slot that had opened. Among such slots the steering and MMSE pages
waited, and the solver, whose ``solver_busy`` holds until its swap is done,
ignored the next window's close. The input unit now hands the beamformer
one ``slot_boundary``, which is also set by such a word.

Two testbench cases (commit 5e45040) fail before the mend and pass after it:

============================ =====================================================================
Case and run                 Failure before the mend
============================ =====================================================================
Command among lone slots,    "first good snapshot (slot 144) after 44 lone slots that started after
``servo``                    the generation of direction 49 ended: got ... (the pages of direction
                             48)"
Window of lone slots after   "first good snapshot (slot 11264) after a window of lone slots: MMSE
a solved window, ``solver``  beam 00060003, expected fddafd6f from the weights of window 9 ... (got
                             the weights of window 8)" and "report of beam edge 362661 lacks the
                             solver-fault bit of window 10"
============================ =====================================================================

All twelve testbench runs pass on the mended RTL (sign-off's bench group,
16 of 16 items in 552 s), and the datapath unit testbench passes at
``COMPLEX_MACS`` = 2 and 4.

3 Cause at the band's mouth
===========================

R35 placed commit 700df45 from a clean build and was stopped after its
placement. Its quick global route (the placement stage's estimate)
overflowed 599 gcells against 482 for R34 and 359 for R32, with the same
spot at the north-east corner of ``u_weight_mmse``. The nets named in the
overflowing gcells of that spot (x 1,990 to 2,120 um, y 850 to 1,060 um)
were sorted by the units of their driver and loads:

================================= ======= =======
Class                             R32     R34
================================= ======= =======
Nets in the spot                  122     471
Solver to solver                  36      180
Buffer to the monopulse unit      18      66
Buffer to buffer (beam ports)     22      53
Buffer to solver                  8       35
================================= ======= =======

The buffers that feed the monopulse unit sit at the output stage, and
their loads are ``mux2i`` cells about 600 um south, in the monopulse
fence's corner east of row C. The monopulse unit reads the beam word in
place through its issue muxes (``issue_multiplier``,
``issue_multiplicand``, ``issue_byte``), which select 24 bits of the 96-bit
sum, azimuth and elevation word for its operand registers. With the muxes
in the south corner, all 96 bits ran down the solver fence along the east
edge of ``u_weight_mmse`` and met the solver's nets to that SRAM's port-0
address edge. How many of them crowded that column depended on where the
placer put the output stage's buffers, which is why R32 routed and R34 did
not.

4 Cure
======

The floorplan now gives the monopulse unit's operand registers (those whose
data input is an issue mux output) and every logic cell that feeds only
them to the beamformer fence (commit 5076841). The rule found 24 registers
and 194 cells. The global placer put them beside the output stage, so the
east zone is crossed by 24 registered operand bits and the mux selects
instead of the 96 beam bits. The clock tree gives them a copy of the
monopulse unit's clock gate in the band.

Trial T22 placed commit 700df45 with the rule at four threads; R36's
placement at twelve threads gave the same database figures.

The quick global route at placement, in all and in the spot of section 3
(gcells that overflow there, and the overflow of their vertical edges):

==================================== ========== ========== ========== ==========
Quick global route at placement      R32        R34        R35        T22, R36
==================================== ========== ========== ========== ==========
Overflow, all                        359        482        599        306
Overflowing gcells in the spot       21         98         78         5
Vertical overflow in the spot        27         109        107        5
Wire demand                          394,450    395,418    394,203    383,344
==================================== ========== ========== ========== ==========

5 Run R36
=========

R36 is one ``make signoff THREADS=12`` from a clean checkout of commit
5076841 (build folder new, started at 19:38).

=============== ========== =========================================================
Stage           End        Result
=============== ========== =========================================================
Synthesis       19:39      47,986 cells
Placement       19:44      quick global route 306 gcells
Clock tree      19:50      balance to 5.045 ns at ss on the global route, 285 pads
Global route    19:58      first route 120 gcells, after repair 162, saved guides
                           187; setup +0.042 ns on the stage's estimate (gate
                           -0.059 ns), hold +0.064 ns; no GRT-0114
Detailed route  20:30      no violation after thirteen passes (20:27), 86 antenna
                           nets, 9 after the antenna route
ECO             20:56      three rounds: 14 slew, capacitance and fanout misses
                           before the first, 5 before the second and third; the
                           third made no edit
Final and views 20:59      GDS, netlist, LEF, Liberty and SPEF at three corners
Sign-off        21:30      SIGNOFF FAIL, 27 passed, failed on the record
Own checks      21:53      see section 6
=============== ========== =========================================================

Against R34 (291, 406 and 457 gcells, setup -0.105 ns) and trial T21 on
R32's placement (110, 142 and 176 gcells, +0.127 ns), R36's global route
is back where the previous RTL's was. Its saved guides overflow where the
rows' pin edges meet the strips and at the north strip's west end
(``r36_congestion.png``). In the spot of section 3 they overflow 13 gcells
(R34: 159, T21: 58).

The detailed route's violation counts per pass, against R34's and R32's
(record R34, section 7):

===== ========== ========== ==========
Pass  R36        R34        R32
===== ========== ========== ==========
1     47,193     49,638     51,394
2     29,509     32,823     32,177
3     27,902     30,823     30,427
4     5,673      8,592      6,840
5     1,019      3,169      1,190
6     309        2,374      418
7     94         1,863      231
8     51         1,756      124
9     39         1,606      91
10    27         1,424      84
11    25         901        11
12    25         767        4
13    0          stopped    .
===== ========== ========== ==========

6 Sign-off
==========

``make signoff`` ran sign-off at 20:59 and its own checks after it. The
sign-off verdict::

    SIGNOFF FAIL malawi_bf (not signed off): 27 passed; failed: record;
    open: electrical, goals; not applicable: frozen, rebuilt, levels, faults

====================== ============================================================
Group                  Result
====================== ============================================================
slack, corners         setup +0.208 ns at ss in func (+9.682 ns in shift), hold
                       +0.013 ns at ff (+0.130 ns at ss)
routing, drc, lvs,     no violation; no antenna net
antenna
electrical (open)      5 slew pins at ss and 1 at tt over 1 ns, worst
                       ``u_weight_el.u_macro/din0[23]`` at 1.952 ns; no
                       capacitance or fanout pin
clocks                 slew at registers 132.6 ps at tt, port register skew
                       0.102 ns at ss
power, ir              137.66 mW on the ``workload`` run; drop 0.76% (13.6 mV)
                       on VPWR and 0.61% on VGND
bench, coverage,       16 of 16; 99.40% of lines and 99.13% of branches;
mutants                mutants 90%, control 95%, the four survivors of run
                       record R32 and R33
gatesim, rtl, equiv,   passed
crossings, size
goals (open)           die area 3,650,438 um2 against 3,475,000 um2
record (failed)        wire length 3.086e6 um against 3.235e6 recorded, excepted
                       endpoints 400 against 458
====================== ============================================================

The record failed because the new layout moved those figures. The first
sign-off judged R36's build from the checkout it was built from, whose
testbench predates the page swap cases.

The project's own checks on the final layout:

======================= ==============================================================
Check                   Result
======================= ==============================================================
RC correlation (open)   64.3% at ss and 65.2% at ff of 7,547 nets over 100 um within
                        10%; the table on detailed-route lengths 84.7% and 88.3%
Stage margins           pass; sign-off 2.653, 2.995, 0.268 and 0.268 ns better than
                        the place, tree, global-route and detailed-route estimates
Clock report (open)     skew 0.594 ns at ss and 0.187 ns at ff against 0.45 and
                        0.15 ns; 8 tree pins over 0.22 ns at ss (worst 0.251 ns at
                        ``clock_balance_292/A``), none at tt or ff
SRAM outputs            416 outputs, farthest buffer 29.0 um, farthest guide 48.2 um
Cross-check, scan,      pass (eight chains, 1,270 or 1,271 and 99 flip-flops)
write bus
Unit testbenches        pass (servo interface, monopulse unit, reset crossing, covariance
                        engine, weight controller, window turn, datapath, solver)
======================= ==============================================================

``make signoff`` therefore failed on the record, and its own checks left
the RC correlation and the clock report open, both listed in
``signoff/pending``.

``signoff run --record -j 12`` then judged R36's build from the same
checkout brought to commit 15b428c (testbench with the page swap cases, R36's
pending rows; no stage input changed) and wrote the new figures to
``runs/signoff.csv``::

    SIGNOFF OPEN malawi_bf (not signed off): 27 passed; open: electrical,
    goals; not applicable: frozen, rebuilt, levels, faults, record

Its bench group passed 16 of 16 items, and every other group gave the
figures of the first run.

7 Reset clears
==============

The servo interface's reset scheme holds while the two clears of one reset
land within about 11 ns of each other (design specification 8.3). ``make
reset-clear-skew`` times each reset port's edge, through the clear arcs of
its two synchronizers, to the pins that each clear reaches in the servo
interface, on R36's extracted final layout (ns after the port's edge):

============= ======== ============== ============== ============== ============== ========
Reset         Corner   Own clear      Own span       Other clear    Other span     Skew
============= ======== ============== ============== ============== ============== ========
servo_rst_n   ss       83 pins        1.545-2.656    3 pins         1.587-2.119    1.069
servo_rst_n   ff       83 pins        0.490-0.920    3 pins         0.462-0.699    0.458
core_rst_n    ss       13 pins        4.262-4.751    1 pin          4.095-4.532    0.656
core_rst_n    ff       13 pins        1.529-1.717    1 pin          1.404-1.554    0.313
============= ======== ============== ============== ============== ============== ========

The own clear of ``servo_rst_n`` is ``u_servo_reset``'s output at the servo
side's registers, and its other clear is ``u_servo_reset_core``'s output at
the report toggle and at ``u_servo_reset_sync``'s input. The own clear of
``core_rst_n`` is unit copy 5 of ``u_core_reset`` at the core side's
registers, and its other clear is ``u_core_reset_servo``'s output at
``u_core_reset_sync``'s input. The widest skew, 1.069 ns, lies well within
the 11 ns. The report gives figures only and has no verdict.

8 What remains
==============

The items of ``signoff/pending`` stay open with R36's figures: the global
route's 187 gcells on its saved guides, the clock skew and clock-path slew,
the RC correlation, the starting utilization and die area of the frozen
outline, and 5 slew pins at ss and 1 at tt. Those pins lie on two nets:
``net2919``, bit 23 of the shared write data bus, which a ``buf_8`` drives
to 6 loads along the channel (``u_weight_el.u_macro/din0[23]`` at 1.952 ns),
and ``_06722_`` of the covariance engine (1.27 ns). The pins' box of each
covers an SRAM, so the ECO leaves them to the router instead of buffering
them. No locked limit misstates the requirements. A window that closes at the slot end where the previous
window's MMSE page is swapped in finds the solver still busy and is not
solved (interface 5.2); that needs a window shorter than a solution, and no
testbench case makes it.
