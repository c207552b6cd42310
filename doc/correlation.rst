.. ============================================================================
.. correlation.rst : Malawi-BF RC correlation and stage margins
.. ============================================================================

==========================================
Malawi-BF RC correlation and stage margins
==========================================

1 Check
=======

Placement, the clock tree and global routing repair timing on estimated
parasitics, and the estimate must predict the routed block. The RC
correlation check compares, for every signal and clock net whose detailed
route is longer than 100 um, the wire capacitance of the global-route
estimate with the extracted wire capacitance of the routed layout. The
estimate takes each net's global route with the layer RC table of the
technology set-up. The extraction is the SPEF that the view stage writes
with the kit's rules, and each net's total is read from its net header.
A net without extracted capacitance counts as a miss. The target is listed
below.

=================== ============================================================
Item                Value
=================== ============================================================
Nets                Signal and clock nets with a detailed route over 100 um
Corners             ss_100C_1v60 with the maximum rules (ss), ff_n40C_1v95 with
                    the minimum rules (ff)
Tolerance           Estimate within 10% of extraction
Required share      90% of the nets, at each corner
=================== ============================================================

The check (``make rc-correlation``) also reports the placement estimate,
the global route's length over the detailed route, and the share that the
same table reaches on the detailed-route lengths. It appends one line per
corner and estimate to its run record. Its self-test raises every
extracted capacitance by 30% and must fail.

2 Stage margins
===============

Each stage repairs setup to a margin that must cover the shift of its setup
WNS to extracted sign-off, at ss_100C_1v60 in mode func. The stage-margin
check (``make stage-margins``) times the databases of placement and the
clock tree on placement parasitics, those of global and detailed routing
on global-route parasitics, and takes the sign-off WNS from the sign-off
report. The margin a stage needs is its shift rounded up to 10 ps, and
none where the stage was pessimistic. A stage fails when its shift exceeds
its margin, and a stage figure older than its database fails. The margins
in force are listed in section 9.

3 Results
=========

Every method tried so far is listed below with its share of nets within 10%
at each corner and the run whose layout gave it. Attempts A and B are
judged on run R21's routed layout with values fitted on run R19's, which
keeps their figures out of the fitting sample. None reaches 90%.

=== ========================================================== ====== ====== =====
No. Estimate                                                   ss     ff     Run
=== ========================================================== ====== ====== =====
1   Kit rules divided by 1.10 (table before calibration)       31.5%  33.3%  R19
2   Table fitted on detailed-route lengths, divided by the     53.9%  .      R19
    mean global-route excess of 10%
3   Table fitted on detailed-route lengths, divided by each    53.1%  .      R19
    layer's own excess
4   Table fitted on global-route lengths (calibrated table)    65.1%  66.9%  R19
5   Calibrated table                                           64.6%  66.5%  R21
6   A, pin connection modelled apart from the route            71.9%  76.5%  R21
7   B, capacitance raised with the gcell's track use           69.9%  70.4%  R21
8   B with the use of the adjacent layers                      78.3%  78.6%  R21
9   A and B together (7 and 6)                                 82.0%  84.3%  R21
10  A and B together (8 and 6)                                 83.7%  84.7%  R21
11  Calibrated table                                           64.4%  66.7%  R26
12  Calibrated table                                           65.3%  67.7%  R27
=== ========================================================== ====== ====== =====

Fits 2 and 3 were made at ss only. Rows 6 to 10 were computed offline from
the global routes and gcell use that the routed databases hold, and no flow
stage computes them. The same computation gives the calibrated table 64.7%
and 66.5% on R21, against the check's 64.6% and 66.5%. On R26 (7,523 nets)
the same table applied to the detailed-route lengths reaches 82.8% and
87.4%, while the global route runs 9.3% longer than the detailed route on
average (median 5.5%) at ss. On R27 (7,533 nets) the figures are 83.0% and
87.7% on detailed-route lengths, and the global route runs 9.2% longer on
average (median 5.3%) at ss.

4 Length agreement
==================

A global route that follows its detailed route is the condition for any
table to work. The estimator's own length of each net (the estimate with
1 fF/um on every layer) is compared below with the detailed route.

=============================== ============ ============ =================
Nets                            R19 within   R21 within   R21 median excess
                                10%          10%
=============================== ============ ============ =================
All                             65.9%        66.2%        +6.1%
2 or 3 pins                     88.1%        88.8%        +2.8%
4 to 8 pins                     74.3%        74.3%        +5.6%
9 to 16 pins                    45.2%        45.7%        +11.1%
17 pins or more                 22.4%        22.8%        +19.7%
=============================== ============ ============ =================

The excess is not in the global route. The estimator joins every pin to the
centre of its gcell (6.9 um, 15 met2 pitches) with a wire of the full
Manhattan distance on met1, although the detailed router reaches the pin
from the wire that passes. These pin wires add 3.55 um a pin in the median
and make the 36% excess of met1. The route segments alone follow the
detailed route on every layer, as the R21 totals over the long nets show.

