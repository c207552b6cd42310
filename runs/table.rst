.. ============================================================================
.. table.rst : Malawi-BF run table
.. ============================================================================

=================
Malawi-BF runs
=================

Each run that decided something is listed below with the stage it reached.
Slacks are at ss_100C_1v60 in mode func (hold also at ff_n40C_1v95 where a
tree exists). Overflow is the global router's total, DRC the router's
violation count, and area the standard-cell area without taps.

===== ============ ================ ========== ========== ========== ========== ====== ============ ==============================
Run   Commit       Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC    Area (mm2)   Record
===== ============ ================ ========== ========== ========== ========== ====== ============ ==============================
R01   bb9a86b      synthesis        -14.01     -5,684     .          .          .      0.405        ``r01_synthesis_target.rst``
R02   68fa716      global route     -10.72     -3,602     +0.029     111,570    .      0.449        ``r02_first_placement.rst``
===== ============ ================ ========== ========== ========== ========== ====== ============ ==============================

R01 is timed on the synthesized netlist after buffering, with ideal clocks
and no wires. R02's WNS and TNS are placed figures. Its overflow comes from
a global route with congestion allowed.
