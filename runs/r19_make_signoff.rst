.. ============================================================================
.. r19_make_signoff.rst : make signoff with the view comparison, base and ECO
.. ============================================================================

=======================================================
r19 make signoff with the View Comparison, Base and ECO
=======================================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 67a73ac, with an
empty build folder, took 7,781 s (2 h 10 min). Over run r16 (commit eb14187) the
commit adds the comparison of the timing models with flat timing to ``make handoff``
(run r18), the power table and port slack targets, the survivor proofs (run r17, not
part of ``make signoff``) and documents. The RTL, the bench, the constraints and the
layout scripts are those of run r16. Excerpt: runs/excerpts/r19_make_signoff.txt.

``make signoff`` ended with "21 passed, 0 failed" and exit 0. As in run r16, a
sign-off step counts as passed when the command exits 0, which it also does for
SIGNOFF OPEN: both verdicts are SIGNOFF OPEN, not SIGNOFF PASS.

2 Result
========

- Base: SIGNOFF OPEN, 27 checks passed, mutants open (24 of 30, bar 26), in 3,772 s.
- ECO: SIGNOFF OPEN, 28 checks passed, mutants open, in 3,547 s.
- The final DEF of the base and that of the ECO are byte for byte those of run r16,
  every check line of both sign-off logs is the same apart from its time, and
  runs/signoff.csv did not change. Every figure of run r16 (README, run table,
  specification, integration notes) therefore holds for this commit as well.
- The new step passed for both view sets, with the figures of run r18: every data
  port bit of the timing models within 9.1 ps of flat timing (``up_rsp_ready`` the
  largest), the outputs within 1.5 ps.
- The own checks passed as in run r16: four-state reset run, scan shift, final
  layout, clock tree, hold buffers, kit timing, the ECO's banned, frozen and changed
  cell checks, the IR feed points and ``view-check-bad``.

The build took 404 s and the kit update 791 s (573 s and 1,156 s in run r16). A CI
run at four threads shared the machine during the first 19 minutes of this run.

3 Not done
==========

``signoff run --release`` was not run: it allows nothing open, and the mutant rows are
open. ``make view-top-bad`` is not part of ``make signoff``; it was seen to fail as it
must in run r18.
