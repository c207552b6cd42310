.. ============================================================================
.. interface.rst : Malawi-BF ports, formats and behaviour
.. ============================================================================

=====================================
Malawi-BF interface specification
=====================================

Malawi-BF receives a 16-element complex sample stream on its west edge, forms
four beams per snapshot and sends them on its east edge. Configuration travels
in-band on the west port. The servo controller commands the beam direction and
receives averaged angle errors on a separate 20 MHz clock. This document gives
everything that is visible at the ports, to the level needed to verify the
block from its ports alone.

1 Conventions
=============

All numbers are two's complement unless marked unsigned. A complex value is
written {I, Q}, with I in the upper half of its word. ``sat16(v)`` clamps v to
the range -32768 to 32767. ``v >>> n`` is an arithmetic shift right, which
rounds toward minus infinity. Qm.n names a signed fixed-point format with m
integer bits including the sign and n fraction bits.

The block is built with ``COMPLEX_MACS`` = 2, so a slot takes at least 32
core cycles and the element rate is 2.5 Msps at 80 MHz. Sections 3 to 8 give
the figures at ``COMPLEX_MACS`` = 4 where they depend on it, and section 9
gives the differences at 2.

2 Ports
=======

The ports are listed by interface in the table below.

================================ ===== ====== ======= ==================================================
Port                             Dir   Width  Clock   Function
================================ ===== ====== ======= ==================================================
``core_clk``                     in    1      .       Core clock, 80 MHz
``core_rst_n``                   in    1      async   Core reset, active low
``servo_clk``                    in    1      .       Servo clock, 20 MHz, asynchronous to the core
``servo_rst_n``                  in    1      async   Servo reset, active low
``west_valid``                   in    1      core    Word present
``west_first``                   in    1      core    First word of a slot (element 0)
``west_config``                  in    1      core    Word belongs to a configuration packet
``west_element``                 in    4      core    Element index of the word
``west_i``                       in    10     core    In-phase sample, or upper payload bits
``west_q``                       in    10     core    Quadrature sample, or lower payload bits
``east_beam_valid``              out   1      core    Beam word valid, one cycle per snapshot
``east_beam_data``               out   128    core    Sum, azimuth, elevation and MMSE beams
``east_beam_sync_strobe``        in    1      core    Frame-sync strobe from the demodulator
``east_servo_valid``             out   1      servo   New report, one cycle
``east_servo_azimuth``           out   16     servo   Averaged azimuth error, Q2.13
``east_servo_elevation``         out   16     servo   Averaged elevation error, Q2.13
``east_servo_level``             out   16     servo   Averaged sum-beam power, unsigned
``east_servo_status``            out   8      servo   Status bits (section 7.3)
``east_servo_direction``         in    6      servo   Commanded direction, 0 to 63
``east_servo_direction_valid``   in    1      servo   Direction command strobe, one cycle
``scan_enable``                  in    1      .       Scan shift enable, 0 in function
``scan_mode``                    in    1      .       Test mode, 0 in function
``scan_in``                      in    K      .       Scan chain inputs
``scan_out``                     out   K      .       Scan chain outputs
================================ ===== ====== ======= ==================================================

K, the number of scan chains, is 8 (section 8). Every output is driven by a
flip-flop. During a core reset every core-domain output is 0, and during a
servo reset every servo-domain output is 0.

3 West port
===========

3.1 Slots
---------

The west port carries one word per ``core_clk`` cycle in which ``west_valid``
is 1. Words are grouped in slots of 16 words with element indices 0 to 15 in
order. The first word of a slot has ``west_first`` = 1 and ``west_element`` =
0. A slot is either a sample snapshot (``west_config`` = 0 on all 16 words) or
a configuration packet (``west_config`` = 1 on all 16 words). Cycles with
``west_valid`` = 0 may fall anywhere, inside a slot or between slots. At full
rate a slot takes 16 cycles.

A slot is good when its 16 words arrive with indices 0 to 15 in order and with
the same ``west_config`` value. A slot goes bad, and is dropped, when:

* a word arrives whose index is not the next one expected,
* ``west_config`` changes inside the slot, or
* a new ``west_first`` word arrives before element 15. That word starts a new
  slot.