======= ================= ================= =============== =============
Layer   Detailed route    Route segments    Pin wires       Estimator
======= ================= ================= =============== =============
met1    638.3 mm          650.8 mm (+2%)    217.0 mm        867.8 mm
met2    678.8 mm          663.0 mm (-2%)    3.3 mm          666.4 mm
met3    735.0 mm          693.6 mm (-6%)    0.1 mm          693.7 mm
met4    227.0 mm          224.4 mm (-1%)    0.5 mm          224.9 mm
======= ================= ================= =============== =============

The route segments alone lie within 10% of the detailed route for 83.0% of
the nets (median -2.8%), and with a quarter of the pin wires for 92.1%
(median -0.5%). 92.2% of the detailed-route length lies inside the net's own
guides on the same layer, and 68.3% of the nets have at least 90% of their
length there.

5 Attempt A, pre-route length
=============================

5.1 Router settings
-------------------

The block was routed again globally on R21's final placement, its wires and
access points removed, and each route was judged against R21's detailed
route and extraction. A new global route is not the route that the detailed
router followed, and the new route with the flow's own settings is the
reference here, not the stored guides. The results are listed below.

============================== ====== ====== ========== ======== ==========================
Global route                   ss     ff     Length     Time     Note
                                             within 10%
============================== ====== ====== ========== ======== ==========================
Stored guides (R21 route)      64.6%  66.5%  66.2%      .        Followed by the router
Flow settings, new route       53.6%  54.6%  55.1%      110 s    Overflow 25
Pin access before the route    53.4%  54.3%  54.3%      309 s    Overflow 114, pin wires
                                                                 unchanged (216.0 mm)
CUGR (``-use_cugr``)           29.3%  29.1%  35.1%      6 s      met1 -61%, met3 +95%,
                                                                 30,902 nets overflowing
Gcell grid of 3.45 um          .      .      .          .        Not taken, the router
                                                                 keeps 6.9 um
============================== ====== ====== ========== ======== ==========================

The global router of the installed OpenROAD sets its gcell at 15 track
pitches and replaces a grid written into the block, and ``global_route``
has no switch for it. Pin access (``pin_access`` before ``global_route``)
moves each pin to its access point but keeps the wire to the gcell centre.
A layer adjustment for met1 was not tried, because the route's met1 length
is already within 2% of the detailed route's. The detailed router has no
switch that holds it to its guides, and it already keeps 92.2% of its
length inside them. No detailed route was run on a new global route,
because no setting shortened the pin wires, which are the cause.

5.2 Pin connection in the estimate
----------------------------------

Attempt A therefore takes the pin wires apart from the route. The estimate
of a net is the route's length on each layer times the layer's value, plus
its pin-wire length times a value of its own, all fitted on R19 as the
calibration does (relative error, biweight over a 20% window). The fitted
values are listed below in fF/um. The pin value is 22% of met1's at ss
and 17% at ff, in line with the quarter of the pin wires that matches the
detailed-route length.

======= ======== ========
Wire    ss       ff
======= ======== ========
met1    0.2058   0.1725
met2    0.1883   0.1456
met3    0.2350   0.1972
met4    0.2147   0.1785
Pins    0.0455   0.0290
======= ======== ========

On R21 the estimate lies within 10% for 71.9% of the nets at ss and 76.5%
at ff, with the length within 10% for 92.1%. A geometric pin model, in
which the wire leaving a gcell runs on to its farthest pin and each pin
joins it across, reached 89.7% in length and was not taken further.

6 Attempt B, coupling from track use
====================================

The global router stores the capacity and use of every gcell and layer in
the database. In attempt B each route segment's capacitance per um is a
value of its layer plus a second value times the use over the capacity of
the gcells that it crosses on that layer, and in its second form a third
value times the mean use of the layers above and below. The pin wires stay
as the estimator draws them. The values are fitted on R19 as in attempt A.
The own-layer form gives 69.9% at ss and 70.4% at ff on R21, and the form
with the adjacent layers 78.3% and 78.6%. Some fitted values are negative,
because the uses of neighbouring layers move together. They serve as a fit
and not as physical values.

7 Limit
=======

The two attempts together give 83.7% at ss and 84.7% at ff. Separate values
for clock nets add about half a point. The bounds below were fitted and
judged on R21 itself and are upper limits.

================================================================== ====== ======
Estimate on R21, fitted on R21                                     ss     ff
================================================================== ====== ======
Table on the detailed route's length per layer                     84.4%  88.7%
Same, with the gcell track use of attempt B                        92.7%  94.1%
Route's layer split at the detailed route's total, with track use  91.7%  93.2%
================================================================== ====== ======

The track use explains most of what a table cannot, but only on lengths
close to the detailed route's. After attempt A, 8% of the nets are still
more than 10% off in length and more carry a different layer split. The
90% target needs a pre-route length per layer within a few per cent for
nearly every net, which a 6.9 um gcell does not give.

8 Outliers
==========

The nets outside 10% under the calibrated table and under attempts A and B
together (form 8) are compared below with all 7,679 nets of R21 at ss.

