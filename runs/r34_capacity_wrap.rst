.. ============================================================================
.. r34_capacity_wrap.rst : Global-route capacity wrap, run R34
.. ============================================================================

=====================================================
R34 Global-route capacity wrap and the mended RTL
=====================================================

1 Aim
=====

Run R33 stopped at the global route with a detoured branch of
``east_beam_valid``, and no layout of the mended RTL existed. R34 lays out
the mended RTL (commit ee9992f, carried by every later commit) from a
clean checkout, after a cure at the global route.

2 First attempt
===============

R34 started from a clean checkout of commit a2c14bc at fourteen threads:
synthesis at 14:29:45, the tree database at 14:44:13 (15 minutes). Its
global-route stage, at eight threads, stopped at 15:02 inside the timing
repair after the antennas::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (165, 138) usage=65535 limit=2200

Its first full route had 272 overflowing gcells, the route after repair
385. The stage's resource table showed met2 with more capacity after the
derating than before it::

    Layer     Direction    Original      Derated      Reduction
    met1      Horizontal     386694       337706        12.67%
    met2      Vertical       392391      1019548      -159.83%
    met3      Horizontal     281044       242665        13.66%
    met4      Vertical       193950       168183        13.29%

together with 22 warnings ``GRT-0114 Underflow in reduce: cap,
reducedCap: 0, 65534``. R32 (-209.89%, 28 warnings) and R33 (-343.25%,
44 warnings) had the same fault, so their global routes were judged
against a few met2 edges of about 65,534 tracks each. The logs of earlier
runs were not kept on this machine and were not read.

3 Cause
=======

Trials from R34's tree database (a script of the stage's first route,
three or four threads each) set the region adjustments in parts:

========================================== ================ ========== ==========
Region adjustments                         met2 derated     GRT-0114   Overflow
========================================== ================ ========== ==========
none                                       312,547 (20.4%)  0          .
SRAM pin rows only                         312,547 (20.4%)  0          .
dense bins only                            1,019,548        11         217
pin rows and dense bins, as the stage      1,019,548        11         272
pin rows, dense bins kept one gcell        298,710 (23.9%)  0          338
clear of the SRAMs
dense bins snapped to the gcell grid       889,131          9          486
========================================== ================ ========== ==========

The router subtracts a region's cut from each gcell edge without a floor,
so where a dense bin reaches an edge that an SRAM's obstruction has
already emptied, the edge's capacity wraps round. Of the 207 dense bins,
three lie within a gcell of an SRAM; clipping them off the SRAMs ends the
wrap. The stage now cuts such boxes into the pieces outside the SRAM and
its one-gcell margin, and ``make grt`` stops when either global-route log
holds GRT-0114. That stop was run once on R34's first log, which holds
the warning (exit 1), and on a clean trial log (exit 0).

The clipped route has more overflow (338 against 272), because the wrapped
edges no longer absorb demand. Its wire demand is 458,763 against 459,497
and setup on its estimate -0.99 ns against -3.14 ns.

4 Congestion iterations
=======================

About 500 nets leave their pins' box by more than 100 um in both routes.
A count of such nets (guides' half perimeter less the pins' half
perimeter) over the router's congestion iterations, with the clipped
boxes:

=========== ========== ============ ========== ======= ======= ======= =======
Iterations  Overflow   Wire demand  Setup      >50 um  >100    >200    >400
=========== ========== ============ ========== ======= ======= ======= =======
1           3,919      418,529      -0.271     809     340     29      0
3           1,665      424,847      -0.276     856     387     108     2
5           1,375      426,502      -0.224     855     393     116     3
10          291        432,644      -0.204     875     409     144     38
30          338        458,763      -0.986     1,029   498     199     75
=========== ========== ============ ========== ======= ======= ======= =======

From ten to thirty iterations the router sends long nets round the SRAM
rows and ends with more overflow. The stage's two full routes now take ten.
Giving timing-critical nets preference (``-critical_nets_percentage`` 10
and 30, thirty iterations) left the counts as they were, or worse (setup
-0.99 and -1.68 ns), and was not kept. Commit e9a1d48 carries both
changes.

5 Run R34
=========

R34 went on in the same checkout after ``git pull`` of commit e9a1d48; the
stamps of synthesis, placement and the tree are content hashes, so those
stages were kept and the global route onward was made anew at fourteen
threads.

=============== ========== ============ ===========================================
Stage           Start      Wall time    Result
=============== ========== ============ ===========================================
Synthesis       14:29:45   1 min 32 s   47,961 cells
Placement       14:31:39   6 min 36 s   with scan stitching to 14:39:13
Clock tree      14:39:13   5 min        balance to 4.219 ns at ss, 283 pads
Global route    15:31:58   10 min 12 s  setup -0.105 ns, hold +0.052 ns; first
                                        route 291 gcells over, after repair 406,
                                        saved guides 457; no GRT-0114
Detailed route  15:43:36   stopped      767 violations after twelve passes
                                        (17:23), stopped at 17:34
