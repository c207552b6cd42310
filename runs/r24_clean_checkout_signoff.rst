.. ============================================================================
.. r24_clean_checkout_signoff.rst : Clean-checkout make signoff
.. ============================================================================

=======================================
R24 Clean-checkout make signoff
=======================================

1 Run
=====

``make signoff THREADS=14`` ran from a clean checkout of commit a854ef4 with
an empty build folder. Before the build reached the ECO stage, the checkout
was moved to commit 373cd50, whose only flow change is the ECO script
(without design-rule repair); every earlier stage's inputs are identical in
both commits, so the build equals one from 373cd50.

The ECO's first route session ran 27 passes with two violations left by the
route stage and was stopped by hand. With the checkout at commit 2b9f07e,
whose ECO route stops at the route stage's 24 passes, ``make signoff`` was
started again and resumed at the ECO. The machine was shut down while the
views were written, after the final database and the GDS, and the build
folder was lost. Sign-off did not run on R24.

2 Stages
========

Every stage up to the global route repeated run R23 exactly. The figures
below are the flow's own, on placement parasitics up to the tree, on
global-route parasitics after it and on the ECO's extraction at its input.

=============================== ============ ==========================
Figure                          R21          R24
=============================== ============ ==========================
Placed WNS (ns)                 +0.204       +0.090
Clock tree WNS / hold (ns)      +0.217/0.055 +0.180/0.063
Clock tree skew at ss (ns)      .            0.256
Global route WNS (ns)           -0.516       -0.165
Overflow after repair (gcells)  22           64
Route: router / antenna         0 / 6        3 / 9
ECO input, setup / hold (ns)    -0.702/-0.133 -0.118/+0.002
ECO input, electrical misses    346          99
ECO edits: cells / nets routed  57 / 567     8 / 43
=============================== ============ ==========================

The ECO input is timed on the routed block's extraction. Its 99 electrical
misses are the route's, mostly long nets of the covariance engine and the
weight controller and their antenna diodes (worst
``u_covariance.cell_1648/A1``, 2.34 ns).


The ECO route ended its 24 passes with 6 router violations and no antenna
violation, and no session stopped on DRT-1231::

    drc_count 6
    antenna_violations 0

3 Cause and fix
===============

The search and repair leaves a few violations on kept wires in place, and
more passes do not move them. The ECO route now takes the signal nets that
the router's report names at such violations, removes their wires and
routes them again from their guides, at most twice after each route.

Without design-rule repair the ECO keeps the 99 electrical misses of its
input, which sign-off's electrical check fails. The ECO repairs design rules
again, with no clock cell and no buffer below buf_4 allowed, so that no weak
buffer takes a long net as on R21's trial (commit a4bfa89). Run R25 is the
clean-checkout build of that commit.

Not run: the views, sign-off and the project's own checks.
