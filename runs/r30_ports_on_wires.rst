.. ============================================================================
.. r30_ports_on_wires.rst : port slack of the stages against sign-off
.. ============================================================================

===================================================
r30 Port Constraints Read on Wires, and the Margins
===================================================

1 Question
==========

Before release 1.2 the stages read the constraints once, right after loading their
database, so the port budgets took their reference pin at the mean clock arrival
before the stage had any wire. The grade's setup repair kept 13 ps on global routes
and 8 ps on extracted wires, 8 ps more than the base's 5 and 0, for the port paths
that the stages were taken to time more kindly than sign-off (L-10). From run r28 on
the grade's stages read the constraints again once they have wires, and then their
parasitics. The final stage now reports each edge's worst port setup slack both ways
(reports/final_ports.txt), which can be set against the sign-off's (``make
port-slack``).

2 Runs
======

- Run r28's final stage, with the 13 and 8 ps margins, against run r29's sign-off.
- Run r30: the grade again from the tree stage on (``make final gds GRADE=mfs_4800``
  in a copy of run r28's build folder), with the margins of the base (commit c329796),
  against ``signoff run --only slack,electrical`` and ``make port-slack`` on its layout.
  The tree stage's result equals run r28's byte for byte.

3 Results
=========

The worst input setup slack at SS of each edge is given in the following table, in
the final stage's own timer (slow and fast corners loaded, the flow's extraction)
before and after the second read, and in sign-off's.

=====  ======  =============  ==============  ================
Run    Edge    Stage, first   Stage, second   Sign-off
               read           read
=====  ======  =============  ==============  ================
r28    north   +47.7 ps       +53.6 ps        n/r
r28    west    +99.4 ps       +105.3 ps       n/r
r28    east    +21.1 ps       +27.0 ps        +26.4 ps
r30    north   +48.9 ps       +55.0 ps        +59.4 ps
r30    west    +89.1 ps       +95.2 ps        +101.8 ps
r30    east    +18.5 ps       +24.6 ps        +27.2 ps
=====  ======  =============  ==============  ================

The sign-off figures of run r30 come from ``make port-slack`` on the sign-off's
parasitics, and run r28's from the sign-off's own setup report; run r29 kept no SS
parasitics for ``make port-slack``. The east input is ``mir_wdat_ready`` and the north
input ``up_rsp_ready`` throughout.
After the second read the stage's figures lie within 0.6 ps (r28, east) to 6.6 ps
(r30, west) of sign-off's, all on the safe side but one of 0.6 ps, where before they
lay 5 to 13 ps below it. On this layout the first read did not time the ports more
kindly than sign-off, as run r23 had found, but more harshly. The outputs are timed
35 to 55 ps more harshly by the stage than by sign-off in both runs, which was not
traced further. ``make port-slack`` times ``mir_wdat_ready`` 0.8 ps more kindly than
the sign-off's own report (+27.2 against +26.4 ps).

With nothing of the 8 ps left to cover, the grade's setup margins return to the base's.
Sign-off's slack of run r30's layout is +26.4 ps of setup at SS and +1.5 ps of hold at
FF, against +26.4 and +4.6 ps in run r29; the repair on global routes found 60
endpoints under 13 ps in run r28 and sized cells that also moved the hold of a few
input paths. Both layouts pass; run r30's settings are those of release 1.2.

4 Not done
==========

Run r30 was not given a whole sign-off on its own; the release run (r31) signs off the
layout that its settings build. The stage's harsher view of the outputs was not
traced.
