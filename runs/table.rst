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

===== ============ ================ ========== ========== ========== ========== ======= ============ =====================================
Run   Commit       Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC     Area (mm2)   Record
===== ============ ================ ========== ========== ========== ========== ======= ============ =====================================
R01   bb9a86b      synthesis        -14.01     -5,684     .          .          .       0.405        ``r01_synthesis_target.rst``
R02   68fa716      global route     -10.72     -3,602     +0.029     111,570    .       0.449        ``r02_first_placement.rst``
R03   7f353b3      synthesis        -1.67      .          .          .          .       0.462        ``r03_rtl_pipelining.rst``
R04   67b84a6      global route     -4.75      -1,057     +0.035     41,221     .       0.538        ``r04_routability.rst``
R05   0fa7b3d      clock tree       -4.95      .          clean (ff) .          .       .            ``r05_clock_tree.rst``
R06   2aa1ef5      global route     -11.35     -810       +0.040     116,046    .       .            ``r06_clock_and_global_route.rst``
R07   e0447b1      placement        +0.135     0          +0.029     35,457     .       0.564        ``r07_timing_driven_placement.rst``
R08   7d23d8b      detailed route   -1.209     -4.46      -0.601     29,177     115,368 .            ``r08_clock_and_global_route.rst``
R09   e760ff2      placement        +0.137     0          +0.029     34,215     .       .            ``r09_taller_strips.rst``
R10   fd91257      global route     .          .          .          6,089      .       .            ``r10_second_plan.rst``
R11   23cc21c      global route     -1.264     .          +0.029     24,486     .       .            ``r11_plan_without_fences.rst``
R12   bc36e72      global route     .          .          .          222        .       .            ``r12_fences_new_netlist.rst``
R13   0022b43      global route     -28.735    -1,339     -10.764    57,196     .       0.569        ``r13_second_floorplan_full_placement.rst``
R14   fd91257      floorplan        .          .          .          .          .       .            ``r14_flush_rows_alternative.rst``
R15   8b16538      placement        .          .          .          .          .       .            ``r15_fences_through_legalization.rst``
R16   707e7ad      placement        .          .          .          .          .       .            ``r16_wider_legalizer_search.rst``
R17   bca484d      global route     -2.021     -58.9      -0.120     4,330      .       0.597        ``r17_strips_held.rst``
R18   bca484d      global route     -0.638     -3.10      -0.076     11         .       0.603        ``r18_tall_outline.rst``
R19   e756ac7      sign-off         -0.186     -0.476     +0.017     22         6       0.614        ``r19_first_routed_pass.rst``
R20   2183988      global route     -0.559     -1.372     +0.021     23         .       0.617        ``r20_tree_near_planned_points.rst``
R21   51f5107      sign-off         -7.834     -63.85     +0.038     22         6       0.615        ``r21_gated_scan_outputs.rst``
R22   84fe41e      detailed route   -0.733     -2.015     +0.020     110        5,849   0.627        ``r22_buffers_and_clock_layers.rst``
R23   23402c1      detailed route   -0.165     -0.475     -0.045     64         3       0.627        ``r23_clean_checkout_route.rst``
R24   2b9f07e      final database   -0.118     .          +0.002     64         6       .            ``r24_clean_checkout_signoff.rst``
R25   e971596      sign-off         -4.150     -10.61     .          64         0       .            ``r25_clean_checkout_signoff.rst``
R26   a496f72      sign-off         -0.117     -0.117     +0.002     64         2       0.625        ``r26_eco_without_edits.rst``
R27   a9660cd      sign-off         -1.107     -1.107     +0.015     23         0       0.632        ``r27_clean_run.rst``
R28   47a81fb      detailed route   +0.078     0          +0.053     29         95      .            ``r28_clean_run.rst``
R29   ec380cc      floorplan        .          .          .          .          .       .            ``r28_route_study.rst``
R30   0d13630      sign-off         +0.064     0          +0.070     136        0       0.626        ``r30_clean_run.rst``
T18   trial        detailed route   +0.035     0          +0.051     42         0       .            ``r31_trials.rst``
T18c  trial        detailed route   +0.035     0          +0.053     42         0       .            ``r31_trials.rst``
R32   76b9488      detailed route   +0.095     0          +0.056     165        0       .            ``r33_port_faults.rst``
R33   1ca473e      global route     -2.851     -73.06     +0.059     531        .       .            ``r33_port_faults.rst``
R34   e9a1d48      detailed route   -0.105     -0.105     +0.052     457        767     .            ``r34_capacity_wrap.rst``
T19   trial        global route     .          .          .          420        .       .            ``r34_capacity_wrap.rst``
T20   trial        global route     -3.209     .          .          611        .       .            ``r34_capacity_wrap.rst``
T21   trial        global route     +0.127     .          .          176        .       .            ``r34_capacity_wrap.rst``
R35   700df45      placement        .          .          .          599        .       .            ``r36_operand_issue.rst``
T22   trial        placement        .          .          .          306        .       .            ``r36_operand_issue.rst``
R36   5076841      sign-off         +0.208     0          +0.013     187        0       0.629        ``r36_operand_issue.rst``
R37   0dd2dda      sign-off         +0.171     0          +0.020     111        0       0.629        ``r37_cut_slot_swap.rst``
R38   f6f1294      sign-off         +0.130     0          +0.008     94         0       0.633        ``r38_antenna_diode_area.rst``
T23   trial        sign-off         +0.136     0          +0.038     94         0       0.633        ``r39_clock_slew_eco.rst``
T24   986d737      ECO              -1.929     .          -0.026     94         .       .            ``r39_clock_slew_eco.rst``
===== ============ ================ ========== ========== ========== ========== ======= ============ =====================================

