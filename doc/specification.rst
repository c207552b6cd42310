.. ============================================================================
.. specification.rst : Malawi-BF design specification
.. ============================================================================

==============================
Malawi-BF design specification
==============================

1 Design
========

Malawi-BF is the beam processor of one telemetry tracking antenna. It takes
the 16-element sample stream of the front end on its west edge, forms the
sum, azimuth difference, elevation difference and MMSE beams of every
snapshot and sends them east to the demodulator. It estimates the array
covariance and the cross-correlation with the frame-sync pattern, solves for
the MMSE weights once per 1,024-slot window, and reports averaged monopulse
angle errors to the servo controller on its own clock.

The block is one flat level, ``malawi_bf``, on sky130hd with ten kit SRAMs.
Its ports, packet formats and behaviour at the ports are given in the
*Malawi-BF interface specification*. This document gives the structure that
implements them and derives its sizes and margins. The targets are listed
below.

============================== ========================================================
Target                         Value
============================== ========================================================
Core clock                     80 MHz at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95
Servo clock                    20 MHz, asynchronous to the core
Uncertainty                    375 ps setup, 50 ps hold, both clocks, both modes
Throughput                     64 / COMPLEX_MACS cycles per snapshot (built at 2:
                               32 cycles, 2.5 Msps per element)
Latency                        at most 7 core cycles, west port to east port
Weight update                  new MMSE weights in use before the next window closes
Outline                        46% starting utilization, about 1.6:1, long west to east
Layers                         met1 to met4 for signals, met4 and met5 for power
Static IR drop                 3% per rail, each SRAM at 6 mW
RC correlation                 pre-route wire capacitance within 10% of extracted for
                               90% of nets longer than 100 um
Stage margins                  each stage's margin covers its WNS shift to sign-off
============================== ========================================================

2 Units
=======

The block is built from the units below. Each is one RTL module, or a small
group, and every SRAM, clock gate and synchronizer sits behind a wrapper.

===================== =============================== =====================================================
Unit                  Modules                         Function
===================== =============================== =====================================================
Input unit            ``bf_input``                    West port register (E0), slot and order checks,
                                                      packets, snapshot register, mode and pattern
                                                      registers, window and frame-sync counters
Beamformer            ``bf_beamformer``,              Weight address generator and page bits, one lane
                      ``bf_beam_lane``                per complex MAC, output stage (O)
Weight controller     ``bf_weight_ctrl``              Configuration writes to the steering and weight
                                                      SRAMs, weight generation, swap requests
Covariance engine     ``bf_covariance``               Capture registers, one complex MAC, read-modify-write
                                                      of the covariance and cross-correlation entries
Cholesky solver       ``bf_solver``, ``bf_rsqrt``     Copy of the closed window, factorization, forward and
                                                      back substitution, normalization, MMSE page write
Monopulse unit        ``bf_monopulse``                Power, normalized differences, averages, reports
Servo interface       ``bf_servo_if``                 Servo-domain port registers, both crossings
Wrappers              ``bf_sram_256x32``,             SRAM macros with registered read data, clock gate,
                      ``bf_sram_512x32``,             synchronizers
                      ``bf_clock_gate``, ``bf_sync``,
                      ``bf_reset_sync``
===================== =============================== =====================================================

2.1 Size
--------

The requirements plan about 36,000 cells with ``COMPLEX_MACS`` = 4 and accept
2 to 4. The first synthesis gave 50,800 cells at 4 and 42,600 at 2, so the
block is built at 2, the value nearest the plan. Timing closure then added
carry-save and divider registers, and later rebuilt the slow arithmetic with
radix-4 Booth multipliers and 3:2 compressor trees (beam lanes, covariance
engine, weight controller) and with prefix adders. The cells per unit at 2
are listed below. They come from the hierarchical run of the synthesis script
on the RTL of commit 23cc21c, which uses the same cell mapping as the flat
run. The plan's estimates in the last column were made at 4.

===================== ========== ========= =====================
Unit                  Cells      Flops     Plan estimate at 4
===================== ========== ========= =====================
Cholesky solver       19,550     3,091     9,000
Covariance engine     8,196      1,695     4,500
Beamformer (2 lanes)  8,302      976       11,000
Monopulse unit        6,736      1,087     3,500
Weight controller     2,302      670       1,500
Input unit            1,284      839       2,500
Servo interface       308        159       800
Wrappers, top         1,380      471       1,000
Total                 48,058     8,988     36,000
===================== ========== ========= =====================

Each beam lane has 3,795 cells, and the beamformer's address generator, page
bits and output stage take the other 712. The wrappers hold the read-data
registers, the shared read bus stages and the ties of unused SRAM ports; the
hierarchical run counts a tie cell for every tied pin, 715 in all. The flat
netlist has 47,639 cells, 8,950 of them flip-flops and 300 of them ties, and
0.456 mm2 of standard cells before scan replacement. The solver is twice its
estimate because its shared MAC works on 24-bit operands in carry-save form
to meet 12.5 ns at the slow corner, and the covariance engine holds a second
320-bit capture register and 16 running cross-correlation sums.

3 Beam pipeline
===============

3.1 Stages
----------

At ``COMPLEX_MACS`` = 4 each of the four lanes performs one complex
multiply-accumulate per cycle, so a snapshot of 16 elements takes 16 cycles
and the west port carries one element each cycle. The path from the west port
to the east port has six register stages, listed below.

===== ======== ============= =========================================================
Stage Register Place         Content
===== ======== ============= =========================================================
1     E0       West edge     Element, index and flags from the west port
2     L        Each lane     Element as five Booth digits per part, weight in the
                             SRAM's read register
3     M1       Each lane     Booth rows of each part compressed to three carry-save
                             rows by four levels of 3:2 compressors
4     M2       Each lane     Complex product, resolved by a prefix adder per part
5     A        Each lane     Beam accumulators, added by a prefix adder per part
6     O        East edge     Rounded and saturated beams, ``east_beam_valid``
===== ======== ============= =========================================================

The weight SRAM is addressed with the element index held in E0, so the
element waits one cycle in a copy register beside the lane while its weight
is read. The element is Booth-encoded on its way from the copy register into
L, because it is known a cycle before its weight. Element 15 of a snapshot is
sampled into E0 at edge n and the beams leave O after edge n+6, so the
latency is 6 cycles at ``COMPLEX_MACS`` = 4 against the limit of 7.

3.2 Weight prefetch
-------------------

The weight SRAMs are read on port 1 every cycle at ``{page, element}``, with
the element index of the word in E0. A prefetch from the expected index would
save the copy cycle, but a first word that arrives inside an open slot starts
a new good slot whose element 0 would then be weighted with the old slot's
next weight.

The page bits change only at an edge where a slot ends, and every slot end
is one: the edge that takes element 15, a word out of order, and a
``west_first`` word that arrives inside an open slot. A ``west_first`` word
with a non-zero index also ends its own slot, which is dropped at once, so a
run of such words gives a swap point at every word, with or without an open
slot. A swap requested by the weight controller or the solver therefore takes
effect between two slots, and every snapshot uses one page for all 16
elements. A request made while the port is idle waits for the end of the next
slot.

The read address takes the new page one cycle after the page bits, because
E0 still holds the last element of the ending slot at the swap edge. A
``west_first`` word with index 0 that cuts an open slot short puts its
element 0 into E0 at the swap edge itself, so there the address takes the
new page at the same edge (``slot_restart`` from the input unit).

3.3 Two MACs
------------

The block is built at ``COMPLEX_MACS`` = 2. The words of a slot arrive at
most every second cycle. Lane 0 serves the sum and azimuth beams and lane 1
the elevation and MMSE beams, one beam each cycle, so the second beam of the
last element finishes one cycle later and the latency is exactly 7 cycles,
the limit, with no reserve. The testbench measures 7 (run ``workload``).
Both beams of a lane use its one multiplier and one accumulator adder per
part, and the accumulator of the beam in turn is selected in front of the
adder.

4 Memories
==========

4.1 Ports
---------

The ten SRAMs and their use are listed below. Each is a kit macro behind a
wrapper that registers its read data next to the macro, with no logic between
the macro pin and that register. Port 0 is read-write and port 1 read-only.
The covariance SRAMs use port 0 alone at ``COMPLEX_MACS`` = 2, the built
value, and both ports at 4.

=================== ====================================== ============================= =============================
Instance            Macro                                  Port 0                        Port 1
=================== ====================================== ============================= =============================
``u_weight_sum``,   sky130_sram_1kbyte_1rw1r_32x256_8      Weight controller: taper      Beamformer, every cycle
``u_weight_az``,                                           writes and reads, page writes
``u_weight_el``
``u_weight_mmse``   sky130_sram_1kbyte_1rw1r_32x256_8      Solver: page writes           Beamformer, every cycle
``u_cov_re``,       sky130_sram_2kbyte_1rw1r_32x512_8      At 2: covariance engine       At 2: tied off.
``u_cov_im``                                               reads and writes, solver      At 4: covariance engine
                                                           copy. At 4: engine writes     reads, solver copy
``u_chol_re``,      sky130_sram_1kbyte_1rw1r_32x256_8      Solver: all accesses          Tied off
``u_chol_im``
``u_steer_0``,      sky130_sram_2kbyte_1rw1r_32x512_8      Weight controller: steering   Tied off
``u_steer_1``                                              writes and reads
=================== ====================================== ============================= =============================

The kit has no 32-bit macro shallower than 256 words, so each weight SRAM
uses 48 of its words. The SRAM views are typical only, and every figure of a
path that starts or ends at an SRAM is an estimate.

The SRAMs keep their contents through a core reset and are undefined at
power-up. Each weight page has a valid flag that the core reset clears, and a
page becomes valid only when it is swapped in after a complete generation or
solution. The chip selects and write enables come from flip-flops with a
synchronous reset, so an asynchronous reset cannot cut a write short.

