.. ============================================================================
.. r15_bench_mutants.rst : mutant run with the channel turn case
.. ============================================================================

=========================================
r15 Mutant Run with the Channel Turn Case
=========================================

1 Run
=====

``signoff run signoff/mfs.toml --only bench,mutants -j 4`` on the bench of commit
c1b7528, and with their own output folders ``--only coverage`` and ``--only gatesim``
(the latter with ``-D flow`` on the build folder of run r13). The RTL and the mutant
draw are those of runs r11 and r12. Excerpt: runs/excerpts/r15_bench_mutants.txt.

2 Changes to the bench
======================

This is the third attempt on the survivors, after the new cases of run r06 and the
pacing checks of run r12. The new case ``channel_turns``, at the end of the
``directed_order`` run, holds one read in each channel model and releases both so that
their return beats are taken at the same edges. The retry unit takes lines of both
channels that wait in one cycle in turn, so the pair must be answered with the line of
the channel that did not return the previous demand line first. The interface now
states this order (doc/interface.rst, section 6). The case fails on
tests/cases/bench_channel_turns.patch, which always takes the mirror channel first.

The write data payload while valid is low was traced in every cycle for the RTL and a
copy of mutant 14. It shows the last beat that the encoder produced, also for writes
that are dropped and never reach a port (379 to 871 channel-cycles a run), so the
interface keeps it undefined. The mutant changes it only from a reset to the first
write beat.

3 Result
========

The score rose by one, as the following table shows.

===================  ================  ================  ================
Item                 r06               r12               r15
===================  ================  ================  ================
All modules          22 of 30          23 of 30          24 of 30
Control logic        n/a               20 of 20          20 of 20
Lines, branches      n/a               98.9%, 98.6%      98.9%, 98.6%
Gate-level runs      not run           not run           24 of 24 pass
===================  ================  ================  ================

Mutant 2 is caught by ``test=directed_order,seed=1``. The survivors 8, 14, 15, 16, 24
and 26 stay, each with its reason in doc/verification.rst, section 6. The bar of 26 is
missed by two after three attempts, and the row mfs:mutants:all stays in
signoff/pending.

The turn order is checked only in this directed case (single reads, idle response
port, fixed return latency), not in the random runs.
