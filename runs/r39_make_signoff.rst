.. ============================================================================
.. r39_make_signoff.rst : make signoff of the second RTL mends, and its misses
.. ============================================================================

=====================================================
r39 make signoff of the Second RTL Mends
=====================================================

1 Run
=====

``THREADS=12 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit eda47c6,
beside the working checkout, with an empty build folder. The commit holds the RTL
that sets a copy's failed bit for a repair write dropped as its channel goes offline,
and lets the bit of a missed write yield the map port to reads or merge into a held
map row (design review F-9 and F-10). The run took 1 h 32 min. 39 of its 41 steps
passed. The failed steps were ``grade-sign-off`` and ``eco-reset-mtbf``.

The verdicts are given in the following table.

===========  =================================================  ==========================
Part         Verdict                                            Setup SS / hold FF, ps
===========  =================================================  ==========================
Base         SIGNOFF PASS, 28 passed                            +30.1 / +8.2
ECO          SIGNOFF PASS, 29 passed                            +17.0 / +8.9
Grade        SIGNOFF FAIL, 28 passed; failed: slack             -39.2 / +5.4
===========  =================================================  ==========================

The mutant check passed in all three (26 of 30 and 20 of 20 in control logic), so
their pending rows were already gone from the commit.

2 Grade setup
=============

Sixteen endpoints missed setup at SS, by 140.2 ps in all; the worst ran from
``mir_wdat_ready`` to the enable of the mirror's write data output clock gate
(``u_order.g_channel[1].u_wdat_out_gate``). Placement put the gate at x = 109 um beside
its enable logic, and the clock tree moved it to x = 149 um, towards the 289 flops it
clocks near the east edge. The enable's last gate stayed at x = 110 um, so the path
from the pin at x = 207 um ran west and back. The gate's clock pin arrives about 170 ps
before the flops', which leaves the enable about 84 ps after the input's 500 ps. In run
r37 the gate sat at x = 149 um from placement, its enable path had three cells
(53 ps) and +22.8 ps of slack. Repair on global routes and on extracted wires did not
shorten the path; it declined moves for their area and may not size scan flops.

Trials on a copy of the grade's build, each judged by the flow's report and by
``signoff run --only parasitics,slack``, are listed in the following table.

====================================================  ==================  ==================
Change                                                Flow, setup ps      Sign-off, ps
====================================================  ==================  ==================
none (run r39)                                        -42.3               -39.2
the enable driver follows its gate across the tree    -8.3                -5.7
laypnr's price of speed at every stage                -21.7               not run
the tree's useful skew                                no change           not run
the tree's clock gate copies                          none made           not run
SLVT register clock gates, with the driver following  -4.7                -3.8 (room counter)
plus SLVT flops at failing ends after routing         +2.8                +4.1, hold +2.6
====================================================  ==================  ==================

The last row became commit 15a0b2c (CTS_GATE_ENABLE_FOLLOW, CTS_REGISTER_GATE_CELL,
ECO_ENDPOINT_FLAVOUR, grade only). On that trial layout the scan shift through every
chain, equivalence, the gate-level runs (24 of 24) and the electrical check passed;
LVS was not run on it, since its GDS was not rebuilt.

3 Reset step of the ECO
=======================

The ECO kept 214.2 ps of resolution time after reset step 1, 140 years for six
instances against 1,000 (specification 6.3); the base kept 250.2 ps (4,430 years) and
the grade 389.3 ps under its bound (2.5e9 years). Neither the base nor the ECO had a
bound on these paths. Commit 51047bc gives both the grade's bound of 300 ps
(``RESET_RESOLUTION``); a trial of the base's flow with it kept +11.2 ps of setup on
its own parasitics.

4 Not run
=========

The power tables, the port slack of the base and ``signoff run --release`` were not
run on this layout, which commit 51047bc replaces (run r40).
