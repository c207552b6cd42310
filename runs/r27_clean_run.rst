.. ============================================================================
.. r27_clean_run.rst : One uninterrupted clean-checkout make signoff
.. ============================================================================

=================================================
R27 Uninterrupted clean-checkout make signoff
=================================================

1 Run
=====

``make signoff THREADS=14`` ran once from a clean clone of commit a9660cd
with an empty build folder, started at 15:35 on 26 December 2026 and left
to finish with the checkout untouched. It was meant to give release 1.1,
and does not (section 5). No build was resumed at a later commit. The commit
carries every fix below; the timed log of the run gives the wall time of
each stage (section 4).

Five earlier starts of the same command ended before routing: four were
stopped when a trial beside them showed a fault in the commit they ran,
and one failed:

========== ============ =========== =============================================
Start      Commit       Stopped in  Reason
========== ============ =========== =============================================
14:13      2712d1c      placement   the clock trunk change was still to come
14:27      1f64a96      synthesis   the global-route stage's new design repair
                                    stopped with EST-0104 on a trial from R26's
                                    tree database
14:31      308905a      placement   the same error after the kept nets were
                                    released ahead of the estimate
14:54      abd4414      placement   the trial passed, but setup fell to
                                    -0.551 ns and hold to -0.149 ns at the end
                                    of the stage without a timing repair
15:18      631e073      placement   legalization failed 69 taps under the beam
                                    pin keep-out (DPL-0004)
========== ============ =========== =============================================

2 Fixes in the run's commit
===========================

Setup (RTL, commit 2712d1c)
    The covariance engine selects the symbol element a cycle ahead, from the
    next value of the one-hot ``stage_select``, into a 20-bit register. The
    failing path of R26 and of another clean checkout of commit 61fb0d5
    (select, 16-way AND-OR, term adder, operand register) now ends at that
    register. The testbench passed on the RTL before the run (16 of 16 items,
    ``signoff run --only lock,design,bench``).

Electrical (global-route stage)
    After the antenna repair the stage repairs design rules, setup and hold
    again on the routed estimates, the port and SRAM output nets included,
    legalizes, routes again in full and repairs antennas once more. A trial
    from R26's tree database without the timing repair took the stage's own
    count of slew and capacitance misses from 128 to 55, and showed the
    need for the timing repair (setup -0.551 ns, hold -0.149 ns). The
    global-route estimate alone after the diodes left the parasitics marked
    stale (EST-0104); a placement estimate ahead of it clears them.

SRAM outputs (cause)
    The three ``u_weight_sum`` outputs of R26 did not lose their buffer: each
    buffer stood 24 to 32 um from its pin on every stage's database, but the
    global route took the 30 um net round a detour of up to 256 um west
    (guides x 13 to 269 um for ``dout1[12]``), and seven diodes followed. No
    repair saw these nets, because they are kept from repair. The new design
    repair after the antennas releases them. The own check ``sram-buffers``
    now holds every SRAM output to one buffer within 40 um and its route
    guides within 60 um of the pin; on R26's final layout it fails 10
    outputs (``u_weight_sum`` ``dout1[7]``, ``[8]``, ``[12]``, ``[13]``,
    ``[24]`` and ``u_weight_az`` ``dout1[2]`` among them), and its self-test
    fails a buffer moved 200 um.

Shorts (floorplan and placement)
    A partial placement blockage of 50% over the 40 um next to the core's
    east edge, 10 um beyond the beam pins' span at each end, steers the
    global placer; it is removed before legalization and the cells under it
    are padded a site each side. On a trial placement from the floorplan
    database the cells there took 26.9% of the area, against 56.8% in the
    40 um west of it.

Clock trunk (tree stage)
    Each trunk branch is planned along its path round the SRAMs: of the two
    L-shaped paths, the shorter once each crossed SRAM is passed round its
    nearer side, with no repeater on the run along an SRAM's side, where the
    openings have no rows. R26's slowest trunk net was planned at 465 um
    straight across ``u_cov_im`` and routed over about 1,200 um, mostly on
    met1 and met2. On a trial from R26's scan database the tree took 24
    inverters a path instead of 20, and the tree stage's own report gave
    setup +0.302 ns (R26: +0.180 ns), hold +0.052 ns and a register skew of
    0.544 ns at ss on placement estimates (R26: 0.256 ns).

Fingerprints
    Each stage writes the md5 of its database into
    ``reports/STAGE/fingerprint.rpt`` and its log.

CI
    The bench part runs beside the flow part and the write bus probe, which
    run one after the other.

3 Why clean checkouts differ
============================