4.2 Address maps
----------------

The address maps are given below. Every word is {I[15:0], Q[15:0]} unless
noted.

=================== ============================== ==================================================
SRAM                Address                        Content
=================== ============================== ==================================================
Weight              p*16 + e                       Page p (0, 1), element e
Weight (not MMSE)   32 + e                         Taper of element e
Steering            d[4:0]*16 + e in u_steer_d[5]  Direction d, element e
Covariance          h*256 + k, k = 0 to 135        R[i][j], i <= j, k = 16i - i(i-1)/2 + j - i;
                                                   real part in ``u_cov_re``, imaginary in ``u_cov_im``,
                                                   32-bit integers
Covariance          h*256 + 136 + i                p[i], same split
Cholesky            solver map (section 7)         Factor, right-hand side and solution
=================== ============================== ==================================================

4.3 Shared buses
----------------

Port 0 of the steering and weight SRAMs and of ``u_chol_im`` is reached
through the three 32-bit buses listed below, so that no strip carries a data
bus per SRAM. Addresses, chip selects and write enables stay separate.

======================== ============================== ================================ ==================================
Bus                      Driven by                      SRAMs                            Sharing rule
======================== ============================== ================================ ==================================
Weight write data        ``bf_weight_ctrl``, one        ``u_steer_0``, ``u_steer_1``,    A configuration write takes its
                         register                       ``u_weight_sum``, ``_az``,       cycle, a generation write waits
                                                        ``_el``                          for a free one
Steering and taper read  Read register of each          ``u_weight_sum``,                One SRAM selected in a cycle
                         wrapper, gated by a select     ``u_steer_0``, ``u_weight_az``
                         register                       (west chain), ``u_weight_el``,
                                                        ``u_steer_1`` (east chain)
Solver write data        ``bf_solver``, one register    ``u_chol_im``,                   Page writes only in the output
                                                        ``u_weight_mmse``                phase, when no factor word is
                                                                                         written
======================== ============================== ================================ ==================================

The read bus is built as two OR chains along the channel. Each wrapper on a
chain ANDs its read register with a select register of its own and ORs the
result into the bus that passes it. The west chain starts at
``u_weight_sum`` and the east chain at ``u_weight_el``, and the weight
controller ORs the two ends. The controller drives the select one cycle
ahead, so that the select register and the read register of the same SRAM
are loaded at the same edge. Each wrapper therefore adds one AND-OR level to
the bus and no logic to the macro's read path.

The steps of one steering or taper read are listed below for a request that
leaves its flip-flops at rising edge n.

======= ==========================================================================
Edge    Step
======= ==========================================================================
n       Chip select and address leave the controller, select leaves for the
        wrapper one edge later
n+1     The macro takes the request and reads after the falling edge
n+2     Read register and select register of the wrapper are loaded, the word
        passes the chain
n+3     The controller loads the word into its operand register
======= ==========================================================================

A generation reads four words per element, the steering value and the three
tapers, one SRAM per cycle. It reads 64 words in all, and the bus is busy for
64 cycles of the generation. An element takes at least 19 cycles, 4 for the
requests, 3 until the last word is loaded and 12 multiplier steps, and the
requests of the next element wait while a result word is held for its write.
A generation without packets requests its swap 328 cycles after the command
in the unit testbench, against 265 cycles when the four words were read in
one cycle over separate buses.

A configuration write holds back the generation's own writes and reads in
its cycle, whichever SRAM it writes. Two SRAMs therefore never take the write
data bus in one cycle, and a configuration write to an inactive direction
cannot place its word into a weight page. A word that a generation cannot
write before its next result arrives restarts the generation, as does a
configuration write into the generation's own inputs (interface specification,
section 4.1).

5 Number formats
================

The word lengths at the ports and between units are listed below. The
beamformer and covariance arithmetic is exact up to the final rounding.

=========================== =========== ==================================================
Quantity                    Format      Note
=========================== =========== ==================================================
Element sample              Q1.9        10-bit I and Q
Steering, taper, weight     Q1.15       16-bit I and Q
Lane product                27 bits     exact complex product
Beam accumulator            31 bits     exact sum of 16 products
Beam word                   16 bits     accumulator rounded at bit 14 and saturated
Covariance entry            32 bits     at most 102 x 2 x 512^2 < 2^26 in magnitude
Cross-correlation entry     32 bits     at most 1,024 x 2 x 512 = 2^20 in magnitude
Monopulse ratio             Q2.13       truncated toward zero, saturated
Sum-beam power              32 bits     unsigned, level and floor use bits 31 to 16
=========================== =========== ==================================================

One pattern gives at most 7 symbol captures (symbols 0, 10, ..., 60), but a
strobe that restarts the pattern starts a new capture at its symbol 0. The
cross-correlation bound therefore counts one symbol capture per slot, 1,024
per window.

6 Covariance and frame-sync schedule
====================================

6.1 Covariance
--------------

The covariance engine captures the good sample snapshots of slots 0, 10,
..., 1010 of each window. In the cycle in which such a slot is done, the
engine copies the 320-bit snapshot register into its own capture register,
so the input unit can refill its register at once. The capture starts a job
of 136 read-modify-write operations on the half of the window.

At ``COMPLEX_MACS`` = 2 every access uses port 0. A free-running phase bit
splits the cycles in two, and an operation is issued only in a cycle of
phase 1. It reads its entry in the next cycle, which has phase 0, and writes
it four cycles after its issue, again in phase 1. Reads and writes therefore
alternate on the port and never meet. The steps are listed below for a slot
that is done in cycle n, with the first issue in n+2 or n+3 as the phase
falls.

================================= ======================================= ==================
Step                              Cycles                                  Port cycles
================================= ======================================= ==================
Capture copy and job request      n                                       .
Job start                         n+1                                     .
136 covariance operations         issued every second cycle, n+2 to       272
                                  n+272 at the earliest
16 cross-correlation operations   issued every second cycle, n+274 to     32
                                  n+304 at the earliest
================================= ======================================= ==================

A job with its cross-correlation update uses 304 of the 320 cycles between
two captures at full rate, and 272 when no symbol term waits, because the
update is then skipped. The next capture finds the capture register free
once the last covariance operation has issued, 274 cycles after the slot.

At ``COMPLEX_MACS`` = 4 the engine reads on port 1 and writes on port 0, and
issues one operation each cycle, as listed below.

================================= ==================================
Step                              Cycles
================================= ==================================
Capture copy and job request      n
Job start                         n+1
136 covariance operations         n+2 to n+137
16 cross-correlation operations   n+138 to n+153
================================= ==================================

An operation issued in cycle t has its operand registers loaded with the row
element and the column element as five Booth digits per part, while its
entry is read. Four levels of 3:2 compressors reduce the Booth rows to three
carry-save rows by t+2, a prefix adder resolves the complex product by t+3
and a second one adds it to the entry read, which is in the wrapper register
in that cycle. The sum is written in t+4 with either schedule.

The pipeline holds at most three operations between their read and their
write. A read returns the value from before a write that is still in that
window, so a read of the same address there would lose an update. Each entry
is read once per job, and it is read again only by a later job, long after
its write, or by the solver copy, which starts when every operation of the
closed half has been written. An update that follows a dropped one waits
before its first read until the dropped update's writes have left the
pipeline (section 6.2). The RTL asserts in simulation that no read
request, from the engine or from the solver, names the address of an
operation between its issue and its write, and at ``COMPLEX_MACS`` = 2 that
no cycle carries a read and a write on port 0.

The first job of a window writes all 152 entries of the new half without
reading them. Its covariance entries are the products of slot 0, or zero when
slot 0 was not a good sample snapshot, and its cross-correlation entries are
the sums taken since the previous window's last update. Nothing of an older
window survives.

6.2 Cross-correlation
---------------------

The frame-sync pattern advances once per slot from the slot that the strobe
marks, whatever the slot holds, so a configuration packet or a dropped slot
inside the pattern costs one symbol and leaves the later symbols aligned.

A taken symbol slot is copied into a second 320-bit register with its symbol,
and in the next 16 cycles its 16 products are added, one element each cycle,
into 16 running sums. A symbol is therefore accumulated before the next one
can be taken (at least 16 cycles later), even when a new strobe restarts the
pattern. The element that a cycle's product takes is selected from the copy a
cycle ahead, from the next value of the one-hot stage select, and held in a
20-bit register, so that the 16-way select ends at that register and not at
the term adder behind it (R26 missed setup at ss by 0.117 ns on the path
through both). The running sum that a term adds to is selected a cycle ahead, at the
element index that the term will have. The 512 flip-flops of the running sums
have no reset. Each sum has a valid bit instead, which the core reset and a
flush clear, and a sum that is not valid reads as zero. The running sums are
written into the p entries by the 16 cross-correlation operations of each job
and cleared. After slot 1020 an extra update writes them once more, so the
symbols of slots 1011 to 1020 count in their own window. An update still
waiting when slot 1020 ends, or one that has started and is held behind the
job of slot 1010, becomes that update, so that no update of the old half
runs into the next window. Symbols of slots 1021 to 1023 are written by the
first job of the next window. A flag per half records whether any symbol was
written into it.

The update after slot 1020 must read each entry after the term of slot 1020
and before the term of slot 1021, which is added at least 31 cycles after
slot 1020 ends at ``COMPLEX_MACS`` = 2 and 15 at 4. At 4 the update and the
terms both move one entry per cycle. At 2 the update issues every second
cycle and would be overtaken if it waited for a running update, so that
update is dropped when slot 1020 ends and the update after slot 1020, which
reads all 16 entries again, starts at once. The entries that the dropped
update had already written then hold their sums, and their running sums
restart from zero, so no term is lost or counted twice. The first read of an
update waits until no write of a p entry is left in the pipeline.