A ``west_first`` word whose index is not 0 starts a slot that is dropped at
once. It still counts as a slot of the window and of the frame-sync pattern.

A word with ``west_first`` = 0 that arrives while no slot is open is ignored.
Every dropped slot and ignored word sets the order-error status bit (section
7.3). A dropped sample snapshot produces no beams and is not used by the
covariance engine. A dropped configuration packet keeps the writes that its
earlier words already made (section 3.3).

Each slot started by a ``west_first`` word counts as one slot of the window,
good or bad, sample or packet. The window is 1,024 slots long and the first
window starts with the first slot after a core reset. A window closes when
its slot 1023 ends, as a good slot or as a dropped one.

3.2 Sample snapshots
--------------------

In a sample snapshot ``west_i`` and ``west_q`` carry element ``west_element``
as two 10-bit values (Q1.9).

3.3 Configuration packets
-------------------------

A packet's word w carries a 20-bit value ``{west_i, west_q}``. Word 0 is the
header: bits 19 to 16 hold the packet type, and bits 15 to 0 the header
fields. Words 1 to 15 carry 16-bit payload fields in bits 15 to 0; bits 19 to
16 are ignored. A packet of an unknown type is ignored and does not count as
an error. The packet types are listed below.

====== ============ ============================================ ==========================================
Type   Name         Header bits                                  Payload
====== ============ ============================================ ==========================================
1      Steering     13:8 direction d (0 to 63), 1:0 group g      Words 1 to 8: elements 4g to 4g+3
2      Taper        9:8 beam b (0 sum, 1 azimuth, 2 elevation),  Words 1 to 8: elements 4g to 4g+3
                    1:0 group g
3      Pattern      5:0 length minus one (L = 1 to 64 symbols)   Words 1 to 8: 128 pattern bits
4      Mode         none                                         Words 1 to 3: mode fields
====== ============ ============================================ ==========================================

Steering and taper payloads carry four complex Q1.15 values, element 4g+n in
words 2n+1 (I) and 2n+2 (Q). Each value is written to its SRAM as soon as its
Q word has arrived, so a packet that is dropped later keeps the values that
were complete. A taper packet with b = 3 is ignored.

The pattern payload is a 128-bit vector whose bit 16(w-1)+k is bit k of word
w. Symbol n of the frame-sync pattern is given by bits 2n+1 and 2n: bit 2n is
the sign of the real part and bit 2n+1 the sign of the imaginary part (0 for
+1, 1 for -1). A pattern packet replaces the pattern and its length when its
word 15 arrives in a good packet. A frame-sync sequence in progress is
cancelled by a new pattern, but a strobe that is still waiting for its slot
is kept. Header bits that the table does not name are ignored.

The mode fields take effect when word 15 of a good mode packet arrives. They
are listed below with their values after a core reset.

====== ======== ============================================================ ==========
Word   Bits     Field                                                        Reset
====== ======== ============================================================ ==========
1      15:0     ``loading``: diagonal loading, unsigned                      0x0100
2      15:0     ``power_floor``: floor on the sum-beam power, unsigned       0x0000
3      3:0      ``average_shift``: log2 of the snapshots per report, 2 to 10 4
====== ======== ============================================================ ==========

An ``average_shift`` below 2 is taken as 2 and one above 10 as 10. A new
``average_shift`` applies from the next report, and the report under way
completes with the value it started with. A pattern is absent after a core
reset (L = 0), and a strobe sampled while no pattern is present is ignored. A
strobe sampled with word 15 of a good pattern packet sees the new pattern.

4 Beams
=======

4.1 Weights
-----------

Each beam has its own weight SRAM with two pages of 16 complex Q1.15 weights.
One page is active and the beamformer reads it. The other is written and then
swapped in. The sum, azimuth and elevation beams swap together. The MMSE beam
swaps alone.

The weight of element e for beam b in direction d is the product of the
steering vector and the beam's taper, rounded to Q1.15::

    re = sat16((sI*tI - sQ*tQ + 2^14) >>> 15)
    im = sat16((sI*tQ + sQ*tI + 2^14) >>> 15)

