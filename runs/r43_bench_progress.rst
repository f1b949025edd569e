.. ============================================================================
.. r43_bench_progress.rst : the bench's cases of the progress map's MAP_DATA path
.. ============================================================================

==================================================
r43 Bench Cases of the Progress Map's MAP_DATA Path
==================================================

1 Runs
======

All runs are of commit ccc4f2d, whose RTL and flow are those of commit 6c34887
(run r41); only the bench, tests/cases/, the documents and the CI driver changed.
Excerpt: runs/excerpts/r43_bench_progress.txt.

- ``make bench THREADS=8``: the sign-off's lock, design, bench, mutant and coverage
  checks of the base.
- ``make bench GRADE=mfs_4800 THREADS=5 BENCH_CHECKS=lock,design,bench``, beside it.
- ``make bench-cases``: every broken copy of tests/cases/ in the four-state
  simulator.
- CI: ``bash .ci/run`` in a clean clone, with an empty HOME, at 8 threads, alone on
  the machine.
- ``make bench BENCH_CHECKS=lock,design,bench`` on a clone with the fault of
  rtl/mfs_patrol.sv line 937 (``if (pm_valid)`` inverted), and ``signoff run
  signoff/mfs.toml --only bench`` on a clone with each of the five
  tests/cases/bench_progress_*.patch applied, at 3 threads each, five side by side.

2 Changes to the bench
======================

No run wrote the resilver progress map (map 2) through ``MAP_DATA``; the only progress
access was one read after a walk, so the progress write path was not exercised. Two
cases are new (doc/verification.rst, section 3):

- ``progress_map_data`` at the end of ``directed_order``: ``MAP_DATA`` writes of map 2
  right behind their ``MAP_ADDR`` write, after idle cycles, back to back to one bit and
  to two bits of one row, a read right behind a write, and two reads back to back;
  every written bit and its row neighbours are read back once the writes have left
  the block, and again after they are cleared.
- ``progress_mark_behind_map_data`` at the end of ``directed_failover``: a walk of one
  granule whose end meets a stream of ``MAP_DATA`` accesses of the progress map, laid
  out so that the walk's read-modify-write of its progress row meets a read in its
  read cycle, a read in its write cycle, and a write in the cycle before its read. The
  walk adds about 145,000 cycles to the run.

Fifteen one-line faults of the path, beside the fault of line 937, were tried by hand
in the four-state simulator. On the bench of commit b26cca6, before the cases, twelve
of them passed all 12 runs (three failed directed_failover, and two of those reset_mc
and xcheck too). With the cases thirteen fail directed_order or directed_failover.
Four of them are kept as broken copies in tests/cases/ beside the fault of line 937
(doc/verification.rst, section 5); all five passed all 12 runs of the bench of commit
b26cca6. The two that pass both benches are argued to give the same values in every
cycle (section 8).

3 Result
========

- Base: lock, design, bench (12 of 12 runs) and coverage pass; lines 99.25% and
  branches 98.99%, against 99.1% and 98.6% before the cases (run r41). The mutant bar
  stays open on its tool row with 24 of 30 caught and 20 of 20 in control logic, the
  same survivors (8, 14, 15, 16, 17, 27) as run r42; the equivalence proofs of the
  sequential mutants again ended with empty logs.
- Grade: lock, design and bench (12 of 12 runs at 0.833 ns) pass.
- ``make bench-cases``: 15 of 15 broken copies fail with their expected message. The
  five new copies also fail on the grade's RTL.
- CI: 15 of 15 steps in 15 min 23 s. The base's bench with its mutants and coverage
  took 374 s, the early sign-off 200 s, the grade's bench 114 s and bench-cases 44 s.
  Against CI of commit ad8d5a4 (7 min 56 s) the bench grew by 167 s, of which the
  longer directed_failover run accounts for part in every mutant; the early sign-off
  and the grade's bench, whose inputs did not change apart from the bench, took 90 s
  and 57 s longer than then, so the machine ran slower in this session.
- The fault of line 937: the sign-off's bench fails in directed_order
  (``progress_map_data``) and in directed_failover, and so does CI's bench step. Each
  of the five broken copies fails the sign-off's bench in the run that its header
  names; the sign-off's simulator reaches the cases at other cycle numbers than the
  four-state simulator, with the same verdicts.

4 Limits of the cases
=====================

``progress_mark_behind_map_data`` reaches the walk's read-modify-write only through the
timing of seed 1, which the ports do not show; the walk's states were read once with a
monitor of the RTL, outside the bench. The broken copies bench_progress_mark_read,
bench_progress_mark_write and bench_progress_pending fail only if that timing still
holds, and CI runs them.
