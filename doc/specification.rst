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
on the RTL of commit 37b15e6, which uses the same cell mapping as the flat
run. The plan's estimates in the last column were made at 4.

===================== ========== ========= =====================
Unit                  Cells      Flops     Plan estimate at 4
===================== ========== ========= =====================
Cholesky solver       19,634     3,123     9,000
Covariance engine     8,180      1,700     4,500
Beamformer (2 lanes)  8,079      956       11,000
Monopulse unit        6,693      1,087     3,500
Weight controller     2,360      678       1,500
Input unit            1,288      839       2,500
Servo interface       308        159       800
Wrappers, top         797        525       1,000
Total                 47,339     9,067     36,000
===================== ========== ========= =====================

Each beam lane has 3,709 cells, and the beamformer's address generator, page
bits and output stage take the other 661. The flat netlist has 47,456 cells,
8,970 of them flip-flops, and 0.451 mm2 of standard cells before scan
replacement. The solver is twice its estimate because its shared MAC works on
24-bit operands in carry-save form to meet 12.5 ns at the slow corner, and
the covariance engine holds a second 320-bit capture register and 16 running
cross-correlation sums.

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

The page bits change only at an edge where a slot ends. A swap requested by
the weight controller or the solver therefore takes effect between two slots
and every snapshot uses one page for all 16 elements. A request made while
the port is idle waits for the end of the next slot.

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

The ten SRAMs and their use are listed below. Each is a kit macro behind a
wrapper that registers its read data next to the macro. Port 0 is
read-write and port 1 read-only.

=================== ====================================== ============================= =============================
Instance            Macro                                  Port 0                        Port 1
=================== ====================================== ============================= =============================
``u_weight_sum``,   sky130_sram_1kbyte_1rw1r_32x256_8      Weight controller: taper      Beamformer, every cycle
``u_weight_az``,                                           writes and reads, page writes
``u_weight_el``
``u_weight_mmse``   sky130_sram_1kbyte_1rw1r_32x256_8      Solver: page writes           Beamformer, every cycle
``u_cov_re``,       sky130_sram_2kbyte_1rw1r_32x512_8      Covariance engine: writes     Covariance engine reads,
``u_cov_im``                                                                             solver copy
``u_chol_re``,      sky130_sram_1kbyte_1rw1r_32x256_8      Solver: all accesses          Tied off
``u_chol_im``
``u_steer_0``,      sky130_sram_2kbyte_1rw1r_32x512_8      Weight controller             Tied off
``u_steer_1``
=================== ====================================== ============================= =============================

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

The kit has no 32-bit macro shallower than 256 words, so each weight SRAM
uses 48 of its words. The SRAM views are typical only, and every figure of a
path that starts or ends at an SRAM is an estimate.

The SRAMs keep their contents through a core reset and are undefined at
power-up. Each weight page has a valid flag that the core reset clears, and a
page becomes valid only when it is swapped in after a complete generation or
solution. The chip selects and write enables come from flip-flops with a
synchronous reset, so an asynchronous reset cannot cut a write short.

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
of 136 read-modify-write operations, one each cycle, listed below for a slot
that is done in cycle n.

================================= ==================================
Step                              Cycles
================================= ==================================
Capture copy and job request      n
Job start                         n+1
136 covariance operations         n+2 to n+137
16 cross-correlation writes       n+138 to n+153
================================= ==================================

Each operation reads its entry on port 1 at cycle t, while its operand
registers hold the row element and the column element as five Booth digits
per part. Four levels of 3:2 compressors reduce the Booth rows to three
carry-save rows by t+1, a prefix adder resolves the complex product by t+2
and a second one adds it to the entry read, and port 0 is written at t+3.
The same entry is read again at the earliest 160 cycles later, so a read
never meets a write of the same address. At 16 cycles per slot a job has at
least 160 cycles before the next capture.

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
pattern. The running sum that a term adds to is selected a cycle ahead, at the
element index that the term will have. The 512 flip-flops of the running sums
have no reset. Each sum has a valid bit instead, which the core reset and a
flush clear, and a sum that is not valid reads as zero. The running sums are
written into the p entries by the 16 cross-correlation writes of each job and
cleared. After slot 1020 an extra update writes them once more, so the symbols
of slots 1011 to 1020 count in their own window. Symbols of slots 1021 to 1023
are written by the first job of the next window. A flag per half records
whether any symbol was written into it.

6.3 Solver copy
---------------

When slot 1023 is done and the old half's accesses have drained, the engine
pulses ``window_closed`` and leaves its read port to the solver for 160
cycles, counted by the engine. The first job of the new window reads nothing,
and a later job that needs the read port waits for the end of those 160
cycles. The solver copies the 152 entries of the closed half in 155 cycles.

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
Copy                 152 covariance reads, one per cycle, loading      about 160
                     added to the diagonal