with {sI, sQ} the steering value of element e in direction d and {tI, tQ} the
taper value of element e for beam b.

The weight controller generates the three pages for the commanded direction
(a generation) when:

* a direction command arrives from the servo port,
* a good steering packet for the current direction ends, or
* a good taper packet ends.

A generation that is running when one of these events happens starts again.
It also starts again when a configuration value is written into the steering
values of its direction or into a taper.
The steering and weight SRAMs take their write data from one bus, which
carries either a configuration value or a generated weight in a cycle. When
both are ready in the same cycle, the configuration value is written and the
weight waits for the next cycle without one, so a packet to any direction,
the inactive ones included, never changes a generated weight. The
generation's duration is therefore not fixed. It ends within 512 cycles of
its last start, plus one cycle for each configuration write meanwhile.
When a generation ends the three new pages are swapped in between two slots
(4.3) and marked valid. The order of a direction
command and a packet in flight is free, but the pages that are finally
swapped in always belong to the last command and to the steering and taper
values of every good packet that ended before the last generation started.
Values that a dropped packet wrote are used from the next generation on.
A taper packet before the first direction command starts no generation.

Before the first generation after a core reset, and whenever no direction
has been commanded, the sum, azimuth and elevation pages are not valid.

4.2 Beam output
---------------

For every good sample snapshot each beam b is accumulated exactly over the 16
elements and then rounded and saturated::

    acc_I = sum over e of (wI[e]*xI[e] - wQ[e]*xQ[e])
    acc_Q = sum over e of (wI[e]*xQ[e] + wQ[e]*xI[e])
    beam  = {sat16((acc_I + 2^13) >>> 14), sat16((acc_Q + 2^13) >>> 14)}

where {xI, xQ} is element e of the snapshot and {wI, wQ} the beam's weight for
element e in its active page. A beam whose active page is not valid is sent as
0. ``east_beam_data`` is laid out as below.

======== ======================== ========
Bits     Beam                     Format
======== ======================== ========
127:96   Sum                      {I, Q}
95:64    Azimuth difference       {I, Q}
63:32    Elevation difference     {I, Q}
31:0     MMSE                     {I, Q}
======== ======================== ========

``east_beam_valid`` is 1 for exactly one cycle per good sample snapshot, in
snapshot order, and ``east_beam_data`` holds its value until the next valid
word. The latency is 6 core cycles: when element 15 of a snapshot is sampled
at rising edge n, ``east_beam_valid`` is 1 after edge n+6. Configuration
packets and dropped snapshots produce no beam word.

4.3 Page swaps
--------------

A swap takes effect between two slots, so every good snapshot uses one page
per beam for all 16 elements. New pages are in use at the latest from the
second slot that starts after the generation or solution has ended. Every
slot end counts, whether the slot completes or is dropped (3.1). The switch is
independent of gaps in ``west_valid``.

5 MMSE weights
==============

5.1 Covariance and cross-correlation
------------------------------------

The covariance engine captures the good sample snapshots in slots 0, 10, 20
and so on to 1010 of each window (up to 102 captures). For a window it
accumulates::

    R[i][j] = sum over captures of x_i * conj(x_j)     for 0 <= i <= j <= 15

exactly, in 32-bit integers for each part, with x_i the 10-bit element values.
Each capture takes 152 cycles of the covariance SRAM ports, so a capture slot
must end at least 160 core cycles after the previous capture slot ended
(the slot numbered ten lower, whatever it holds, and for slot 0 slot 1010 of
the window before). A
capture slot that ends earlier, which only dropped slots shorter than the
slot length can cause, may be lost. Slot 0 of a window is no exception,
although the closed window is copied to the solver while its capture is
accumulated. The copy and the capture share the SRAM ports in a fixed order,
so that no capture at the legal spacing is lost and the closing window's
solution and the new window's sums do not depend on when the slots around
the close arrive.