6.3 Window turn and solver copy
-------------------------------

When slot 1023 is done and the old half's accesses have drained, the engine
pulses ``window_closed`` and leaves its read path to the solver for a fixed
count of cycles, 312 at ``COMPLEX_MACS`` = 2 and 160 at 4. The solver copies
the 152 entries of the closed half through the engine's port multiplexer.
The first job of the new window reads nothing and runs beside the copy. A
later job that needs the read path waits for the end of the count.

When slot 0 brings no capture, because it is not a good sample snapshot or
because the closing window's last job still holds the capture register, the
first job waits until slot 10 is done. It then takes the capture of slot 10,
or writes zeros when there is none. The turn therefore runs in a fixed order:
the old half's last job and updates, the copy beside the first job, then the
jobs that read.

At ``COMPLEX_MACS`` = 2 the copy and the first job share port 0. The engine
gives the solver a read slot in every cycle of phase 0, two register stages
ahead of the port, so that each copy read reaches the port in a phase-0 cycle
and the first job's writes keep the phase-1 cycles. The two never delay each
other. The shares of the turn at full rate, counted from the cycle in which
slot 1023 is done, are listed below as measured by the unit testbench.

=============================== =============== =============== ================
Access                          Port cycles     Ends (2)        Ends (4)
=============================== =============== =============== ================
Solver copy, 152 reads          152             305             154
First job, 152 writes           152             340             173
Slot 10 done                    .               352             176
=============================== =============== =============== ================

The copy ends with the last request that the solver makes, and the first job
with its write of the last p entry. Both are done before the capture of slot
10 needs the port, with 12 cycles to spare at 2 and 3 at 4. Only the job of
slot 10 after a captured slot 0 can meet the count, when slot 0 ends just
after the capture register is free and the close still waits for the old
half's last updates. It must then start within 48 cycles of its slot at 2
and 23 at 4, so that its last covariance operation comes before slot 20 ends
at the legal spacing. Sweeps of the engine alone, which the window turn unit
testbench does not repeat, measured at most 26 and 19 cycles, and the unit
testbench checks that no capture at the legal spacing is lost.

7 Cholesky solver
=================

7.1 Algorithm
-------------

The solver computes the MMSE weights once per window from the closed
covariance half. It forms A = R + 4096 * loading * I, factors A = L L^H by a
left-looking Cholesky factorization with a reciprocal square root per pivot,
and solves L L^H w = p. The cross-correlation p is appended to A as a
seventeenth row, so the factorization also performs the forward substitution
and leaves y = L^-1 p in that row as conj(y). The back substitution then
gives conj(w) directly, which is the value written to the MMSE page.

Every result is an inner product followed by one scaling::

    t      = init - sum over k of a_k * b_k       (b_k conjugated in the factorization)
    result = round(t / L_jj)

One shared multiply-accumulate unit with two 24 x 24-bit real multipliers
forms every term. A complex term takes two cycles, because both operands come
from port 0 of the factor SRAMs. The same multipliers apply the reciprocal
pivot root.

7.2 Word lengths
----------------

All values are integers. The word lengths are listed in the table below.

=============================== ========== ==================================================
Quantity                        Bits       Format
=============================== ========== ==================================================
Covariance and p words read     32         As left by the covariance engine
A and p in the factor SRAMs     32         A[i][j] = conj(R[j][i]), p stored conjugated
Factor L, conj(y), conj(w)      24         Signed, saturated to +-(2^23 - 1)
Products                        48         Exact
Accumulator t                   50         Exact, wraps modulo 2^50
Normalized t                    24         Signed, rounded, saturated
Pivot mantissa m                24         Unsigned, in [2^22, 2^24)
Reciprocal root mu              23         Unsigned, largest mu < 2^23 with mu^2 * m <= 2^68
Pivot exponent e                5          0 to 22
Output parts                    16         Rounded, largest part in [2^13, 2^14]
=============================== ========== ==================================================

7.3 Block scaling
-----------------

Three shifts are fixed after the copy, from the largest loaded diagonal entry
D, the largest absolute part P of p and the loading value. bitlen(x) is the
number of bits of the unsigned value x, and loading 0 is taken as 1 here.

=================== ============================================== ============================
Shift               Value                                          Applied to
=================== ============================================== ============================
s (matrix)          46 - bitlen(D)                                 Every A entry as it is loaded
h                   (11 + bitlen(loading) + s) >>> 1               Derived only
sp (vector)         max(20 + h - bitlen(P), 0)                     p in row 16
sb (back)           h                                              conj(y) in the back substitution
=================== ============================================== ============================

With R positive semidefinite the smallest eigenvalue of the scaled matrix is
at least 4096 * loading * 2^s, so these shifts keep every part of y and w
below 2^23 without a search.

7.4 Pivots and scaling
----------------------

For the pivot of column j the accumulator holds d = (A_jj << s) minus the
squared magnitudes of row j. The solver reports a fault when d is not
positive. Otherwise it forms::

    e  = (46 - bitlen(d)) >>> 1
    m  = (d << 2e) >>> 22
    mu = rsqrt(m)

where rsqrt is a radix-2 digit recurrence of 23 digits that needs only
adders. Each digit takes two cycles. The first forms the trial difference and
both bound updates of 49 bits in six pieces (five of 9 bits and a top piece
of 4 bits), each upper piece for both carries in. The second only selects
the pieces, passing the carry from piece to piece.
The pair (mu, e) replaces A_jj in the factor SRAM. Each element of the column,
row 16 included, and each back-substitution result is then::

    n      = sat24((t + 2^(22 - e)) >>> (23 - e))
    result = sat24((n * mu + 2^21) >>> 22)

7.5 Normalization
-----------------

The largest absolute part M of the 16 conj(w) words sets r = bitlen(M) - 1.
Each part x is written as (x * 2^13 + 2^(r - 1)) >>> r, low 16 bits, with
the real part in bits 31 to 16. When M is 0 the solver reports a fault.

7.6 Schedule and cycle count
----------------------------

The solver runs the steps below after ``window_closed``. Each inner product
issues its reads back to back and waits for the pipeline before the next
starts. The multipliers, the term and the accumulators stay in carry-save
form modulo 2^50 and are resolved by prefix adders in two cycles, which
changes no result.

==================== ================================================ ==============
Step                 Work                                             Cycles
==================== ================================================ ==============
Copy                 152 covariance reads, one per read slot,         about 310 at 2,
                     loading added to the diagonal                    about 160 at 4
Factorization        16 pivots, 136 elements of L and 16 of conj(y)    about 5,700
Back substitution    16 elements of conj(w)                            about 600
Output               16 page writes                                    about 200
==================== ================================================ ==============

The covariance engine gives the copy a read slot in every cycle at
``COMPLEX_MACS`` = 4 and in every second cycle at 2 (section 6.3). In the
solver's unit testbench a solution takes 6,817 to 6,836 cycles from
``window_closed`` to the swap request with a slot every second cycle, 21% of
the window at 2 (32,768 cycles), and 6,666 to 6,685 cycles with a slot every
cycle, 41% of the window at 4. The testbench measures 6,887 cycles from the
close to the first beam with the new weights (run ``workload``).

7.7 Read latency
----------------

A factor SRAM read request leaves a flop at rising edge n, and its data is
used in the cycle after edge n + 2. A covariance read passes the covariance
engine's port multiplexer, which registers the request once more because the
SRAM enables must come straight from flip-flops, so its data is used in the
cycle after edge n + 3. The copy's reads therefore end 306 or 307 cycles
after ``window_closed`` at ``COMPLEX_MACS`` = 2, as the phase falls, and 155
cycles after it at 4, inside the 312 or 160 cycles for which the engine leaves
the read path to the solver. Its factor SRAM writes end two cycles later.

7.8 Accuracy
------------

The fixed-point page was compared with the double-precision solution of the
same A and p, multiplied by the same 2^k as the page, by ``python3
model/accuracy_study.py`` (four to eighteen minutes on two processes, output in
the run records). In its first part one or two QPSK plane waves of 20 to 511
LSB each reach the 4 x 4 half-wavelength array with 1 or 2 LSB rms of noise per part, in windows of
101 captures and 30 symbol captures, 100 windows a point. In the second, one
wave of 511 to 723 LSB, strong enough to clip every part, has 0 to 1 LSB of
noise, 102 captures and 17 to 90 symbol captures. The third takes 6,000
random windows of 1 to 3 waves, 0 to 50 LSB of noise, 1 to 102 captures and
1 to 120 symbol captures. The symbol captures are either snapshots of their
own or the first captures of the window.

The table below gives the worst difference of any part by loading, for
windows whose summed wave amplitude is within full scale (511 LSB) and for
windows driven past it.

================== ================= ================
Loading            Within full scale Past full scale
================== ================= ================
0x0010             464 LSB           757 LSB
0x0020             325 LSB           271 LSB
0x0040             170 LSB           182 LSB
0x0080 to 0x00C0   76 LSB            468 LSB
0x0100 to 0x01C0   54 LSB            83 LSB
0x0200 to 0x0300   16 LSB            56 LSB
0x0400             11 LSB            18 LSB
0x1000             2 LSB             5 LSB
0xFFFF             1 LSB             1 LSB
================== ================= ================

The block shifts of section 7.3 leave room for the smallest eigenvalue that
the loading guarantees. A strong wave gives a w far below that size, so the
normalization of section 7.5 shifts w up by several bits, together with the
rounding of y and w. The shifts change with bitlen(loading), and h loses half
a bit when 11 + bitlen(loading) + s is odd, so the difference falls in steps
and not smoothly. The 64 LSB bound therefore holds for loading of at least
0x0400, and of at least 0x0200 while the waves stay within full scale, where
the worst window stays below a third of it. One octave lower the worst
window comes close to the bound, and at the reset value 0x0100 a wave past
full scale gave 83 LSB. The study samples inputs and proves nothing beyond
them. It covers QPSK plane waves in directions with ``|u|`` and ``|v|`` up to 0.7,
clipping to -512 to 511 and rounding.