R06's WNS and TNS are those of its clock stage, and its overflow that of a
global route with the trunk's rule removed. R07's overflow is the
placement stage's estimate without the clocks, as is R09's (a trial of
taller strips whose floorplan was not kept). R08's slacks are on
global-route parasitics before any repair at that stage, and its DRC count
is the detailed router's after its second pass, when it was stopped.

R14 is the structurally different alternative, which reached no placed
database, and R15 and R16 stopped in legalization. R10 and R12 are quick routability placements on the second floorplan (no
repair, no clocks), so they give no slack; R12's figure is its trial c,
whose floorplan went into the flow. R11's WNS is that of its global route
and its hold that of its placement. R13's slacks are on global-route
parasitics before any repair, since the route overflowed; its placed WNS
was +0.564 ns and its WNS after the tree -1.943 ns.

R17 ran at 46%, R18 to R21 on the tall outline at 39.8%. R17's and R18's
slacks are on global-route parasitics before the stage's repair (R17's route
overflowed, and R18 stopped in its antenna repair), R20's after that repair.
R19's and R21's slacks are sign-off's on the extracted final layout (setup
at ss, hold at ff), their overflow the global route's after repair, their
DRC counts KLayout's (the router's was 0) and their areas sign-off's cell
area. R20 ran on a branch whose tree build did not land. Areas of R17, R18
and R20 are the cells' without SRAMs and taps, R18's at the clock stage.
R22's and R23's slacks and areas are those of their global routes after
repair (global-route parasitics, hold at ss), R22's DRC count the detailed
router's after its seventh pass, when it was stopped, and R23's the
router's after its antenna round. R24's slacks are those of its ECO input
(extracted routed block, setup at ss, hold at ff), its DRC count the ECO
router's, and the machine was shut down before its sign-off run.
R25's slacks are from a timing run on its final database with the view
stage's extraction (its sign-off was stopped), and its DRC count is the ECO
router's. R26 resumed R25's build at the ECO; its figures are sign-off's,
its DRC count the shorts that the routing check and LVS found. R27 is one
uninterrupted clean-checkout ``make signoff``; its figures are sign-off's,
its overflow that of the global-route stage's last full route, its DRC
count the router's and its area sign-off's cell area.


R01 and R03 are timed on the synthesized netlist after buffering, with ideal
clocks and no wires (R03's WNS is the beam lanes'; the weight controller
varies between +0.5 and +2.1 ns from run to run). R02's WNS and TNS are placed figures. Its overflow comes from
a global route with congestion allowed.

R28's slacks and overflow are those of its global-route stage, and its
DRC count is the detailed router's after seventeen passes, the last figure in
before the session's end stopped it. Trials from R28's databases are in
``r28_route_study.rst``.

R29 was stopped in its floorplan stage when a trial of its global-route
stage showed where that stage would end (``r28_route_study.rst``, section
6). R30's slacks, DRC count and area are sign-off's, and its overflow that of
its global-route stage's last full route, counted against the cut capacity
of the pin-crowded bins.

T18 and T18c are trials of the R31 trials record, run from R30's netlist
with the flow changes that commits 8ed89fb, eb8c73b and d11f7a6 then
carried (T18 without the trim of the last). Their slacks and overflow are
those of the global-route stage's estimate and last full route, and their
DRC counts are the detailed router's after twelve and fourteen passes.

R32 (previous RTL) was stopped in its ECO stage to lay out the mended RTL
as R33, and R33 was stopped at its detailed route's first pass. Their
slacks and overflow are those of the global-route stage's estimate and
saved guides, and R32's DRC count is the detailed router's after the
antenna route.

R34's slacks and overflow are those of its global-route stage's estimate and
saved guides, and its DRC count the detailed router's after its last
finished pass, when it was stopped. T19's overflow is that of the route
after repair; its saved guides were not made. T20 and T21 give the
estimate's setup slack and the saved guides' overflow of the global-route
stage, T20 on R34's tree database with thirty iterations and T21 on R32's.
Up to R33 the overflow was counted against wrapped met2 capacities
(``r34_capacity_wrap.rst``, section 2).

R35 was stopped after its placement and T22 ran to it, so their overflow
is that of the placement stage's quick global route. R36's, R37's and
R38's overflow is that of their global-route stage's saved guides, and their
other figures are sign-off's on the extracted layout.

Release 1.1 is commit 6bf795b, judged on R30's build by ``signoff run
--release``: SIGNOFF FAIL with 28 checks passed, failed on the electrical
limits and the die-area goal (``release_1_1.txt``).
