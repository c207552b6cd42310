.. ============================================================================
.. r28_clean_run.rst : Second uninterrupted clean-checkout make signoff
.. ============================================================================

=======================================================
R28 Second uninterrupted clean-checkout make signoff
=======================================================

1 Run
=====

``make signoff THREADS=14`` ran once from a clean clone of commit 47a81fb
with an empty build folder, started at 21:27 on 26 December 2026 and left
to finish with the checkout and build untouched. No build was resumed at a
later commit. Beside it ran only single-thread global routes from saved
databases for the antenna and SRAM output studies (section 6). The timed
log gives the wall time of each stage (section 4).

2 Fixes in the run's commit
===========================

Each fix was tried from saved databases before it went into the commit.

RTL match (synthesis, commit 7f882f5)
    read_slang takes every unpacked array for a memory, and the memory
    passes of synth widened the small ones into a single word:
    ``u_solver.acc_sum[0..1][0..49]`` became the flip-flops
    ``acc_sum[0][0..99]``, and ``multiply_rows[0..1]`` one word of 600
    bits. Sign-off names the RTL's registers by element, so 508 RTL and 354
    netlist registers were left without a partner on R27 and the check
    then failed to pair others. Synthesis now maps every array to one
    register per element before those passes. On a floorplan database of
    the new netlist the RTL match proved every point in 103 s (equivalence
    with the synthesized netlist in 27 s); on a floorplan of a netlist of
    the previous synthesis it left the same 354 unpartnered registers as
    R27. Marking the register wires so that the clean-up keeps their names
    changed no flip-flop name and was dropped.

One netlist per commit (synthesis, commit bb9efd7)
    RTLIL dumps after every step of three unfixed syntheses were identical
    up to ``splitnets`` and differed in order from there on, with the same
    content when sorted. ``splitnets`` adds the split wires in the order of
    their addresses in memory, and the clean-up, tie insertion, buffer
    insertion and cell numbering follow that order, so the tie and buffer
    cells between equal kept nets of the covariance prefix adders took
    different names and places. Synthesis now sorts the design after
    ``splitnets``. The sort also orders the cells that ABC reads, so the
    mapping changed once: 47,445 cells against 47,656 (area 2,736,498
    against 2,737,534 um2).

Clock tree (commit f301ad6)
    The late branches of R27 zigzagged across the 40 um opening between
    ``u_cov_re`` and ``u_cov_im``: a short branch's padding repeaters were
    spread along it and placed at the opening's two ends in turn (the 14
    repeaters of branch 0110 crossed it ten times), and groups with cells
    on both sides of an SRAM row were split along their longer side. The
    padding repeaters now stand in a row beside their node, a group across
    an SRAM row is split at the row, and a run along an SRAM's side longer
    than one inverter's reach keeps its repeaters. Tree-stage trial from
    R27's placement: register skew 0.257 ns at ss and 0.124 ns at ff
    (R27: 0.881 and 0.262), worst clock-path slew 0.200 ns with no pin over
    0.22 ns (0.240 ns, 8 pins), 16 trunk inverters a path (26) and 149
    balance pads (568); setup +0.253 ns and hold +0.064 ns after repair
    (+0.348 and +0.050).

Skew figure (specification, clocking section; commits b85289b, 72ae6d1)
    The register and SRAM clock pins of ``core_clk`` are held to 0.45 ns of
    skew at ss and 0.15 ns at ff, set by the hold of a bare scan flip-flop
    path. The clock report now fails above these figures; its self-test
    case (a leaf buffer made a delay cell) fails at 0.965 ns on R27's final
    layout, which itself has 0.790 ns.

Global-route stage (commit 47a81fb)
    Its repairs take no clock buffer or inverter, and design repair sees
    the nets behind ``scan_mode`` free: the function mode holds the port
    at 0, and the resizer skips nets that it finds constant, so ``net11``
    (1,230 um between pins on R27) was never split. On a trial from the
    tree database of the new netlist the stage ended at setup +0.078 ns and
    33 slew, capacitance and fanout lines, against -0.485 ns and 52 with the
    previous stage; on R27's tree database the change gave +0.083 ns and 36
    lines against +0.118 ns and 19, so its effect on timing is within the
    route's spread.

ECO antenna rounds (commit 5870a02)
    The ECO repeats its antenna repair, up to eight rounds, until the
    router's check finds no violation. On R27 three rounds left 2 nets, and
    sign-off found one at 400.34 against 400. A trial from R27's database
    at the 10% margin went 7, 1, 2 and 1 nets over its first rounds; one at
    30% put 104 diodes on the 7 nets, and the route after them began at
    1,693 violations and stood at 27 after six passes, so the margin stays
    at 10%.

3 Repeatability
===============