7.9 Faults and special cases
----------------------------

The solver keeps the previous page, writes no MMSE word, requests no swap
and sets ``solver_fault`` in the cases listed below.

============================== =========================================== ================
Case                           Detected                                    Cycles
============================== =========================================== ================
No symbol in the closed half   At ``window_closed``                        2
p all zero                     After the copy                              about 160
Pivot not positive             At that pivot                               170 and more
conj(w) all zero               Before the output                           about 5,800
============================== =========================================== ================

A window without a symbol is closed only when the accesses to its half have
drained (section 6.3). At full rate that is the case when slot 1023 is done,
and ``solver_fault`` is set 4 cycles after the last word of slot 1023 is
sampled. When the slots after slot 1010 are short, the close waits for the
job of slot 1010, and the fault is set about 280 cycles after slot 1010 ends
at ``COMPLEX_MACS`` = 2. The update after slot 1020 can add its 32 cycles
between the job's operations (section 6.1), which gives at most about 320
cycles. The interface specification allows 64 cycles after the close and 384
after slot 1010.

A successful solution clears ``solver_fault`` when it requests the swap.
``solver_busy`` stays high until ``mmse_swap_done``, so no page is written
while a swap is pending. A ``window_closed`` that arrives while the solver
is busy is ignored and that window keeps the previous weights. This happens
only when dropped slots make a window shorter than a solution.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The clocks are listed below. The names are fixed and used by the
constraints and the sign-off configuration.

=============== =========================================== ==============================
Name            Kind                                        Value
=============== =========================================== ==============================
``core_clk``    Clock port, west edge                       12.5 ns in func, 50 ns in shift
``servo_clk``   Clock port, east edge, asynchronous to core 50 ns in both modes
``func``        Mode                                        scan_enable = 0, scan_mode = 0
``shift``       Mode                                        scan_enable = 1, scan_mode = 1
=============== =========================================== ==============================

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% derates on cells and nets and 10% on the SRAMs, whose
views are typical only.

The register and SRAM clock pins of ``core_clk`` are held to 0.45 ns of skew
at ss_100C_1v60, both at the tree stage and on the extracted layout. Hold
sets this figure. The shortest path, from one scan flip-flop's Q straight
into the next one's D or SCD, has 0.175 ns of clock to output at
ff_n40C_1v95 after the 5% early derate and a hold requirement of about
-0.03 ns, so after the 0.05 ns hold uncertainty it takes 0.15 ns of skew
without a hold buffer. The tree's delays at ss_100C_1v60 are three times
those at ff_n40C_1v95, which gives 0.45 ns. The half-period read path loses
all of an SRAM clock pin's lateness behind its read registers, but it has
more room. On run R27 the short read paths kept 4.3 ns of slack at
ss_100C_1v60 within the 6.25 ns half period, after the 0.375 ns setup
uncertainty and up to 0.53 ns of SRAM clock to output with its 10% derate,
so 0.45 ns takes about a tenth of it.

8.2 Crossings
-------------

Three toggle crossings join the domains. The report crossing carries the
averaged angle errors, the level and the status bits from the core into the
servo domain. The direction crossing carries a command from the servo domain
into the core, and its acknowledge toggle returns to the servo domain, so a
newer command waits until the previous transfer has arrived and then replaces
any command still waiting. Each toggle passes a two-flip-flop synchronizer,
and the data registers are loaded by the synchronized edge. Each crossing
path is bounded by a maximum delay of one core period, which is less than the
two capture cycles that the synchronizer adds, so the data is stable when it
is captured.

Reports are at least 64 core cycles (four snapshots) apart, which is 16
servo cycles, and a report takes at most 4 servo cycles to cross. The report
crossing therefore needs no acknowledge.

8.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flip-flop
synchronizer in its own domain. Its clears reach the flip-flops at unrelated
times, so no register takes the other domain's reset as a clear, except the
report toggle. Each domain sees the other's reset as a level through a
further two-flip-flop synchronizer on its own clock (``u_core_reset_sync`` in
the servo domain, ``u_servo_reset_sync`` in the core).

A core reset leaves the report toggle and the report word as they are. The
servo reset clears the toggle while it holds the toggle's only reader, the
servo side, clear. The servo side drops a report that arrives in the first
two servo cycles after it sees the core reset, since a report made as the
core reset falls can leave its synchronizer up to one cycle later. The
request toggle is cleared by the servo reset and held at 0 while the servo
side sees the core reset. On the core side it passes one flip-flop more than
the servo reset does on its way to ``u_servo_reset_sync``, so any change that
the servo reset makes to it arrives no earlier than the level that masks it,
however the two synchronizers resolve. This holds for a skew between the two
clears of up to about 11 ns. The held direction, the requested direction and
the report word have no reset, so a capture as either reset lands takes the
old word or the new one.

A reset of one side therefore can neither raise, repeat nor corrupt a
transfer. A transfer that has not arrived when the far domain sees the reset
is lost, and the servo interface restores the direction by resending it when
both resets have ended.

The core synchronizer (``u_core_reset``, ``bf_reset_sync`` with ``COPIES`` =
6) also has six third-stage flip-flops, the unit copies. Each is asserted
with the synchronizer, released one cycle after its output and clears one unit
only. The release is a timed path to every flip-flop that it reaches, as a
recovery check or as data where the reset is used synchronously, and a single
net to every flip-flop of the core domain would span the die. The copies are
equal, so each carries a keep attribute to stop synthesis from merging them.
With ``scan_mode`` = 1 they follow ``core_rst_n`` directly, like the
synchronizer output. The core reset nets and what each clears are listed
below.

================================ =================================================
Reset net                        Clears
================================ =================================================
Synchronizer output              Input unit, weight read enable of the
                                 beamformer
Copy 0                           Beamformer (address generator, lanes, output
                                 stage)
Copy 1                           Weight controller
Copy 2                           Covariance engine
Copy 3                           Cholesky solver
Copy 4                           Monopulse unit
Copy 5                           Core side of the servo interface (direction
                                 crossing and direction register)
================================ =================================================

The input unit takes the synchronizer output, so that the first west word
after a core reset is accepted at the edge that the interface specification
gives (section 8). The weight read enable takes it too, because the weight of
that word is read in the next cycle. The other units leave reset one cycle
later, before any output of the input unit can reach them. The core side of
the servo interface leaves reset on the same edge as the monopulse unit, whose
reports it carries, and the weight controller, which takes its direction. The
servo domain sees the end of a core reset at the fourth ``servo_clk`` edge
after ``core_rst_n`` rises at the earliest and launches no direction transfer
before the sixth, so a resent direction always finds the core side out of
reset. The copies are asserted together with the synchronizer and add nothing
to the minimum lengths below.

The minimum low time of each reset is set by what it must clear, as listed
below.

============== =================================== ==============================================
Reset          Minimum                             Reason
============== =================================== ==============================================
core_rst_n     16 core_clk and 4 servo_clk cycles  The synchronous resets of the SRAM enables need
                                                   two synchronizer cycles and one clock edge, and
                                                   the servo side must see the reset through its
                                                   own two-flip-flop synchronizer
servo_rst_n    4 servo_clk cycles                  Two synchronizer cycles of the servo clock, and
                                                   the core side's synchronizer sees it at once
============== =================================== ==============================================

9 Floorplan
===========

9.1 Outline
-----------

The ten SRAMs stand in three rows, and each SRAM is worked from one side by
one unit. Rows A and C turn port 0 north, and row B turns port 1 north to the
beam lanes and port 0 south to the weight controller. The SRAMs block met1 to
met4, so every signal between units runs along a strip, the band or the
channel, or crosses a row through one of its openings. The nets through an
opening are held to 70% of its free tracks, and every net at a strip's
fullest cut to 70% of the strip's met3 tracks and of its met1 tracks at
55%, the share that the placement stage's layer adjustment of 0.45 leaves
beside the cell pins and rails. The core height is the sum of the row stack,
and the core width follows from the starting utilization within the aspect
limits.

This floorplan is for ``COMPLEX_MACS`` = 2. A build at 4 needs four lanes in
the band and the covariance engine's two-port schedule, which works row A
from both sides, so it needs a floorplan of its own.

The strip heights follow from the cut counts of section 9.4. A cut of
height h offers 0.7 x (h / 0.68 um + 0.55 x h / 0.34 um) = 2.162 x h nets
per um, so the fullest cuts set the strips listed below.

============ ====================== ========== ================
Strip        Fullest cut            Nets       Height (um)
============ ====================== ========== ================
North strip  ``u_cov_im``           219        101.3, set 102
Band         ``u_weight_el``        246        113.8, set 114
Channel      ``u_weight_az``        169        78.2, set 79
South strip  ``u_chol_im``          1          set 12 (taps, ties)
============ ====================== ========== ================

An earlier outline held only the buses along each strip to 70% of met3
(north strip 78 um, band 85 um, channel 60 um), which gave the 46% starting
utilization of the requirements. With every unit held on its strip it still
overflowed in 4,145 gcells at global route after the tree, at those three
cuts (run R17), while this outline overflowed in 11 (run R18). The script
keeps both as settings (``OUTLINE`` = ``base`` or ``tall``).

The row stack is listed below from north to south. Every SRAM top edge is
placed at k x 6.9 um + 0.8 um, the offset that routed on this kit (offsets of
2.5 um and 3.6 um overflowed in global routing), with the core top on the
2.72 um row grid. The built heights therefore differ from the set ones by up
to 3 um. The factor SRAMs are 19 um shorter than their rows and stand on the
row's south edge, raised to the next top-edge point, so the strip over their
port-0 data pins is taller.