================================ ============ ============ ============
Share of nets                    Table        A and B      All nets
                                 outliers     outliers
================================ ============ ============ ============
Count                            2,712        1,254        7,679
Estimate high                    77.6%        62.7%        .
100 to 200 um                    62.0%        59.3%        48.5%
17 pins or more                  23.7%        15.6%        14.4%
Clock nets                       15.2%        15.6%        8.0%
SRAM pin on the net              4.2%         7.8%         4.5%
Route segments >25% longer       2.6%         5.6%         0.9%
================================ ============ ============ ============

Under the table the outliers are short nets with many pins, estimated high
by their pin wires. The 617 long clock nets are the clearest case, with 9
pins and pin wires of 26% of their length in the median. The table
over-estimates them by 17% and only 33.1% lie within 10%, against 68.4%
with attempts A and B. What remains after both attempts is short nets,
clock nets, and nets whose global route took a detour that the detailed
route did not (6 times their share). The worst under either estimate are
SRAM read-data nets, for example ``u_weight_el.macro_dout1[5]`` with a
110 um route against a 297 um global route (+278% under the table). In
R21's final database 29 nets (17 of them long) have guides that miss a
pin, and 7 of the long ones get no estimate at all.

9 Technology set-up
===================

The technology set-up generates the layer RC table and the stage margins
from the calibration of run R19. The capacitance per layer is listed below
in fF/um, and the resistance in ohm/um is that of the kit's rules for a
minimum-width wire (maximum rules at ss, minimum at ff).

=========================== ========== ========== ========== ==========
Wire                        C ss       C ff       R ss       R ff
=========================== ========== ========== ========== ==========
met1                        0.1895     0.1574     1.665      0.937
met2                        0.1688     0.1291     1.665      0.937
met3                        0.2304     0.1932     0.232      0.127
met4                        0.2099     0.1741     0.232      0.127
met5 (kit model)            0.2409     0.1751     0.024      0.014
Placement, across           0.2323     0.1944     0.948      0.532
Placement, up               0.1996     0.1507     0.948      0.532
Clock placement, across     0.2139     0.1750     0.232      0.127
Clock placement, up         0.1714     0.1363     0.232      0.127
=========================== ========== ========== ========== ==========

Vias take the technology LEF's resistance per cut (mcon 9.3 ohm, via
4.5 ohm, via2 and via3 3.41 ohm, via4 0.38 ohm). Each stage margin is run
R19's shift rounded up to 10 ps plus 10 ps, as listed below.

=============== =============== ============ ============
Stage           Parasitics      R19 shift    Margin
=============== =============== ============ ============
Placement       placement       0.389 ns     0.40 ns
Clock tree      placement       0.357 ns     0.37 ns
Global route    global route    0.090 ns     0.10 ns
Detailed route  global route    0.088 ns     0.10 ns
=============== =============== ============ ============

On R21 the stage-margin check failed at every stage, because the ECO
stage's reroute left sign-off 7.3 ns under the detailed route's estimate
(-7.834 ns against -0.516 ns). R21 ran with the margins in force before the
calibration (0.30, 0.20, 0.15 and 0.10 ns).

Run R26 is the first routed run with the margins above in force and an ECO
that keeps the routing. Its shifts to sign-off's -0.117 ns are listed below.
Every margin covers its shift, and the check passes. The margins stay at
R19's figures, which are the larger of the two runs' shifts at every stage.

=============== =============== ============ ============ ============
Stage           Parasitics      R26 WNS      R26 shift    Margin
=============== =============== ============ ============ ============
Placement       placement       +0.090 ns    0.207 ns     0.40 ns
Clock tree      placement       +0.156 ns    0.274 ns     0.37 ns
Global route    global route    -0.165 ns    -0.048 ns    0.10 ns
Detailed route  global route    -0.174 ns    -0.057 ns    0.10 ns
=============== =============== ============ ============ ============

Run R27 fails the check at placement and after the tree, and passes it at
both route stages. Its sign-off setup miss (-1.107 ns) is a net that the
global-route stage's last full route detoured after every estimate was
taken; no margin is meant to cover such a net, so the margins stay.

=============== =============== ============ ============ ============
Stage           Parasitics      R27 WNS      R27 shift    Margin
=============== =============== ============ ============ ============
Placement       placement       -0.018 ns    1.089 ns     0.40 ns
Clock tree      placement       +0.313 ns    1.421 ns     0.37 ns
Global route    global route    -1.581 ns    -0.474 ns    0.10 ns
Detailed route  global route    -1.582 ns    -0.475 ns    0.10 ns
=============== =============== ============ ============ ============

10 Open items
=============

The RC correlation check fails on R27 at 65.3% and 67.7% (R26: 64.4% and
66.7%), and neither
attempt reaches 90% at either corner, so the flow keeps the calibrated
table. No detailed route was run on a changed global route, and attempts
A and B were not applied to a flow stage. The ff figures of fits 2 and 3
were not recorded.
