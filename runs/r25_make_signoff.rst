.. ============================================================================
.. r25_make_signoff.rst : make signoff of the base and the ECO with the grade's flow
.. ============================================================================

=======================================================
r25 make signoff of the Base and the ECO, Grade Flow
=======================================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 836b81a, with an
empty build folder. The commit holds the flow that serves both grades (run r20), the
grade's grid and hold settings (runs r22, r23) and the grade's steps in
``make signoff``. Excerpt: runs/excerpts/r25_make_signoff.txt.

2 Result
========

- Base: SIGNOFF OPEN, 27 checks passed, mutants open (24 of 30, bar 26), in 3,726 s.
- ECO: SIGNOFF OPEN, 28 checks passed, mutants open, in 4,151 s.
- The base's synthesized netlist and final DEF and the ECO's final DEF are byte for
  byte those of run r19, and the sign-off figures of both equal those of run r19
  (runs/signoff.csv keeps them). Every figure of release 1.0 therefore holds.
- Every own check of the base and the ECO passed: four-state reset run, scan shift,
  final layout, clock tree, hold buffers, kit timing, IR feed points, the ECO's banned,
  frozen and changed cell checks and the base's checks on its outputs, and
  ``view-check-bad``. ``make handoff`` built and checked the three view sets.

3 The grade's part
==================

The grade's build and own checks passed on this commit, but the layout carries the
settings of runs r22 and r23 only. A clean rebuild of the same settings in the
working build, run beside this one, missed setup by 4.7 ps at SS on ``up_rsp_ready``
in the grade's sign-off timing (run r26, section 2). The grade's sign-off of this run
was therefore stopped when it started, after the ECO's, and the grade was signed off
by run r26 on commit 260efeb.

``make signoff`` of this run did not reach its summary line. From its start to the end
of the ECO's sign-off it took 8,378 s (2 h 20 min); the grade's build, checks and
views ran beside the base's sign-off, and run r26 and other runs shared the machine.
