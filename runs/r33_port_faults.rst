.. ============================================================================
.. r33_port_faults.rst : Port fault mends, runs R32 and R33
.. ============================================================================

===================================================
R32 and R33 Port fault mends and two stopped runs
===================================================

1 Aim
=====

Five RTL faults broke rules of the interface or design specification on
legal input: a mode packet changed monopulse beam words that had left
before it, a strobe waiting for its slot was dropped by a pattern packet, a
capture at the legal spacing was lost after a window that ended in short
dropped slots, a command's generation waited for pages that waited for a
slot, and a reset of one side could corrupt or invent a transfer across the
clock crossing. Run R32 was the clean ``make signoff THREADS=14`` of the
flow changes of the R31 trials on the previous RTL. It was stopped in its
ECO stage to lay out the mended RTL as run R33, which stopped at the global
route.

2 RTL mends and their cases
===========================

Each case below failed on the RTL before its mend and passes after it. The
top-level cases run inside the existing testbench runs, since the bench
holds twelve runs at most.

============================ ============================================ =====================================================
Fault and commit             Mend                                         Case and its failure before the mend
============================ ============================================ =====================================================
Monopulse, 84ea47e           power_floor and average_shift taken with     ``packets``: "the report completed before the packet
                             each beam word, a report keeps the shift     never arrived"; ``tb_monopulse``: 132 errors
                             of its first beam word
Input unit, 30bc6a3          a new pattern cancels only a sequence that   ``packets``: "the MMSE page of window 1 was never in
                             has reached its first slot                   use"
Covariance, 1ca473e          a first job without a capture of slot 0      ``symbols``: MMSE beam mismatches from slot 4310;
                             waits for slot 10; a waiting flush request   ``covariance_tb``: 136 errors in window 4 at 2 and 4;
                             at slot 1020 becomes the urgent flush        ``turn_tb``: slot 20 lost, late update 47 errors
Weight controller, 7699b09   the swap request is a level that a trigger   ``servo``: "snapshot still uses old pages 766 cycles
                             withdraws; the beamformer follows it         after the last generation start"; ``weight_ctrl_tb``
Servo interface, b68f89f     each domain takes the other's reset as a     ``reset_crossing_tb`` (whole top level, delay models of
                             synchronized level; held words keep no       both synchronizers): direction 0 taken by the core,
                             reset                                        zero report on the servo port, 5 of 6 runs failed
============================ ============================================ =====================================================

The report predictor of the testbench now takes a report's shift at its
first beam word, and a report made before a core reset falls keeps the
status of its making (commit 1b5a446). All twelve testbench runs pass on
the mended RTL, and sign-off's bench group passed 16 of 16 items. The
report latency stays 53 core cycles, and a command reaches the core 3.75
to 4 servo cycles after the edge that sampled it.

A new case of the window turn unit testbench (update behind job) fails on
the mended RTL with 20 errors at ``COMPLEX_MACS`` = 2 and 150 at 4. An
update of the old half that has started and waits behind an early slot
1010's job when slot 1020 ends moves the p terms of a symbol in slot 0 of
the next window into the closing window. A trial copy of the RTL in which
``flush_event`` also fires on ``boundary_slot & flush_active`` passed all
four cases at both widths. It went into the RTL at commit ee9992f, after
R33 had started, and the case passes there.

3 Run R32
=========

R32 ran from a clean checkout of commit 76b9488 (the previous RTL with the
locked size bar of 36,000 cells), at fourteen threads. The machine ran about
twice as fast as during R30:

=============== ========== ============ ===========================================
Stage           Start      Wall time    Result
=============== ========== ============ ===========================================
Synthesis       05:45:28   1 min 25 s   .
Placement       05:47:20   5 min 41 s   .
Clock tree      05:54:07   7 min 3 s    balance to 4.542 ns at ss, 598 pads
Global route    06:01:10   23 min 23 s  setup +0.095 ns, hold +0.056 ns; first
                                        route 22 gcells over, saved guides 165
Detailed route  06:25:02   76 min       no violation after fourteen passes
                                        (07:23:57); 111 antenna nets, then no
                                        violation after eight more (07:41:06)
ECO             07:41:36   stopped      first round, at 07:44
=============== ========== ============ ===========================================

The violation counts of the first route were 51,394, 32,177, 30,427, 6,840,
1,190, 418, 231, 124, 91, 84, 11, 4, 4 and 0, and of the antenna route
8,326, 2,310, 1,948, 518, 200, 108, 6 and 0. The global route's clock
estimate gave a skew of 0.530 ns at ss and 0.188 ns at ff with 489 tree
pins over 0.22 ns. R32's figures are of the previous RTL and were not
signed off.