============ ========== =========== ===================================================
Region       Set (um)   Built (um)  Contents
============ ========== =========== ===================================================
North strip  102        103.32      Covariance engine (117.12 um over ``u_chol_re``)
Row A        416.54     416.54      ``u_cov_re`` R180, ``u_cov_im`` MX, ``u_chol_re`` R180
Band         114        114.76      Beam lanes and output stage (120.00 um under
                                    ``u_chol_re``)
Row B        397.50     397.50      ``u_weight_sum`` R0, ``u_weight_az`` MY,
                                    ``u_weight_el`` R0, ``u_weight_mmse`` MY
Channel      79         78.60       Weight controller (92.40 um over ``u_chol_im``)
Row C        416.54     416.54      ``u_steer_0`` R180, ``u_steer_1`` MX, ``u_chol_im`` R180
South strip  12         14.98       Ties of row C's unused port 1, taps (20.22 um under
                                    ``u_chol_im``)
Core height  1,537.58   1,542.24
============ ========== =========== ===================================================

Starting utilization is the standard-cell area at the floorplan (scan
flip-flops in, taps out) over the core area less the SRAM footprints. The
core width W at the target U of 46% follows from the built height H, the
cell area A_cells of the current netlist (47,651 cells, 8,951 of them scan
flip-flops) and the SRAM area A_sram::

    W = (A_cells / U + A_sram) / H
      = (511,568 um2 / 0.46 + 2,282,429 um2) / 1,542.24 um
      = 2,201.04 um

That width gives an aspect ratio of 1.427, under the allowed 1.5, so the
width is set by the aspect limit instead: 1.5 x 1,542.24 um = 2,313.36 um,
rounded up to the 0.46 um site grid. The core is 2,313.80 x 1,542.24 um
(5,030 sites by 567 rows), its area 3,568,435 um2, and the starting
utilization is 511,568 / (3,568,435 - 2,282,429) = 39.8%, against the 46% of
the requirements. The miss is listed as pending. The SRAMs take 64.0% of
the core. A margin of 10.12 um (22 sites) on the west and east and 10.88 um
(4 rows) on the south and north gives a die of 2,334.04 x 1,564.00 um.

The RTL was frozen at commit d7e2f81, and this is the frozen outline: die
2,334.04 x 1,564.00 um, core 2,313.80 x 1,542.24 um, starting utilization
39.8% and aspect ratio 1.500. It is a locked goal from the freeze on, and a
later RTL change needs a reason from a report, a review or a failing test.
One change followed, at commit 2712d1c: the covariance engine's symbol
element select is registered a cycle ahead (section 6.2), because sign-off's
setup report of run R26 failed on the path through it. The outline stays.

9.2 SRAM rows
-------------

In R0, port 0 of a kit SRAM has its data, mask and clock pins on the bottom
edge (the clock of the 2 kB SRAM on the left edge, 42 um up) and its address,
chip select and write enable on the left edge within 185 um of the bottom,
with one or two address bits on the bottom edge near the left corner. Port 1
has its data and clock on the top edge, its chip select on the right edge
near the top, three to five address bits on the right edge 68 to 97 um up,
and the rest on the top and bottom edges near the right corner. The edges
that face each neighbour as placed are given below.

================= =========== ================== ================== ==================
Instance          Orientation Port-0 data        Port-0 address     Port-1 data
================= =========== ================== ================== ==================
``u_cov_re``      R180        North strip        East, row A 1      Band (unused)
``u_cov_im``      MX          North strip        West, row A 1      Band (unused)
``u_chol_re``     R180        North strip        East zone          Band (unused)
``u_weight_sum``  R0          Channel            West, row B west   Band
``u_weight_az``   MY          Channel            East, row B 2      Band
``u_weight_el``   R0          Channel            West, row B 2      Band
``u_weight_mmse`` MY          Channel            East zone          Band
``u_steer_0``     R180        Channel            East, row C 1      South strip (unused)
``u_steer_1``     MX          Channel            West, row C 1      South strip (unused)
``u_chol_im``     R180        Channel            East zone          South strip (unused)
================= =========== ================== ================== ==================

The port-1 address pins sit on the edge opposite the port-0 address. In row B
they face openings 1 and 3, where the beamformer reaches them from the band,
and the port-0 address pins of ``u_weight_az`` and ``u_weight_el`` face
opening 2, where the weight controller reaches them from the channel. In rows
A and C the port-1 inputs are tied, and face the west opening (``u_cov_re``),
the core's west edge (``u_steer_0``) or a 15 um tie gap. The covariance SRAMs
are read and written on port 0 alone (section 6.1), so nothing reaches row A
from the band.

The openings of each row are listed below from west to east. Every SRAM has
a keep-out of 5 um, and rows shorter than the 14 um tap spacing are removed,
so the 15 um tie gaps hold no rows.

================ =================================================== ========= ===========
Opening          Between                                             Set (um)  Built (um)
================ =================================================== ========= ===========
Row A west       Core edge and ``u_cov_re``                          160       160.08
Row A 1          ``u_cov_re`` and ``u_cov_im``                       40        40.02
Row A 2          ``u_cov_im`` and ``u_chol_re``                      15        15.18
Row B west       Core edge and ``u_weight_sum``                      40        40.02
Row B 1          ``u_weight_sum`` and ``u_weight_az``                30        30.36
Row B 2          ``u_weight_az`` and ``u_weight_el``                 30        30.36
Row B 3          ``u_weight_el`` and ``u_weight_mmse``               30        30.36
Row C 1          ``u_steer_0`` and ``u_steer_1``                     40        40.02
Row C 2          ``u_steer_1`` and ``u_chol_im``                     15        15.18
East zone        Row A end and core edge                             .         249.78
================ =================================================== ========= ===========

Rows A, B and C end 2,061.26, 2,050.22 and 1,901.18 um from the core's west
edge, so the east zone is 249.78 um wide beside row A, 260.82 um beside row B
and 409.86 um beside row C. Row C starts at the core's west edge, because the
dead edge of ``u_steer_0`` needs no opening. The floorplan stops when the
east zone is narrower than 240 um. Row B's west opening carries the
configuration bus from the input unit to the weight controller.

9.3 Fences
----------

Every unit is fenced into the region beside the working side of its SRAMs,
so no unit straddles a row. A fence is an inclusive placement region with one
rectangle, because the global placer spreads a fence's cells over the
bounding box of its region. Every standard cell is given a fence by the rules
below, in this order.

- A cell whose name starts with a unit's instance joins that unit's fence,
  and the longest prefix decides. The two capture registers of the
  covariance engine (640 flip-flops) join the input unit, which holds the
  snapshot register, so that the one-cycle 320-bit copy stays inside the
  west opening.
- The element muxes of the capture registers carry no register name. A
  covariance cell that is not a register joins the input unit when at least
  half of its inputs come from the input fence, over five passes, one for
  each level of the mux tree.
- The rest of the engine's operand path joins too. Every logic cell that the
  capture registers drive, directly or through other such cells, up to the
  engine's operand registers, is given the input fence, so the edge between
  the input and covariance fences is crossed only by the operand register
  inputs and the mux selects. This rule and the one before move 1,053
  covariance cells (7,784 um2) into the input fence. In run R12 the operand
  path took the overflow of the quick placement from 1,726, half of it on
  the capture register outputs, to 222.
- The monopulse unit reads the beam word in place at the output stage
  through its issue muxes. Its 24 operand registers (the 16-bit
  multiplicand and the multiplier byte) and the 194 logic cells that feed
  only them join the beamformer fence, so the east zone is crossed by the
  registered operands and the selects instead of the 96 beam bits. Left in
  the monopulse fence, in the south corner, the muxes drew those bits about
  600 um down the solver fence beside ``u_weight_mmse``, where they
  overflowed the quick placement's estimate with the solver's own nets
  (599 gcells in all against 306 with this rule, run R35 and trial T22).
- A cell outside every unit that connects directly to an SRAM signal pin
  joins the fence nearest a point 10 um out from the SRAM edge that holds
  the pin, so every read register stays at its data pins. Nets of more than
  64 pins, such as clocks and resets, are passed over.
- The other cells of an SRAM wrapper, the read bus AND-OR gates and the
  select register, join the fence of that wrapper's port-0 read register,
  because the shared read bus runs along the port-0 side. Left to the next
  rule, the gates of ``u_weight_az`` and ``u_weight_el`` went to the band
  fence, 400 um from their read registers below row B, and this rule took the
  overflow of the quick placement of run R12 from 4,787 to 1,726.
- The remaining 103 cells (reset synchronizers, their unit copies and
  top-level cells) join, in passes, the fence that holds most of the cells
  that they drive, so each reset copy and its scan mux stand with the unit
  that they clear and the synchronizer stages with the input unit. Only
  when no such cell has a placed load does a pass go by the other cells on
  their input nets, and input nets of more than 64 pins are passed over,
  because a clock pin's votes once put every reset copy in the band.

The fences are placed as listed below, in die coordinates.

============= ============================================ ====================================== ========================================
Fence         Units                                        Place                                  Box (um)
============= ============================================ ====================================== ========================================
input         ``u_input``, snapshot and capture registers, West opening over row A, with the      10.12, 918.50 to 170.20, 1,553.12
              element muxes and operand path               corners of the band and north strip
covariance    ``u_covariance``                             North strip                            170.20, 1,449.80 to 2,071.38, 1,553.12
beamformer    ``u_beamformer`` (both lanes, output stage), Band                                   170.20, 918.50 to 2,071.38, 1,033.26
              the monopulse unit's operand issue
