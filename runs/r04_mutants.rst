.. ============================================================================
.. r04_mutants.rst : first mutant run
.. ============================================================================

=======================
r04 First Mutant Run
=======================

1 Run
=====

``signoff run signoff/mfs.toml --only lock,design,bench,mutants`` on commit
d820ae5's RTL with the bench of commit 3a655f8. It took 6 minutes with 8 cores.

2 Result
========

The first attempt stopped before drawing: with no mutant on, ``reset_mc`` failed on
the RTL as Yosys reads it, with the ready outputs one edge late. The reset
synchronizer is the only asynchronously reset logic and its assertion time is its
function, so it is kept as written (``[[mutants.keep]]`` in signoff/mfs.toml).

The second attempt caught 19 of 30 mutants of the "all" draw (bar 26), with 2 more
proved equivalent, and passed the control draw. The survivors are listed in
runs/excerpts/r04_mutants.txt and signoff/pending. They lie in retry's line list and
offline blocking, patrol's pending and free-entry search, one clock gate's clock, the
repair data read enable, the pacing synchronizer's output and a counter clear.

3 Follow-up
===========

Each survivor needs a sharper port-level test. The score stays open in
signoff/pending until then.