4 Run R33
=========

R33 ran from a clean checkout of commit 1ca473e, the mended RTL, at
fourteen threads. Synthesis gave 47,981 cells, and sign-off's size check
passed on its netlist (``signoff run --only lock,size``: synth_cells =
47,971 against 54,000, SIGNOFF PARTIAL).

=============== ========== ============ ===========================================
Stage           Start      Wall time    Result
=============== ========== ============ ===========================================
Synthesis       07:45:21   2 min 42 s   47,981 cells
Placement       07:48:39   8 min 38 s   .
Clock tree      07:58:23   6 min 28 s   balance to 4.635 ns at ss, 463 pads
Global route    08:04:51   81 min       setup -2.851 ns, hold +0.059 ns; first
                                        route 229 gcells over, saved guides 531
Detailed route  09:27      stopped      at 09:31, in its first pass
=============== ========== ============ ===========================================

The first full route overflowed 229 gcells against R32's 22, nearly all at
the east end of the middle SRAM row, beside ``u_weight_mmse`` and the
monopulse unit (``r33_congestion.png`` against ``r32_congestion.png``).
Setup stood at +0.018 ns before the stage's clock balance. The balance added
770 pads (R32: 240) and the late-leaf trim removed 27, and the estimate then
read -2.999 ns at ``u_monopulse.operand_byte[2]/D``. A trial from R33's
clock-tree database (the stage run again up to the trim) gave the same path
in full::

    u_beamformer.east_beam_valid$_DFF_PN0_/Q   (1,751, 933)     6.663
    wire5271 ... wire5264, 10 buffers          x 722 to 2,315   15.093
    load_slew4696 (beside the monopulse)       (1,916, 340)     16.393
    u_monopulse.operand_byte[2]/D                               19.939
    slack                                                       -2.999

The branch of ``east_beam_valid`` to the monopulse unit, about 600 um long
in a straight line, has a chain of long-wire buffers placed along a global
route that runs west to x = 722 um, south to the die edge and back east to
x = 2,315 um. In R32's global-route database the same branch has two
buffers on a direct path. The congested bins beside the source flip-flop
made the router take the detour, and repair_design then buffered it. The
stage's setup repair ran 43 minutes, resized 14 cells and ended at -2.849
ns.

The gate before the detailed route let R33 go on, because a pending
overflow row excused the whole gate, setup included. The gate now stops on
a setup miss of more than 0.3 ns whatever the pending list holds (commit
1c4dfd3), tried on R33's report (stop) and on R32's (go on). R33
was stopped by hand at 09:31.

5 Function checks of the mended RTL
===================================

``signoff run --only lock,design,bench,coverage,mutants`` on commit ee9992f
passed every group it ran: bench 16 of 16 items, coverage 99.40% of lines
and 99.13% of branches, mutants 27 of 30 caught (2 others proved
equivalent) and 19 of 20 in control logic. The survivors were:

- ``u_covariance.request_cov`` never reset (bf_covariance line 355),
- ``u_covariance.flush_request_init`` never reset (line 393),
- ``u_monopulse.accumulator_next[31]`` stuck at 0 into ``power_hold``,
- ``u_lane_el_mmse.lane_second`` never reset (bf_beam_lane line 134).

No bench check was added for them, because none can change a port. Each of
the two covariance registers is read only behind a valid bit that still
resets, and is loaded again before that bit is next set. ``power_hold`` bit
31 needs P of at least 2^31, and the lane sums bound P to about 2^30 (the
largest reached was 0x3FFF0001, in the packets run's full-scale cases).
``lane_second`` takes ``lane_valid``, which the reset holds at 0 for the 16
running cycles that a core reset must last. A scratch build with all four
mutants, the two resets in the stronger form that keeps the value through
the reset, gave beam words and servo reports byte-identical to the real
RTL's in all twelve runs, although the mutations fired. These are arguments
and simulations on the bench's seeds, not proofs, and sign-off's own proofs
of three of them ended undecided after 8 time frames, so they stay
survivors.

``make unit-benches`` passes on the same commit, after the datapath unit
testbench's weight controller stand-in was made to hold its swap request
as the controller now does (it failed 51 beams with the one-cycle request).

6 What follows
==============

The next layout run needs a cure for detoured nets at the global route: a
net whose guides leave its pins' box by far is routed again, or buffered on
the straight path before repair_design, and the east zone beside
``u_weight_mmse`` needs room. That run lays out commit ee9992f or later,
whose RTL carries the turn fault's cure. Neither R32 nor R33 reached sign-off, so the README's
sign-off figures stay those of R30 on the previous RTL.