The first stage whose result differs between two clean checkouts is
synthesis, on one machine as on two. Thirteen syntheses of the same inputs
(commit 61fb0d5) on this machine gave four different netlists (md5
35a1ed39 five times, cdb950dd three times, c06c2984 three times, 8fa3f436
twice); R25's netlist was cdb950dd. Elaboration gave the same design in
three runs. The netlists differ only in the covariance engine's prefix
adders, between kept nets that are equal (``bit_propagate[10]`` and
``[11]`` of ``g_adder[0]`` and ``[1]``, and the constant
``bit_generate[10]``): which of two buffers or tie cells takes which name,
and in what order they stand. The logic is the same. Dumps after each step
placed the first difference in ABC's mapping in one run and in the clean-up
and tie insertion after it in another; the spread stayed with
``YOSYS_MAX_THREADS=1`` (three netlists in four runs) and with address
randomization off (three in four). Of the starts of 26 December on the
changed RTL, four kept their netlist: two gave d90031a5 and two bdea389f,
and each netlist gave the same floorplan database every time (2f171fe5,
which the first start's log also shows, and 3da09567): the
stages are repeatable from a given netlist, but the placer and every later
stage start from a different netlist order whenever synthesis varies, and
their results move with it. R27's netlist is d90031a5. A clean checkout of commit 61fb0d5 on another machine
of the same kind gave placed WNS +0.151 ns against R25's +0.090 ns, -0.346
against +0.180 ns after the tree, final setup -0.431 against -0.117 ns, 142
against 95 slew pins and no short against two; that is the size of the
spread. The
synthesis is not made repeatable here; a stage-by-stage comparison now needs
only the fingerprint reports.

4 Stages
========

Wall times from the run's timed log, at THREADS=14 on the 15-core machine,
and the md5 of each stage's database from its fingerprint report:

=============== ========== ============ ===========================================
Stage           Start      Wall time    Result
=============== ========== ============ ===========================================
Technology      15:35:18   1 s          .
Synthesis       15:35:19   2 min 22 s   netlist md5 d90031a5
Floorplan       15:37:41   38 s         md5 2f171fe5
Placement       15:38:19   11 min 19 s  WNS -0.018 ns, hold +0.090 ns; 141 cells
                                        padded under the keep-out; md5 44fb262e
Scan            15:49:38   1 min 46 s   md5 c6b40432
Clock tree      15:51:24   11 min 27 s  WNS +0.348 ns, hold +0.050 ns; 26 inverters
                                        a path, 568 balance pads, register skew
                                        0.881 ns at ss; md5 f53d9093
Global route    16:02:51   22 min 3 s   WNS -1.581 ns, hold +0.032 ns; overflow 52
                                        after the first repair, 23 after the last
                                        route; 109 slew, capacitance and fanout
                                        lines (141 before the second repair);
                                        md5 64ff75fd
Detailed route  16:24:54   1 h 30 min   0 violations after 18 passes and one
                                        antenna round, 7 antenna violations left
ECO             17:55:17   17 min 15 s  extracted input: setup -1.107 ns, hold
                                        +0.015 ns, 55 electrical misses; no edits;
                                        antenna repair, 2 violations left
Final           18:12:33   37 s         GDS and picture
Views           18:13:10   3 min 4 s    Liberty, SPEF and abstract
Sign-off        18:16:14   24 min 43 s  SIGNOFF FAIL, 21 passed (section 5)
Own checks      18:41:06   21 min 9 s   4 of 7 failed (section 6)
=============== ========== ============ ===========================================

The global-route stage repaired 163 slew and 7 capacitance misses after its
first route (100 cells resized, 105 buffers) and 54 hold endpoints, routed
again in full (52 overflowing gcells), inserted 3,086 antenna diodes in
five rounds, repaired 358 slew and 13 capacitance misses on the routed
estimate (295 resized, 129 buffers, 9 hold buffers), routed again in full
(23 gcells) and inserted 880 diodes.

5 Sign-off
==========

``signoff run`` inside ``make signoff`` ended with::

    SIGNOFF FAIL malawi_bf (not signed off): 21 passed; failed: rtl,
    routing, antenna, lvs, record; open: slack, electrical, goals; not
    applicable: lock, frozen, rebuilt, levels, faults

=================== ==========================================================
Check               Figure
=================== ==========================================================
Routing, LVS        no short, no open, 0 router violations; each failed only
                    on its pending row from R26, under which nothing failed
                    (rows removed after the run)
Slack               setup -1.107 ns at ss in func, 1 of 21,727 endpoints
                    (``u_covariance.column[1]`` to
                    ``g_part[0].digit_b[12]``); shift +10.061 ns; hold
                    +0.015 ns at ff
Electrical          49 slew and 12 capacitance pins at ss (worst 7.01 ns at
                    ``ANTENNA_522/DIODE`` and ``digit_b[12]/D``, 458.4 fF at
                    ``u_covariance.cell_5988/X``); 5 and 10 at tt, 3 and 10
                    at ff
Antenna             ``_28808_`` on met1 at ``u_weight_ctrl.cell_442/A1``,
                    ratio 400.34 against 400
RTL match           1,839 of 8,829 register next states not proved equal;
                    508 RTL and 354 netlist registers without a partner
                    (R26: 9,108 of 9,108 proved)
Record              setup -1.107 against -0.117 ns, 436 excepted endpoints
                    against 386, 139.35 against 136.41 mW
Goals               die area 3,650,438 um2 (pending)
=================== ==========================================================

Passed: design, size, structure, grid, placement, equivalence (final
against synthesized netlist), crossings, bench (16 items on RTL), coverage
(99.27% lines, 98.97% branches), parasitics, corners, macros, power (139.3
mW, 84.5 mW of it the SRAMs), gate simulation (24 items), IR drop (0.69% on
VPWR, 0.63% on VGND), clocks (133 ps at the registers at tt, port skew
0.466 ns at ss), constrained, exceptions, SDC, mutants (26 of 30 and one
equivalent, 19 of 20 in control logic, the survivors of R26) and DRC.

The failing setup path at ss: ``u_covariance.cell_5988`` (and2_1) drives
two loads through 458 fF, 7.3 ns of slew and 5.3 ns of delay on the
global-route stage's estimate. The stage's second repair did not see that
net as it stands, because the full route after the repair detoured it.

Slew and capacitance misses by cause (``scripts/electrical_causes.tcl`` on
the final database and sign-off's ss reports; a net is a detour when its
route guides span more than 1.5 times its pins' box plus 20 um):

======== ====== =====================================================
Cause    Nets   Examples
======== ====== =====================================================
detour   17     ``macro_output569_net0`` (``u_weight_mmse`` ``dout1[23]``,
                126.6 fF, pins 24 um apart, guides 317 um), 8 other SRAM
                output nets, ``net5206`` (``scan_in_buffer_4/A``)
diode    10     ``_05785_``, ``net3742``, ``chol_re_p0_write_data[7]``
long     4      ``net11`` (pins 1,230 um apart), ``_08049_``
======== ====== =====================================================

61 pins over at ss on 31 nets. The same script on R26 gave 101 pins on 31
nets: 11 diode, 15 detour and 5 long.

6 Project checks
================

``make own-checks`` ran after sign-off on the final layout and netlist, and
``make signoff`` exited with an error at 19:02:15, 3 h 26 min 57 s after its
start:

=============== ======== =====================================================
Check           Result   Figures
=============== ======== =====================================================
RC correlation  fail     65.3% at ss and 67.7% at ff of 7,533 nets over 100 um
                         within 10%; table on detailed-route lengths 83.0%
                         and 87.7%; global route 9.2% longer than detailed
Stage margins   fail     placement -0.018 ns and tree +0.313 ns against
                         sign-off's -1.107 ns: 1.089 and 1.421 ns optimistic
                         against margins of 0.40 and 0.37 ns; global and
                         detailed route pass
Clock report    fail     16 pins over 0.22 ns at ss (worst 0.305 ns at
                         ``clock_trunk_0100_repeater_4/A`` and the diode
                         ``ANTENNA_3798`` on its net), none at tt and ff;
                         register skew 0.790 ns at ss, 0.520 ns at tt,
                         0.358 ns at ff
SRAM outputs    fail     placed layout: 416 outputs, buffers within 32.9 um;
                         final layout: 39 misses, 30 route guides past 60 um
                         (up to 405 um) and 9 outputs whose first load is a
                         clkbuf_2 that the global-route stage's second
                         repair put at the pin
Four-state      pass     two runs on the final netlist (x inputs, seed 1;
                         random inputs, seed 2)
Scan shift      pass     all eight chains on the final netlist (chain 7: 98
                         flops, 8,350 bits compared)
Write bus       pass     three runs on the final netlist, at most one port-0
                         write a cycle on each shared bus
=============== ======== =====================================================

The clock report's late end at ss is the covariance SRAMs' clock pins
(5.74 ns against 5.27 to 5.33 ns at the other SRAMs) and the registers
that read ``u_cov_re`` (up to 5.82 ns). The tree stage's own report had the
same shape (``u_cov_re`` and ``u_cov_im`` clock pins at 5.84 ns against
5.21 ns), with 26 inverters a path and 568 balance pads: the branches that
now go round the SRAMs are longer than the rest, every path passes the
same number of inverters, and the balance pads only the early leaves, up to
the 95% cap.

7 After the run
===============

A trial of the global-route stage from R27's tree database, at 4 threads,
routed again only the nets that the second repair changed (incremental
route around the repair, commit 2680d4f). It ended the stage at setup
+0.118 ns, hold +0.050 ns and 19 slew, capacitance and fanout lines on
its own estimate, against R27's -1.581 ns, +0.032 ns and 109. The
incremental route writes no congestion report, so the stage's gate now
keeps the overflow of the last full route. The change waits for its clean
run; it does not touch the SRAM output nets that R27's first full routes
already detoured.

The RTL match failure was run again alone on R27's build
(``signoff run --only rtl``) and gave the same figures: 1,839 of 8,829
register next states not proved, 508 RTL and 354 netlist registers without
a partner. The RTL registers without a partner are mostly the solver's
(174 ``multiply_rows`` bits, about 50 each of ``adder_a``, ``adder_b``,
``term_sum``, ``acc_sum``, ``acc_carry``), and those of the netlist the beam
lanes' product registers (``g_product[*].level5``); none is in the
covariance engine, whose select changed. Equivalence of the final with the
synthesized netlist, the gate-level simulations on both netlists and the
testbench on the RTL pass. R26, from the frozen RTL and another synthesis
netlist, proved all 9,108 registers. The cause is not found; a register
pairing that follows the synthesis netlist's names, which vary from run to
run (section 3), is the first thing to test.