Factorization        16 pivots, 136 elements of L and 16 of conj(y)    about 5,700
Back substitution    16 elements of conj(w)                            about 600
Output               16 page writes                                    about 200
==================== ================================================ ==============

A solution takes 6,666 to 6,685 cycles from ``window_closed`` to the swap
request, 20% of the window at ``COMPLEX_MACS`` = 2 (32,768 cycles) and 41% at
4. The testbench measures 6,727 cycles from the close to the first beam with
the new weights (run ``workload``). The covariance read port is used only in
the first 155 cycles.

7.7 Read latency
----------------

A factor SRAM read request leaves a flop at rising edge n, and its data is
used in the cycle after edge n + 2. A covariance read passes the covariance
engine's port multiplexer, which registers the request once more because the
SRAM enables must come straight from flip-flops, so its data is used in the
cycle after edge n + 3. The copy's reads therefore end 155 cycles after
``window_closed``, inside the 160 cycles for which the engine leaves the read
port to the solver, and its factor SRAM writes two cycles later.

7.8 Accuracy
------------

The fixed-point result was compared with a double-precision solution of the
same A and p, normalized by the same rule, over 1,500 random windows (three
seeds of 500, ``python3 -m model.solver``). Each
window had 1 to 3 plane waves on a 4 x 4 half-wavelength array, 20 to 102
captures of 10-bit samples, noise of 1 to 50 LSB rms per part, loading from
0x0010 to 0x1000, and p accumulated from 1 to 7 symbol captures. The largest
difference of any part was 54.7 LSB, against the 64 LSB allowed. The worst
window of each of the other two seeds stayed below 28 LSB. No window
had its largest part at an octave boundary, where the two normalizations
could differ by a factor of two. The bound holds only for loading of at
least 0x0010. At smaller loading the block shifts assume a smaller
eigenvalue than the data has, and precision falls.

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

A successful solution clears ``solver_fault`` when it requests the swap.
``solver_busy`` stays high until ``mmse_swap_done``, so no page is written
while a swap is pending. A ``window_closed`` that arrives while the solver
is busy is ignored and that window keeps the previous weights. This cannot
happen in operation, because a solution takes less than half of the
shortest window.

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
synchronizer in its own domain. It is also synchronized into the other
domain, and every register of the three crossings, at both ends, is held
clear while either reset is asserted. A reset of one side therefore can
neither raise a false transfer nor repeat one. A transfer in flight is lost,
and the servo interface restores the direction by resending it when both
resets have ended.

The core synchronizer (``u_core_reset``, ``bf_reset_sync`` with ``COPIES`` =
5) also has five third-stage flip-flops, the unit copies. Each is asserted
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
                                 beamformer, core side of the servo interface
Copy 0                           Beamformer (address generator, lanes, output
                                 stage)
Copy 1                           Weight controller
Copy 2                           Covariance engine
Copy 3                           Cholesky solver
Copy 4                           Monopulse unit
================================ =================================================

The input unit takes the synchronizer output, so that the first west word
after a core reset is accepted at the edge that the interface specification
gives (section 8). The weight read enable takes it too, because the weight of
that word is read in the next cycle. The other units leave reset one cycle
later, before any output of the input unit can reach them. The copies are
asserted together with the synchronizer and add nothing to the minimum lengths
below.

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

The ten macros are placed in three rows, each with routing on both sides,
because the weight and covariance SRAMs use both ports every cycle and port
1's address pins lie near port 0. The core height follows from the row stack
below, listed from north to south.

================ =========== ===============================================================
Region           Height (um) Contents
================ =========== ===============================================================
North strip      40          Port-0 bus of the weight SRAMs, taps
Row N            397.50      West zone (input unit), ``u_weight_sum``, ``_az``, ``_el``,
                             ``_mmse``, orientation MX so port-1 data faces south
Beam band        110         One lane under each weight SRAM, output stage at the east end
Row M            416.54      ``u_cov_re``, ``u_cov_im``, ``u_chol_re``, orientation R0
Channel          60          Covariance engine, weight controller, monopulse unit
Row S            416.54      ``u_steer_0``, ``u_steer_1``, ``u_chol_im``, orientation MX
South strip      20          Ties of the unused port 1, taps
================ =========== ===============================================================

The stack is 1,461 um high. The core width follows from a starting
utilization of 46%, which is the standard-cell area at the floorplan (scan
flip-flops in, taps out) over the core area less the macro footprints of
2.282 mm2.

10 Power grid
=============

Followpin rails run on met1, straps run vertically on met4 between the
macros and horizontally on met5 over the whole core, and the met5 straps join
each SRAM's met4 supply pins through a macro grid.

11 Clock structure
==================

``core_clk`` enters at the west edge. Its tree is built from clock buffers,
clock inverters and clock gates only. The twenty SRAM clock pins are balanced
with the registers that capture their read data, because the read data
arrives after the falling edge and SRAM clock skew comes straight out of that
half-period path. ``servo_clk`` enters at the east edge and serves only the
servo interface.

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