weight_ctrl   ``u_weight_ctrl``                            Channel                                10.12, 442.40 to 2,071.38, 521.00
solver        ``u_solver``                                 East zone, north part                  2,071.38, 337.28 to 2,323.92, 1,553.12
monopulse     ``u_monopulse``, ``u_servo_if``              East zone, south part, and the corner  1,911.30, 10.88 to 2,323.92, 337.28
                                                           east of row C
============= ============================================ ====================================== ========================================

The east zone is split between the solver and the monopulse unit at the
height that gives both about the same load. The load of a fence is its cell
area at the floorplan over its free rows, which are its rows less the SRAM
keep-outs and the taps. The loads of run R36 are listed below.

============= ========= ============ ============ ============ ======
Fence         Cells     Cells (um2)  Box (um2)    Rows (um2)   Load
============= ========= ============ ============ ============ ======
input         2,955     55,284       101,590      96,989       57.0%
covariance    6,680     68,791       196,430      185,515      37.1%
beamformer    8,813     84,824       218,179      194,784      43.5%
weight_ctrl   2,749     30,906       162,015      136,910      22.6%
solver        19,695    184,159      307,048      299,905      61.4%
monopulse     7,084     75,789       134,679      130,884      57.9%
All fences    47,976    499,753      .            1,044,987    47.8%
============= ========= ============ ============ ============ ======

The openings between neighbouring SRAMs of a row, row B's west opening and
the south strip carry only crossing nets and hold no rows, so neither the
placer nor design repair can put a cell there, and a cell that the
legalizer moves can only go along its own strip. Rows are removed rather
than covered with placement blockages, because the global placer counts
the whole area of every blockage against each fence's free area and then
stops (GPL-0301). The free rows outside the fences lie between the
covariance fence and ``u_chol_re`` and beside the east end of row C.

Each fence is placed at its own target density, its load plus one point
(the global placer's uniform mode), so that the weight controller and the
covariance engine fill their whole strips. At one target for all fences,
set by the fullest, the placer packed them into the west parts of the
channel and the north strip, and design repair grew them there (run R13).

The global placement is not timing-driven. With fences, its timing-driven
passes may keep none of their buffers, because a buffer joins no fence and
the global placer puts such cells only where no fence lies, far from their
nets (run R10). The fences are released for design and timing repair and
are not held by the legalizer, which stopped on solver cells that it could
not place with fences (runs R15 and R16). Since the openings hold no rows,
the legalizer keeps every unit on its strip without them, and 99.9% to
100% of each fence's cells ended inside it (run R19). Ahead of design
repair the scan enable and scan mode nets are buffered on their own,
because repair rebuilt the scan enable's Steiner tree of 8,957 pins after
every resized flip-flop and took 1,605 s instead of 203 s (run R17). The
fences end with the placement stage, because the clock tree and routing
stages add cells of their own. The placement stage reports each fence's
load after repair and the share of its cells that ended inside its box.

9.4 Crossings
-------------

A signal net is counted at a row when it has pins on both sides of the row's
centre line, and it is given to the opening of that row that needs the
shortest detour from its nearest pin on each side, ties going to the opening
nearest the mean position of its pins. A vertical opening offers the met2
tracks at 0.46 um and the met4 tracks at 0.92 um within its width. Each met4
strap pair of the power grid (section 10) takes 5 met4 tracks and up to
8 met2 tracks. The pins are taken at their placed positions on the quick
placement of run R12 (trial c), which has no design repair. Nets of 2,000
pins or more, the scan enable and the solver's gated clock, are left out,
and the other clock nets are ideal and counted like signals. The crossings
are listed below.

=================== =========== ====== ====== ========= ========= ==========
Opening             Width (um)  Nets   Pairs  met2 free met4 free Nets/free
=================== =========== ====== ====== ========= ========= ==========
Row A west          160.08      160    3      324       159       33%
Row A 1             40.02       1      1      79        38        1%
Row A 2 (tie gap)   15.18       0      0      33        16        0%
Row A east zone     249.78      304    2      527       261       39%
Row B west          40.02       33     1      79        38        28%
Row B 1             30.36       37     1      58        28        43%
Row B 2             30.36       18     1      58        28        21%
Row B 3             30.36       10     1      58        28        12%
Row B east zone     260.82      556    2      551       273       67%
Row C 1             40.02       5      1      79        38        4%
Row C 2 (tie gap)   15.18       14     0      33        16        29%
Row C east zone     409.86      257    3      867       430       20%
=================== =========== ====== ====== ========= ========= ==========

Every opening is within 70% of its free tracks. The east zone beside row B
is the fullest, and its count includes the nets that lie wholly inside the
zone and span the row's centre line there (387 beside row B, 224 beside
row A and 252 beside row C), mostly the solver's and the monopulse unit's
own nets, which cross no SRAM. Row A's first opening carries one net,
because the covariance SRAMs are worked from the north strip alone.

A net is counted at a cut of a strip through the middle of a neighbouring
SRAM when it has pins on both sides of the cut within the strip, which
reaches to the centre lines of the rows around it or to the core edge. The
tracks are those of met3 at 0.68 um between the SRAM outlines at the cut.
A net that links two fences, an SRAM or a port is counted again as a bus.
The other nets stay inside one fence and can also use met1 and met2 between
the cells. The cuts are listed below.

============ ========================== =========== ====== ====== ====== ========== ==========
Strip        Cut through                Height (um) Nets   Buses  met3   Nets/met3  Buses/met3
============ ========================== =========== ====== ====== ====== ========== ==========
North strip  ``u_cov_re``               78.18       188    43     114    165%       38%
North strip  ``u_cov_im``               78.18       219    94     114    192%       82%
North strip  ``u_chol_re``              91.98       107    107    135    79%        79%
Band         ``u_weight_sum``           87.16       50     36     128    39%        28%
Band         ``u_cov_re``               87.16       66     33     128    52%        26%
Band         ``u_weight_az``            87.16       194    46     128    152%       36%
Band         ``u_cov_im``               87.16       201    14     128    157%       11%
Band         ``u_weight_el``            87.16       246    15     128    192%       12%
Band         ``u_weight_mmse``          92.40       196    82     135    145%       61%
Channel      ``u_weight_sum``           57.90       86     53     85     101%       62%
Channel      ``u_steer_0``              57.90       100    57     85     118%       67%
Channel      ``u_weight_az``            57.90       169    54     85     199%       64%
Channel      ``u_steer_1``              57.90       129    54     85     152%       64%
Channel      ``u_weight_el``            57.90       38     25     85     45%        29%
Channel      ``u_chol_im``              71.70       34     34     105    32%        32%
Channel      ``u_weight_mmse``          71.70       67     67     105    64%        64%
South strip  ``u_steer_0``              14.98       0      0      22     0%         0%
South strip  ``u_steer_1``              14.98       0      0      22     0%         0%
South strip  ``u_chol_im``              20.22       1      1      29     3%         3%
============ ========================== =========== ====== ====== ====== ========== ==========

The counts and heights above were taken on the base outline (run R12), and
the fullest cut of each strip sets the tall outline's strip height
(section 9.1). On the tall outline the north strip, the band and the channel
offer 151, 168 and 115 met3 tracks at those cuts.

On the base outline the buses are within 70% of met3 at every cut except two
in the north strip.
At ``u_cov_im`` (82%) and ``u_chol_re`` (79%) the strip carries the solver's
copy of the closed window to the east zone. The covariance SRAMs are read on
port 0 alone, so their read data (64 nets) leaves the wrappers' read
registers in the north strip, and runs east with the closed window's loading
word (16 nets) and the solver's read address. The shared read and write
buses keep every channel cut at 67% or less. The counts are a lower bound,
because a net with pins spread along a row can cross it more than once, and
the cells placed in a strip and the SRAM pins on its sides also need its
tracks.

9.5 Pins
--------

The ports are placed by query along the edges listed below. Pins on the west
and east edges are on met3 and those on the south edge on met2.

================ ============================================== ====== =================== ===================================
Group            Ports                                          Edge   Spacing             Place
================ ============================================== ====== =================== ===================================
West             ``core_clk``, ``core_rst_n``, ``west_*``       West   2.72 um             Centred on row A's south edge
                                                                                           (y 1,033.26 um), beside the input
                                                                                           fence and the band
Beam             ``east_beam_valid``,                           East   0.68 or 1.36 um     95 um centred on the band
                 ``east_beam_sync_strobe``,                                                (y 975.88 um)
                 ``east_beam_data[127:0]``
Servo            ``servo_clk``, ``servo_rst_n``,                East   2.72 um             Centred at y 226.64 um, beside the
                 ``east_servo_*``                                                          monopulse fence
Scan             ``scan_enable``, ``scan_mode``, ``scan_in*``,  South  4.60 um             South edge of the east zone,
                 ``scan_out*``                                                             from 20 um east of ``u_chol_im``
                                                                                           (centred at x 1,972.71 um)
================ ============================================== ====== =================== ===================================

The 130 beam pins need 88.4 um at one met3 track and are spread over 95 um
on the track grid, within the band's 114.76 um, so no two share a track.
The east edge beside the band has no SRAM, so the pins reach the output
stage across the solver fence.

Row C and its tie strip hold no rows from the west edge to ``u_chol_im``,
and the SRAMs block met1 to met4, so a scan pin under row C would lie about
450 um from the nearest cell. The scan pins therefore stand on the south
edge of the east zone, where rows reach the core's edge and each port
buffer sits beside its pin.

9.6 Global route
----------------

The floorplan is judged on the global route after the clock tree, with the
route stage's layer adjustments (0.20, 0.20, 0.10 and 0.10 on met1 to met4),
design repair's buffers and the tree's cells in place. The table compares
the floorplans tried.