The six syntheses of the run's synthesis inputs gave one netlist (md5
f06a3a6f): three side by side, two after them one at a time, and the run's
own. Two placements from it at four threads and the run's at fourteen gave
one database (md5 a72e971b), and the trial databases of the tree and
global-route stages at four threads have the run's md5s (a424963d and
b328cfe6), so the stages are repeatable from the netlist on and do not
depend on the thread count.

4 Stages
========

Wall times from the run's timed log, at THREADS=14 on the 15-core machine,
and the md5 of each stage's database from its fingerprint report:

=============== ========== ============ ===========================================
Stage           Start      Wall time    Result
=============== ========== ============ ===========================================
Technology      21:27:25   1 s          .
Synthesis       21:27:26   2 min 52 s   netlist md5 f06a3a6f, 47,445 cells
Floorplan       21:30:18   35 s         md5 40ce4824
Placement       21:30:53   8 min 54 s   WNS +0.336 ns, hold +0.069 ns; md5 a72e971b
Scan            21:39:47   1 min 18 s   md5 bd15bf81
Clock tree      21:41:05   7 min 15 s   WNS +0.305 ns, hold +0.060 ns; register
                                        skew 0.266 ns at ss and 0.115 ns at ff;
                                        md5 a424963d
Global route    21:48:20   15 min 22 s  WNS +0.078 ns, hold +0.053 ns; overflow 9
                                        after the first route, 29 after the
                                        route after repair; 33 slew,
                                        capacitance and fanout lines; md5
                                        b328cfe6
Detailed route  22:03:42   .            95 violations after 17 passes at 01:13
                                        (R27: 0 after 20)
=============== ========== ============ ===========================================

The global-route stage repaired 177 slew misses after its first route (119
cells resized, 99 buffers) and one hold endpoint, routed again in full (29
overflowing gcells), inserted 2,880 antenna diodes in five rounds, repaired
357 slew misses and one fanout miss on the routed estimate (307 resized,
196 buffers, 2 hold buffers), routed the changed nets again and inserted
77 diodes (R27: 3,086 and 880).

The detailed route converged more slowly than R27's from its fourth pass
on, and from its tenth pass on each pass took 12 to 26 minutes against
R27's 2 to 8, with a CPU time about equal to its wall time, so the router
worked on a few regions alone:

===== ========== ============ ============
Pass  R28 end    R28          R27
===== ========== ============ ============
1     22:13      51,100       54,165
4     22:39      8,675        7,613
8     22:57      797          203
12    23:51      295          7
15    00:53      143          0 (pass 20)
17    01:13      95           .
===== ========== ============ ============

At that pace the route could not end, nor the ECO, views, sign-off and
own checks follow, within the session.

5 Sign-off
==========

The run had not reached its sign-off when this record was written; the
table of the README keeps R27's sign-off figures until it has.

6 Studies beside the run
========================

Antennas on the first global route
    A global route of R28's tree database with the stage's settings, before
    any repair, leaves 602 nets over the antenna ratio on their guides, all
    by side area: 417 on met3, 131 on met2, 81 on met4 and 69 on met1 by
    the violating layer. 436 of them are two-pin nets, and their median
    guide length is 704 um (guides overstate the wire by up to a gcell at
    each end). Long two-pin nets split by buffers before the antenna repair
    would need fewer diodes; this was not tried.

SRAM output routes
    On the first global route of R27's tree database, 56 of the 416 SRAM
    data outputs with a load have guides past 60 um from their pin (worst
    873 um), with 22 overflowing gcells. Each detoured net leaves its pin
    through the gcell row at the SRAM's data-pin edge. That row overlaps
    the macro by 0.8 um (3.4 um at the weight SRAMs' lower edge), and the
    router takes every vertical track of the row as blocked, so the net
    runs along met3 in the row to a free exit. R28's own overflow after
    the stage's repair lies in those rows, for example::

        violation type: Vertical congestion
            srcs: net:cov_im_p0_read_data\[31\]
            comment: capacity:0 usage:1 overflow:1
            bbox = (1476.6000, 1449.0000) - (1483.5000, 1455.9000) on Layer -

    A gcell boundary moved onto the macro edge (grid origin at 1 um) left
    56 outputs detoured. A macro extension makes the router take the pins
    out past the blocked rows:

    ================= ================ ============ ===============
    Macro extension   Outputs > 60 um  Worst (um)   Overflow gcells
    ================= ================ ============ ===============
    0 (the flow's)    56               873          22
    1 gcell           1                60.5         441
    2 gcells          3                77           12,290
    ================= ================ ============ ===============

    The extension applies to every side of every SRAM and narrows the
    openings between them, so it is not taken. A blockage of one gcell
    along the pin edges alone, or a router setting that weighs a partly
    covered gcell's vertical tracks, is the next thing to try.

A detailed route of the same global-route database at eight threads,
started beside the run to locate the violations after five passes, gave
the run's 51,100 violations after its first pass and was stopped after it,
since it could not end in time; the violations' places are not known.
