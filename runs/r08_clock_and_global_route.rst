.. ============================================================================
.. r08_clock_and_global_route.rst : Clock tree and global route on R07
.. ============================================================================

======================================
R08 Clock tree and global route on R07
======================================

1 Run
=====

``make cts grt`` (8 threads) took the R07 placement through scan stitching,
the clock stage and global routing at commit 7d23d8b. Timing is at
ss_100C_1v60 and ff_n40C_1v95 in mode func with placement parasitics after
the tree and global-route parasitics after routing.

2 Clock tree
============

The stage ended in 6 minutes. Setup repair left one endpoint, and hold
repair inserted 374 buffers::

    [INFO RSZ-0094] Found 8 endpoints with setup violations.
        final |  1 |  31 |  6 |  0 |  6 |  +0.0% |  -0.118 | ... | u_covariance.u_capture_gate.u_cell/GATE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 374 hold buffers.
    max displacement          140.4 u
    delta HPWL                    0 %

With room left by the placement, the last legalization raised the wire
length by less than 1%, where R06 lost 13%. The table gives the tree's
figures from the stage's own report.

============================================= ==========================
Figure                                        Value
============================================= ==========================
Setup WNS / TNS, ss                           -0.192 / -0.192 ns
Hold WNS, ss / ff                             +0.049 / +0.217 ns
core_clk insertion, ss                        1.98 to 6.96 ns
Worst SRAM clock pin against its read flops   0.350 ns
Port registers, largest distance from mean    0.264 ns (ss), 0.093 ns (ff)
Worst clock-pin slew, ss                      0.732 ns (trunk buffer input)
Covariance clock gate, setup skew             4.92 ns
============================================= ==========================

The only setup miss is the enable of the covariance engine's capture clock
gate. Each gate stands at the trunk centre and drives its own copy of the
H-tree, so its clock pin sees 1.9 ns of insertion while the registers that
form its enable see 6.6 ns. The flops at 2.0 ns are the SRAM wrappers'
write registers on short gated branches. The skew is covered by repair at
this stage, but it costs hold buffers and leaves the gate enables with
7.6 ns of the period.

3 Global route
==============

With the trunk's non-default rule removed and 15 iterations, the router
ended in 6 minutes::

    met1            248673        162965           65.53%             5 /  1 / 10320
    met2            239790        168012           70.07%             1 /  5 / 14171
    met3            206170        101950           49.45%             4 /  1 / 2688
    met4            128840         38208           29.66%             1 /  4 / 1998
    Total           823473        471135           57.21%            11 / 11 / 29177
    [INFO GRT-0018] Total wirelength: 4603038 um

Global-route parasitics gave setup WNS -1.209 ns (TNS -4.46 ns, the same
clock-gate enable) and hold WNS -0.601 ns (TNS -53.9 ns). Neither was
repaired, because the stage repairs only a route without overflow, and
antenna repair was skipped for the same reason (689 nets, 792 pins before
repair).

The overflow map shows straight runs across the SRAM rows, where met1 to
met4 have no capacity: nets between the west zone, the band, the channel
and the east zone are given paths through the macros once the strips are
full. The strips and the band themselves overflow little. The cause is the
total horizontal demand along the thin strips, which the placement
densities alone do not change.

4 Detailed route
================

Detailed routing was started from this route (8 threads), because the
overflow target has now been missed by R02, R04, R06 and this run, and a
routed database is needed to learn the classes of violation. It did not
converge and was stopped after its second pass::

    [INFO DRT-0199]   Number of violations = 141236.
    [INFO DRT-0199]   Number of violations = 115368.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0  12659      0   2694      0   5214      0   3061
    Short                0  56642     24  17904     38  11484    101   5109

Each pass took 14 to 16 minutes and removed 18% of the violations, almost
all of them shorts on met1 to met3 where the global route overflowed. No
routed database, GDS or sign-off run came out of it.

5 Next fixes
============

The strips carry more nets along their length than they have horizontal
tracks (the specification's crossing table: the north strip up to 163 nets
for 50 met3 tracks, the band up to 227 for 156, the channel up to 278 for
136), and row M's first gap carries 193 nets for 182 free tracks. The
largest contributors found in the overflow report are the weight SRAMs'
shared port-0 bus along the north strip, the covariance engine, which sits
in the channel while its read port faces the band, and the solver's copy
and weight paths between the east zone and the covariance and MMSE SRAMs.
The floorplan must therefore change before the RTL freeze: lower cell
density in the band and the channel, SRAM orientations that put each unit's
read and write ports on its own side, and the clock gates placed at their
registers with the tree balanced through them. Each is judged at global
route. Taller strips alone were tried in R09 and did not help.