=================================== ========== ============== ==========
Floorplan                           Run        Utilization    Overflow
=================================== ========== ============== ==========
First plan, three full rows         R08        46%            29,177
Second plan, no fences              R11        46%            24,486
Second plan, fences                 R13        46%            57,196
Second plan, strips held            R17        46%            4,330
Second plan, tall outline           R19        39.8%          15
=================================== ========== ============== ==========

At 46% the overflow of run R17 lies where section 9.4 counts the most nets
for the tracks: in the north strip at ``u_cov_im``, in the band at
``u_weight_el`` and in the channel at ``u_weight_az`` and ``u_steer_1``.
The tall outline gives those strips the height of their fullest cut
(section 9.1). Its first global route after the tree overflowed in 15
gcells, and 22 after the stage's repair and second route, scattered over
the block, so the detailed route starts from it.

9.7 Buffers and spacing
-----------------------

Every signal port meets one sky130_fd_sc_hd__buf_4 at its pin, inserted by
buffer_ports after global placement and, for ``scan_in`` and ``scan_out``,
by the scan stitching. The clock ports drive their trees directly. Each SRAM
data output with a load drives one buf_4 inserted at its pin, because the
SRAM view limits the pin to 27.56 fF and the weight SRAMs' port-1 outputs
reached 273 fF on run R21, where they drove their loads over the route. The
nets between a port or an SRAM pin and its buffer are kept from later
repair, so that no load is added to them and the buffer stays.

Repair after the clock tree takes no clock buffer or clock inverter, as
synthesis does not. The function mode holds ``scan_mode`` at 0, and the
resizer skips nets that it finds constant, so design repair in the
global-route stage lifts that case for its own run and restores it for
timing repair. Without it the net from the ``scan_mode`` port buffer kept
1,230 um between its pins on run R27.

sky130_fd_sc_hd__conb_1 and sky130_fd_sc_hd__and2_0 keep one free site on
each side in every legalization, because the kit's npc.2 rule fails where
conb_1 abuts some cells and where and2_0 abuts o21ai_0 (6 markers on run
R21).

10 Power grid
=============

The grid is built on met1, met4 and met5, and the block's supply pins are its
met5 straps. Followpin rails run on met1, straps run vertically on met4 in the
openings and the east zone, and horizontally on met5 over the whole core. The
met5 straps join each SRAM's met4 supply pins (``vccd1``, ``vssd1``) through a
macro grid. The layers are listed below.

======= ================ =========== ============== =========== ==========================================
Layer   Shape            Width (um)  Pair gap (um)  Pitch (um)  Extent
======= ================ =========== ============== =========== ==========================================
met1    Rail             0.48        .              2.72        Every row, cut at the SRAM keep-outs
met4    VPWR, VGND pair  1.6         1.7            150 max.    11 positions, full core height between the
                                                                SRAMs, 2 um clear of every SRAM
met5    VPWR, VGND pair  3.2         1.6            27.2        Horizontal over the whole core, first
                                                                pair in the south strip
======= ================ =========== ============== =========== ==========================================

The met5 pitch is 8 met5 tracks. The rails join the met4 straps through via
stacks at every crossing, and the met4 straps join the met5 straps.

Straps on met4 take tracks from one of the two vertical signal layers, so
they are as sparse as the drop allows. One pair stands in every opening
that holds one, and one every 150 um or less in the west opening and the east
zone. The 15 um tie gaps hold none, and pairs closer than 20 um are merged.
Every pair runs the full core height between the SRAM keep-outs, so each
strip is fed at all 11 positions. The positions, as pair centres in die
coordinates, are listed below.

======================= ==================================================
Position (um)           Opening
======================= ==================================================
27.6                    Row B west, and row A west
49.9, 125.4             Row A west
545.1                   Row B 1
713.2                   Row C 1
873.3                   Row A 1
1,055.2                 Row B 2
1,565.4                 Row B 3
1,985.1                 East zone beside row C
2,118.7, 2,252.3        East zone, full height
======================= ==================================================

Static drop must stay within 3% of the 1.8 V supply, 54 mV, on each rail.
The load is taken as 120 mW, or 67 mA per rail. The ten SRAMs take 6 mW
each, and the standard cells are estimated at 60 mW for about 9,000
flip-flops at 80 MHz with the clock tree. The cell figure is an estimate and
not the result of a power analysis.

For met5 the worst case is a strap pair fed only at the east and west edges,
with its current drawn evenly along it. The drop in its middle is::

    dV5 = J * P5 * (R5 / W5) * L^2 / 8

with the current density J = 67 mA / 3.39 mm2 = 1.96e-8 A/um2, the met5
sheet resistance R5 = 0.0285 ohm/sq, the strap width W5, the pair pitch P5
and the core width L = 2,311 um. This gives dV5 = 3.7e-4 V x P5 / W5. Half
of the budget (27 mV) allows P5 / W5 up to 72, and the built 27.2 / 3.2 = 8.5
gives 3.2 mV.

The met1 rails between met4 pairs and the met4 straps between met5 pairs are
checked with the cell current (33 mA) at twice its average density over the
free rows, J2 = 6.8e-8 A/um2. The widest span of a rail between pairs is
510 um, between 1,055.2 and 1,565.4 um, where ``u_cov_im``, ``u_weight_el``
and ``u_steer_1`` with its tie gap leave no opening for a pair::

    dV1 = J2 * 2.72 um * (R1 / 0.48 um) * P4^2 / 8    R1 = 0.125 ohm/sq
        = 1.6 mV at P4 = 510 um
    dV4 = J2 * P4 * (R4 / 1.6 um) * P5^2 / 8          R4 = 0.047 ohm/sq
        = 0.1 mV at P4 = 510 um

The estimate is therefore 4.8 mV, 0.27% of the supply and well within the
budget. The share of the opening tracks that the straps take is given in
section 9.4. The router sees 146,038 met4 resources (run R12) against
128,840 in the first plan (run R08). Both supply nets are connected at the
floorplan, and static drop has not been measured on a routed layout.

11 Clock structure
==================

11.1 Core clock tree
--------------------

``core_clk`` enters at the west edge beside the input fence, and its tree is
built from clock buffers, clock inverters and clock gates only. Every
register passes one leaf buffer, one region buffer and one gate-level cell,
and every path through the trunk above them passes the same number of
clkinv_8 inverters. The tiers are listed below, from the registers up.

======== ======================================= ==================================== ==========
Tier     Cell                                    Loads                                Load limit
======== ======================================= ==================================== ==========
Leaf     sky130_fd_sc_hd__clkbuf_8               Up to 16 registers within 100 um,    60 fF
                                                 or one SRAM clock pin
Region   clkbuf_8                                Up to 8 leaf buffers within 150 um   60 fF
Gate     Copy of the unit's clock gate as        Up to 4 region buffers               33 fF
         sdlclkp_4, or a clkbuf_8 in its place
         for ungated registers
Trunk    clkinv_8, one for each half at a node,  Two node inverters, one repeater,    95 fF
         and repeaters on the branches           or the gate-level cells of a group
======== ======================================= ==================================== ==========

Sinks are clustered by their gate and by their placement group, so that no
leaf mixes gated and free registers and no driver leaves its region. A gate
copy shares the gate's enable and test enable, and stands beside its region
buffers, so its enable is checked one region buffer and one leaf ahead of its
registers. A group of gate-level cells is split in two until one inverter at
the centre of its box can drive it over a branch of at least 150 um. A group
with cells on both sides of an SRAM row, over 300 um apart in y, is split at
the row, and any other at the median along the longer side of its box.
Split along the longer side, such a group put its nodes above and below the
row in turn, and each branch between them went round through an opening.
Splits at the median keep the deepest subtree shallow, and every path passes
as many inverters as the deepest one. Each branch gets as many repeaters as
its length needs, and a shorter branch gets more, so that every path below a
node passes the same count. The repeaters beyond its length's need stand in
a row beside the node's inverter, because spread along a short branch in an
opening they were placed at its two ends in turn. A repeater that falls on
a run along an SRAM's side moves to the nearer end of the run, unless the run
is longer than one inverter's reach. Repeaters stand on whichever L-shaped
route crosses fewer SRAMs, and a point that still falls on one moves to 10 um
outside its nearest edge. The root node stands at the port, because a spine
to the core centre only added inverters to the paths into the west half. One
more clkinv_8 at the port makes the count of inverters on every path even
where the tree's count is odd.

11.2 Load limits
----------------

Each load limit is the load at which the cell's output slew reaches 0.19 ns
at the slow corner for an input slew of 0.2 ns, read from the ss_100C_1v60
Liberty tables. This leaves 0.03 ns of the SDC's clock-path limit of 0.22 ns
for routing, and the clock cells' ss to tt slew ratio of 1.5 to 1.65 then
keeps the typical corner under 0.15 ns. Wire counts at 0.2 fF/um, the
capacitance of the clock layers, over a net's half perimeter times the usual
Steiner ratio for one pin more than it has. The figures are listed below.

========== ============= ======================= ==========
Cell       Input (fF)    Load at 0.19 ns (fF)    Limit (fF)
========== ============= ======================= ==========
clkbuf_8   3.9 to 4.2    63                      60
sdlclkp_4  4.0           34                      33
clkinv_8   20.4          96                      95
========== ============= ======================= ==========

A clkinv_8 therefore reaches 370 um of wire into one clkinv_8 and 270 um into
the two inverters of a node. The gate drives only region buffers, because its
output slew rises about twice as fast with load as that of a clkbuf_8.

The tree's nets may use met1 to met4. The estimate assumes the RC of met3
and met4, and on run R21 the extracted slew on the trunk reached 0.889 ns at
ss where the router took lower layers. Run R22 held the clock nets to met3
and met4 and moved the output registers to their pins, and its detailed
route stalled near 6,000 violations. A variant showed the stall to follow
the moved registers, so the registers stay in their units, and the clock
layers, taken back with them, are free to be held again.