The frame-sync strobe ``east_beam_sync_strobe`` is sampled on each rising
edge of ``core_clk``. A strobe marks the next slot that starts, which may be a
slot whose first word arrives in the same cycle. That slot carries symbol 0 of
the pattern, and the k-th slot after it carries symbol k, whether it is a
sample snapshot, a packet or a dropped slot. The symbols end after symbol
L-1. A strobe during a running sequence starts a new sequence. The engine
takes symbol slots 0, 10, 20 and so on below L, and of these only good sample
snapshots, and accumulates::

    p[i] = sum over taken symbol slots of x_i * conj(s_k)

with s_k the symbol of slot k. A symbol slot in slots 1021 to 1023 of a window
is accumulated into the next window. A window whose p received no symbol slot
has no symbol.

5.2 Solution
------------

When a window closes, the solver forms::

    A = R + 4096 * loading * I
    w = inverse(A) * p

in fixed point with the word lengths given in the design specification, and
writes conj(w) to the inactive MMSE page, so that the MMSE beam equals w^H x.
The result is normalized: w is multiplied by 2^k, with k the integer that
brings the largest absolute value of any of its 32 parts into the range 2^13
to 2^14 - 1, and rounded to 16 bits. Each part is within 64 LSB of the
double-precision solution multiplied by the same 2^k for ``loading`` of at
least 0x0400, and for ``loading`` of at least 0x0200 while the summed
amplitude of the received waves stays within full scale. At smaller loading,
the reset value 0x0100 included, a part can lie further away (design
specification, section 7.8). Where the largest part
of the double-precision solution lies within 64 LSB of 2^13 or 2^14 after
scaling, the block may choose the k next to it. The page is then swapped in
between two slots (4.3).

The solver keeps the previous MMSE weights and sets the solver-fault status
bit when the window has no symbol, when p is all zero, when a pivot of the
factorization is not positive, or when w is all zero. The bit is cleared by
the next successful solution. A window without a symbol is known to fail as
soon as it closes. Its fault is set at the latest 64 core cycles after the
close, or 384 core cycles after its slot 1010 ends if that is later, because
the close waits until the capture of slot 1010 is accumulated. A report whose
last beam word leaves after that time carries the bit. The other faults are
set within 7,000 core cycles of the close.

The new weights are in use from the second slot that starts at least 8,000
core cycles after the close, which is before the next window closes unless
dropped slots make that window shorter than a solution. A window that closes
while the solver still works on the one before, which it does until that
window's page is swapped in, is not solved and leaves ``solver_fault`` as it
is. After a core reset
the MMSE page is not valid until the first successful solution.

6 Monopulse reports
===================

For each beam word the monopulse unit computes::

    P      = sI^2 + sQ^2                       (unsigned)
    num_az = azI*sI + azQ*sQ
    num_el = elI*sI + elQ*sQ
    r_az   = sat16(trunc(num_az * 2^13 / P))  (Q2.13, rounded toward zero)
    r_el   = sat16(trunc(num_el * 2^13 / P))

A snapshot with P = 0, or with P >> 16 below ``power_floor``, is excluded. A
beam word takes the ``power_floor`` in effect when it leaves the beamformer,
and a report takes the ``average_shift`` of its first beam word. After
N = 2^average_shift included snapshots a report is made::

    azimuth   = (sum of the N r_az) >>> average_shift
    elevation = (sum of the N r_el) >>> average_shift
    level     = (sum of the N values P >> 16) >> average_shift

If 4N beam words pass after the previous report with fewer than N included,
an empty report is made instead, with azimuth, elevation and level 0 and the
empty status bit set. The sums restart after each report. An order error
within 64 core cycles of the beam word that completes a report may be counted
in that report or in the next one.

7 Servo port
============

7.1 Reports
-----------

A report crosses into the servo domain and appears on ``east_servo_azimuth``,
``east_servo_elevation``, ``east_servo_level`` and ``east_servo_status`` with
``east_servo_valid`` = 1 for one ``servo_clk`` cycle. The words hold until the
next report and through a core reset alone. A report is made 53 core cycles
after the beam word that completes it. A report appears within 4 servo cycles
of being made in the core, or of the third ``servo_clk`` edge after
``servo_rst_n`` rises if that is later. A report made while ``servo_rst_n`` is
low, or at the first ``core_clk`` edge after it rises, is lost, and one made at
the second edge may be.

7.2 Direction commands
----------------------

