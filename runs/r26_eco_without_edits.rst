.. ============================================================================
.. r26_eco_without_edits.rst : ECO without timing edits on R25's route
.. ============================================================================

==========================================
R26 ECO without timing edits on R25's route
==========================================

1 Run
=====

The clean-checkout build of run R25 was resumed with ``make signoff
THREADS=14`` at the ECO stage, from R25's routed database, after the ECO's
timing edits were turned off (commit 310de4a). Its first ECO stopped in
antenna repair, and the build was resumed again at commit a496f72. The
final stage of both renames the nets that shared an instance's name (commit
d5a06f3). No stage below the ECO ran again.

2 First attempt
===============

With the route stage's leftover violation nets released, the ECO route
stood at 3 violations from its 13th pass to its 24th, all shorts at the east
edge near x = 2,296 um, y = 968 um. The two release rounds took them to 6
and then 9. The antenna repair then stopped, because the rows were still
filled::

    [ERROR DPL-0036] Detailed placement failed.

3 Second attempt
================

The ECO left out the first route, removed the fill, and repaired the route
stage's antenna violations in two rounds (12 diodes, then 1 net)::

    before setup_wns -0.118 hold_wns 0.002 electrical 99
    edits none (ECO_EDITS 0)
    nets_without_wires 0
    drc_count 4
    antenna_violations 0

The four router violations are two shorts, each reported twice, on met1 and
met2 at x = 2,294.6 to 2,296.6 um, y = 969.4 to 972.3 um. There the solver's
fence packs small cells (nand2_1, nand3_1, nor3_1, o21ai_0, mux2i_1) in
every site of four rows within 30 um of the core's east edge, next to a
clock leaf buffer and two repair buffers. The route stage left its three
shorts at the same place. The final stage renamed 416 SRAM output nets.

4 Sign-off
==========

``signoff run`` on the final layout ended with::

    SIGNOFF FAIL malawi_bf (not signed off): 23 passed; failed: routing,
    lvs, slack, electrical, record; open: goals; not applicable: lock,
    frozen, rebuilt, levels, faults

The failed checks are listed below with their figures at ss in mode func.

=================== ==========================================================
Check               Figure
=================== ==========================================================
Slack               setup -0.117 ns, 1 of 21,709 endpoints
                    (``u_covariance.stage_select[11]`` to ``adder_b[138]``)
Electrical          95 slew pins over 1 ns (worst 2.338 ns), 6 capacitance
                    pins (worst ``u_weight_sum.u_macro/dout1[12]``, 126.3 fF)
Routing, LVS        2 shorts at the solver's east edge
Record              setup, excepted endpoints and the new die aspect against
                    R21's figures in the record file
=================== ==========================================================

The figures that passed include hold +0.002 ns at ff, IR drop 0.88% on VPWR
and 0.77% on VGND, 137.3 mW on the workload run, clock slew 137 ps at the
registers at tt, DRC and antennas clean, and the parasitics check with
every loaded net annotated after the renaming. Three port-1 outputs of
``u_weight_sum`` reach the final layout without their buffer. The record
file was renewed from this run with ``--record`` on the placement,
exceptions, slack and goals checks.

The project's own checks on this layout: RC correlation 64.4% at ss and
66.7% at ff (fail), stage margins pass (shifts 0.207, 0.274, -0.048 and
-0.057 ns), and the clock report fails with 37 pins over the clock-path
limit at ss and 8 at tt (worst 0.797 ns) and a register skew of 1.556 ns
at ss.

5 Release run
=============

``signoff run signoff/malawi_bf.toml --release`` on commit 2c76593, with the
record file renewed and the R26 build, ended with::

    SIGNOFF FAIL malawi_bf (not signed off): 25 passed; failed: routing,
    lvs, slack, electrical, goals; not applicable: frozen, rebuilt, levels,
    faults

The lock and the run record passed. Under the release bars the pending die
area goal fails with the four checks above.