=============== ========== ============ ===========================================

The global route took 10 minutes against R33's 81, since the stage's
setup repair no longer chased a detour. The clock balance added 869 pads
and the trim removed 20. Its saved guides overflow 457 gcells, nearly all
where the beam band meets the east zone, at the north-east corner of
``u_weight_mmse`` and the south-east corner of ``u_chol_re``
(``r34_congestion.png``). That is the spot of R33's overflow, now counted
against the real capacity. The clock estimate gave a skew of 0.594 ns at
ss and 0.217 ns at ff over 8,905 register and SRAM pins, 299 tree pins over
the 0.22 ns clock-path limit (worst 0.408 ns at ``clock_trunk_0100/A``).

On the saved guides of each stage's database, nets whose guides leave
their pins' box by more than 50, 100, 200 and 400 um number 867, 341, 98
and 8 in R34, against 1,120, 406, 106 and 27 in R33 and 1,017, 368, 95 and
16 in R32 (previous RTL).

6 Band mouth trial
==================

Trial T19 took R34's checkout with a partial blockage of 50% over the
band's mouth (from 12 um to 80 um east of the rows' end, 30 um beyond the
band on each side), which the placer treats as the beam pin keep-out, and
ran it from synthesis to the global route at four threads beside R34's
detailed route. Its first full route overflowed 382 gcells and the route
after repair 420 (R34: 291 and 406), so it was stopped there and the
blockage was not kept.

7 Detailed route
================

R34's route stage placed decap and fill and began its detailed route at
15:43:36. The violation counts against R32's (previous RTL, wrapped
capacities, thirty congestion iterations):

===== ========== ============ ============
Pass  R34 end    R34          R32
===== ========== ============ ============
1     15:48      49,638       51,394
2     15:53      32,823       32,177
3     15:59      30,823       30,427
4     16:07      8,592        6,840
5     16:13      3,169        1,190
6     16:18      2,374        418
7     16:23      1,863        231
8     16:28      1,756        124
9     16:36      1,606        91
10    16:46      1,424        84
11    17:04      901          11
12    17:23      767          4
===== ========== ============ ============

Passes 9 and 10 ran beside trial T19 at four threads; passes 11 and 12
took 18 and 20 minutes at fourteen threads alone. At that pace the stage's
24 passes and its antenna round would have ended after the session, and
the route stage saves its database only at its end, so R34 was stopped at
17:34 in its thirteenth pass.

8 Overflow by net
=================

Of the 457 overflowing gcells on R34's saved guides, 408 lie east of
x = 1,990 um between y = 600 and 1,200 um, where the beam band meets the
east zone. The nets named in those gcells (2,244) were sorted by the units
of their driver and loads (``top`` is a buffer or port cell that the flow
added): 1,360 run from solver cells to solver cells, 296 from such buffers
to the solver, 176 between buffers, 117 from the solver to buffers and the
solver, 69 to the monopulse unit and 43 within the beamformer. So the
mouth's overflow is the solver's own wiring at the west edge of its fence,
where its nets to the covariance SRAMs and the band leave the east zone,
not traffic that crosses the zone.

9 Thirty iterations again
=========================

R32, on the previous RTL with wrapped capacities and thirty congestion
iterations, routed to no violation in fourteen passes. Trial T20 ran the
global-route stage and its gate on R34's tree database with the clipped
boxes and thirty iterations (the one change in a scratch checkout of
commit e9a1d48). Its first full route overflowed 338 gcells and its route
after repair 383, but its saved guides 611 (R34: 457), with 22 nets
detoured by more than 400 um (R34: 8), and setup on its estimate fell to
-3.209 ns at ``u_solver.operand_y[1][20]/D``. The gate stopped it. Ten
iterations stay.

10 The previous RTL's placement
===============================

Trial T21 ran the global-route stage of commit e9a1d48 and its gate on
R32's tree database (previous RTL): first full route 110 gcells, route
after repair 142, saved guides 176, setup +0.127 ns on the estimate (R34:
291, 406, 457 and -0.105 ns). So the stage serves R32's placement about as
well as it did with the wrapped capacities (R32: 165 on its saved guides),
and R34's overflow comes from its placement. The window east of x = 1,990
um between y = 600 and 1,200 um holds nearly the same cells in both tree
databases (R32: 9,877 solver cells with 35,071 signal pins and 1,089 added
buffers; R34: 9,885, 35,122 and 1,115), so the difference lies in how the
solver's cells are arranged there, not in how many there are. That was not
analysed further in this session.

11 What follows
===============

A layout of the mended RTL needs a placement that the east zone can route
at the band's mouth: the next step is to compare which parts of the solver
sit at the mouth in R32 and R34 and to hold them apart, judged at the
global route against T21's figures, before a detailed route is started.
The run was stopped before its detailed route ended, so no sign-off
verdict of the mended RTL exists, and the README's sign-off figures stay
those of R30 on the previous RTL.