A command is a ``servo_clk`` cycle with ``east_servo_direction_valid`` = 1. The
direction is held in the servo domain and sent to the core. While a transfer
is in flight a newer command replaces the one waiting, so the core always
ends with the last command. An accepted command reaches the core, and starts
its generation there, within 8 ``servo_clk`` cycles of the cycle that carried
it. A command sampled from the first ``servo_clk`` edge after ``core_rst_n``
falls to the second edge after it rises is refused and sets the
command-refused status bit. The synchronizers can move either end by one
edge.

The held direction has a valid bit, which a servo reset clears and an accepted
command sets. When a core reset ends and the held direction is valid, the
servo domain sends it again, so that the beams return to the commanded
direction. A servo reset alone leaves the core's direction and beams as they
are.

7.3 Status bits
---------------

Bit 0 follows the core reset as seen in the servo domain. It is set at the
second ``servo_clk`` edge after ``core_rst_n`` falls and cleared at the fourth
edge after it rises, or one edge later. The other bits are captured with each
report.

==== ================= ==================================================================
Bit  Name              Set when
==== ================= ==================================================================
0    core_reset        The core is in reset
1    command_refused   A command was refused since the previous report
2    beams_invalid     The sum, azimuth and elevation pages are not valid
3    mmse_invalid      The MMSE page is not valid
4    solver_fault      The last solution kept the previous MMSE weights
5    order_error       A slot was dropped or a word ignored since the previous report
6    low_power         A snapshot was excluded since the previous report
7    empty             The report is empty (section 6)
==== ================= ==================================================================

8 Resets and test
=================

Both resets are asserted asynchronously and released synchronously through
two flip-flops in their own domain.

============ ============================ =============================================
Reset        Minimum low time             Effect
============ ============================ =============================================
core_rst_n   16 core_clk and 4 servo_clk  Clears the core domain except the report
             cycles                       crossing's word and toggle. SRAM contents
                                          are kept.
servo_rst_n  4 servo_clk cycles           Clears the servo domain and the report
                                          toggle. The core keeps running.
============ ============================ =============================================

While a reset is low, and for two cycles of its clock after it rises, the
ports of its domain accept nothing: west words and strobes are dropped during
a core reset, and direction commands during a servo reset. A word in the first
cycle after ``core_rst_n`` rises is therefore dropped, and so is the rest of
its slot. The first accepted west word is the one sampled at the third rising
edge of ``core_clk`` after ``core_rst_n`` rises; the same rule holds for
``servo_clk`` and commands. A core reset clears the mode fields, the pattern,
the window count, the page valid flags, the averaging sums and the
solver-fault bit. A transfer between the clocks that is in flight when either
reset falls is either delivered intact within three cycles of the far
domain's clock after the fall, or lost, and the direction is then restored as
in 7.2.

In function mode ``scan_enable`` and ``scan_mode`` are 0. With ``scan_mode``
= 1 the reset ports drive the flip-flops' resets directly, and with
``scan_enable`` = 1 the K chains shift on both clocks at 20 MHz. Chains 0 to
6 hold core-domain flip-flops and chain 7 the servo-domain ones. ``scan_out``
is 0 outside shift mode.

With ``scan_mode`` = 1 and ``scan_enable`` = 0 the block works as in function
mode, except that a reset ends at its port, without the two synchronizing
flip-flops. The first west word accepted after ``core_rst_n`` rises is then
the one sampled at the first rising edge of ``core_clk``, and the same holds
for ``servo_clk`` and commands.

9 Build parameter
=================

``COMPLEX_MACS`` sets the beamformer's complex multiply-accumulates per cycle.
At 4 a slot takes 16 cycles and the latency is 6 cycles. At 2 any two west
words must be at least two cycles apart, also the last word of a slot and the
first word of the next, a slot takes at least 32 cycles and the latency is 7
cycles.

At 2 the covariance engine works with one SRAM port, and a capture takes up
to 304 port cycles. A capture slot must then end at least 320 core cycles
after the previous capture slot ended, which ten slots of at least 32 cycles
always give. A capture slot that ends earlier may be lost, as at 4. All other
behaviour is the same.