11.3 Placement and balance
--------------------------

Each clock cell, the servo tree's buffers included, is placed in the nearest
free gap in the rows, searched within 30 um, then 100 um and then 300 um.
The fences are removed at placement (section 9.3), so every gap is open to
it. Legalization then moves only the cells that were added, moved or
resized, by 30 um at most, and keeps the placed logic locked. The tree is balanced from
the leaves up at the slow corner. The cells that drive one net are brought to
the latest of their subtrees, up to the 95th percentile of the leaf means, by
a weaker size of their own kind or by a clkbuf_8 pad ahead of them. Clock
gates keep their strongest size and take a pad instead. Each SRAM clock pin
is a leaf of its own and is balanced to the mean of the registers that
capture its read data, because SRAM clock skew comes straight out of the
half-period read path. A net of a clock buffer or gate that legalization
stretches over 0.20 ns at the slow corner is split in two, with a copy of
its driver on the same input.

11.4 Servo clock
----------------

``servo_clk`` enters at the east edge and serves only the servo interface.
Its tree is built by the tree builder alone, with clusters of 16 sinks
within 50 um. Insertion delay, skew and clock-pin slew of both clocks are
reported by the clock stage and by the project's clock report.

12 Scan and clock gating
========================

Every flip-flop is a scan flip-flop. The chains are stitched by placement, one
clock domain per chain, so no lockup latch is needed, and no chain ends on the
first stage of a synchronizer. Chains 0 to 6 hold the core domain and chain 7
the servo domain. The solver, the covariance engine, the monopulse unit, the
weight controller and the configuration registers are clock gated when idle,
by ``bf_clock_gate`` instances around sky130_fd_sc_hd__sdlclkp with the test
enable on ``scan_enable``. The capture register and the symbol register of the
covariance engine have gates of their own, enabled by their load decision, so
that this decision drives one gate and not 320 enables. With ``scan_mode`` = 1
the reset ports reach the flip-flops directly.

13 Technology set-up
====================

13.1 Layer RC table
-------------------

The parasitic estimates of placement and global routing take their wire
resistance from the kit's extraction rules for a minimum-width wire, and
every via takes the technology LEF's resistance per cut. On run R19 this
resistance matched the extracted resistance of met1 and met2 within 3% once
the vias were counted.

The capacitance is fitted to the extraction of run R19, at ss_100C_1v60 with
the maximum rules and at ff_n40C_1v95 with the minimum rules, over its 7,649
signal and clock nets longer than 100 um. Each layer's value fits the
extracted capacitance of every net to the net's length on that layer in the
global route, and each placement direction's value fits it to the net's
Steiner length, so the global route's extra length is part of the value. The
fit is made in relative error with a biweight that gives no weight to a net
off by more than 20%, because the target counts nets within 10% and the nets
whose global route strays from the detailed route would otherwise pull every
value. Clock nets get their own placement values. met5 carries no signal and
keeps the value of the rules. The capacitance is listed below in fF/um.

=========================== ========== ========== ==========================
Wire                        ss         ff         Kit rules, ss and ff
=========================== ========== ========== ==========================
met1                        0.1895     0.1574     0.1869, 0.1586
met2                        0.1688     0.1291     0.1734, 0.1379
met3                        0.2304     0.1932     0.2049, 0.1704
met4                        0.2099     0.1741     0.1798, 0.1469
Placement, across           0.2323     0.1944     mean of met1 and met3
Placement, up               0.1996     0.1507     mean of met2 and met4
Clock placement, across     0.2139     0.1750     met3
Clock placement, up         0.1714     0.1363     met4
=========================== ========== ========== ==========================

The results on run R19 are compared below with those of the earlier table,
the kit rules divided by 1.10 for global routing. The share counts nets
whose estimate lies within 10% of extraction.

=============================== ================ ================
Estimate                        Earlier table    Calibrated table
=============================== ================ ================
Global route, ss                31.5%, -11.9%    65.1%, +1.6%
Global route, ff                33.3%, -10.6%    66.9%, +1.5%
Placement, ss                   30.2%, -14.8%    59.0%, -1.1%
Placement, ff                   35.6%, -13.4%    59.9%, -1.6%
=============================== ================ ================

The second figure of each entry is the median error. The target of 90% is
not met, and no table per layer can meet it on this layout. The estimator
joins every pin to the centre of its gcell with a wire of the full Manhattan
distance on met1, which adds 36% to the met1 length of the long nets, while
the route segments follow the detailed route within 6% on every layer. Two
further methods, the pin wires with a value of their own and the
capacitance raised with each gcell's track use, reached 83.7% at ss and
84.7% at ff together on run R21, and no flow stage computes them. Every
method tried is listed in Malawi-BF RC correlation and stage margins,
section 3.

13.2 Stage margins
------------------

Each stage's setup margin must cover the shift of the stage's setup WNS to
extracted sign-off, at ss_100C_1v60 in mode func. Placement, the clock tree
and global routing repair setup to their margins. Each margin is the shift of
run R19 rounded up to 10 ps, with 10 ps more, as listed below.

=============== =============== =========== =========== ===========
Stage           Parasitics      WNS (ns)    Shift (ns)  Margin (ns)
=============== =============== =========== =========== ===========
Placement       placement       +0.204      0.389       0.40
Clock tree      placement       +0.171      0.357       0.37
Global route    global route    -0.096      0.090       0.10
Detailed route  global route    -0.097      0.088       0.10
Sign-off        extracted       -0.186      .           .
=============== =============== =========== =========== ===========

The shifts were measured with the earlier table. The calibrated table raises
the global-route estimate by 10% to 12% in the median and the placement
wire capacitance by 6% to 19%, so every stage will shift less, and the
margins must be measured again on the next run. On the final layout of run
R19 it moves the WNS on placement parasitics from +0.267 to +0.031 ns and on
global-route parasitics from -0.453 to -1.054 ns, against -0.186 ns
extracted.

13.3 Antenna views
------------------

The antenna check and repair of every stage, and sign-off's antenna check,
read run-time copies of two of the kit's views. Both copies are made by the
technology set-up.

The kit's cell LEF gives the pin of sky130_fd_sc_hd__diode_2 a gate area of
0.4347 um2, equal to its diffusion area. A diode has no gate, and the antenna
checker adds that area to the gate area of every conductor that the diode
joins. One diode thus divides the ratio of a net with one 0.126 um2 gate by
4.4, and on the route of run R38 the kit's view passed net4323 at 1.5 times
its limit on met3. The copy leaves that gate area out and keeps the
diffusion area.

The kit's SRAM LEFs have no antenna data. Each input pin of the copy gets a
gate area of 0.06 um2, and the outputs get no diffusion area. The metal and
devices behind each pin are listed below, as measured on the kit's SRAM
layouts by ``scripts/sram_pin_antenna.py`` (``runs/sram_pin_antenna.txt``).
Every input has more gate behind it than the copy states. The layout's met4
ratio on a net into an input can exceed the copy's only while it is below
280 (the met4 side area behind the pin divided by its gate area less
0.06 um2, largest on the clock pins), which is under the limit of 400 that
applies without diffusion. Each output has 0.554 um2 of driver diffusion,
which the copy does not count, so nets from the outputs are judged more
strictly than the layout requires.

=============== ================ ================ =================
Pins            Gate (um2)       Diffusion (um2)  met4 side (um2)
=============== ================ ================ =================
din0, wmask0    0.600            none             at most 24.0
addr0, addr1    0.600            none             at most 96.9
clk0, clk1      0.222            none             at most 44.7
dout0, dout1    none             0.554            at most 105.6
=============== ================ ================ =================

The SRAM layouts label only some of the address, clock and select pins, and
the unlabelled ones were not measured.

14 ECO
======

The ECO stage mends what the routed block misses at extraction. It reads the
routed database with its own extraction at ss and ff. With ECO_EDITS set to
1 it resizes each clock driver whose net is over the clock-path limit to the
next size of its kind and repairs setup and hold, with no clock cell and no
buffer below buf_4. Only new and resized cells move in legalization, each
with one free site on both sides, so that no new cell takes the pin access
of a kept one. Only the nets whose pins changed or moved lose their wires,
and the rest of the routing is kept. A rerouted net whose guides leave its
pins by more than two gcells gets the pins' box, one gcell wider, as guide.

The timing edits are off by default. The incremental global route sees the
north strip full and sends rerouted nets round it: on run R25 a covariance
net whose pins lie within 40 x 155 um was guided over 863 x 646 um, reached
558 fF, and setup on the extracted final layout fell to -4.15 ns. With such
guides held to the
pins' box, the route kept 35 violations after five passes of seven minutes.
The design repair was dropped for a further reason: it times each net that
it changes on its placement estimate, so on run R25 it passed 36 nets that
the extraction still found over the slew limit.

The route runs in sessions of its own, up to three, each with at most 10
passes. A session that stops on pins without an access point (DRT-1231)
names them, and the next session routes their nets again as well, because a
second route in the session that stopped keeps the first route's violations
(run R19). Without edits the session leaves the first route out and only
repairs antennas. The antenna repair is repeated, up to eight rounds, until
the router's check finds no violation, because each round's route can push
another net over the ratio: on run R27 three rounds left 2 nets, and
sign-off found one at 400.34 against 400. Violations that the passes leave do not move in later
passes (two on run R24 through 27 passes, three on run R26 from the 13th
pass to the 24th), and routing their nets again from their guides made them
worse on run R26 (3, then 6, then 9), so they stay as the route leaves them.

Run R21 routed every signal net again after
its edits, and its worst setup path went from -0.702 ns at the stage's input
to -7.834 ns at sign-off.
