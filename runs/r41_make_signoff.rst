.. ============================================================================
.. r41_make_signoff.rst : make signoff with a map port for each copy
.. ============================================================================

===============================================
r41 make signoff with a Map Port for Each Copy
===============================================

1 Run
=====

The layout stages of all three configurations were built from a clean clone of commit
6c34887 beside the working checkout, at 10 threads, with an empty build folder
(``make synth final gds``, ``make kit-update eco-gds`` and the grade's ``make synth
final gds``, about 3 min each). The clone was then brought to commit 378ea21, which
changes the bench, documents and signoff/pending but no build input, and
``THREADS=10 SIGNOFF_RECORD=1 make signoff`` ran there. It found every layout stage
up to date, took 1 h 33 min, and passed 38 of its 41 steps
(runs/excerpts/r41_make_signoff.txt). The lock check passed in every sign-off.

Against run r40 the RTL gives each copy's failed map its own port address, and a read
leaves out the map of a copy whose channel is offline (commit 6c34887). The bench's
read issue probe ends a read's hold of a later write of its line where the block
ends it, has reasons for the waits that specification 3.2 lists, and has no listed
category, and the bench gained cases for reads and rates with a channel offline.

The verdicts are given in the following table.

===========  ====================================================  =============================
Part         Verdict                                               Failed step
===========  ====================================================  =============================
Base         SIGNOFF FAIL, 27 passed; failed: mutants (23 of 30)   ``sign-off``
ECO          SIGNOFF FAIL, 28 passed; failed: mutants (23 of 30)   ``eco-sign-off``
Grade        SIGNOFF FAIL, 28 passed; failed: mutants (24 of 30)   ``grade-sign-off``
===========  ====================================================  =============================

2 Figures
=========

Worst slack on sign-off's extracted parasitics, with 5% OCV, is given in the
following table.

=======  =====  ===============  ==============  ===============
Part     Mode   Setup SS, ps     Hold SS, ps     Hold FF, ps
=======  =====  ===============  ==============  ===============
Base     func   +32.6            +27.6           +8.3
Base     shift  +668.5           +27.6           +8.3
ECO      func   +29.7            +27.7           +8.3
ECO      shift  +658.4           +27.7           +8.3
Grade    func   +4.3             +24.7           +6.9
Grade    shift  +635.2           +24.7           +6.9
=======  =====  ===============  ==============  ===============

All 24 gate-level runs passed in each configuration, among them random seed 1 of the
final netlists, which failed in run r40. The grade takes 49.8 mW at TT on the
workload, the base 80.1 mW and the ECO 80.6 mW. The ECO changed 151 of 75,140 cells
(0.20%) beside the 737 banned cells and their 1,474 replacements. The reset step keeps
376.6 ps in the base, 349.3 ps in the ECO and 344.8 ps in the grade, at least 3.5e7
years for six instances. The grade's 13 macro clock gate enables keep at least
+55.7 ps of setup at SS and +84.0 ps of hold at FF, and its ports equal the base's in
all 12 runs. The hand-off timing models stay within 8.3 ps of flat timing at every
port bit (the grade's within 6.2 ps).

3 Gate-level failure of run r40
===============================

Before this run, the failing gate-level run of run r40 (base, final netlist, random
seed 1) was traced by scripts/gate_trace.py, which rebuilds that run with the bench
of run r40 and prints ports and registers at every edge
(runs/excerpts/r40_gate_trace.txt). Read 0x76 returned clean on tag 7 at cycles 6993
and 6994, the retry table decided it at 6998 and ``in_first[7]`` fell at 6999. The
write of line 0x76 accepted at 6995 had its command at 7000, and read id 25 behind it
at 7001, 5 cycles after its acceptance. The block ends the hold where specification
3.1 says, once the return is checked and a response slot has taken it, 4 cycles after
the last return beat here. The probe had ended it at that beat. With the probe of
commit 880fae6 the same run passes, with the read counted as one behind a held write.

4 Mutants
=========

Each sign-off failed the mutant bar alone: 23 of 30 in the base and the ECO and 24 of
30 in the grade, against 26. Mutant 30 of the draw (a missed write's bit that takes
the map port from a read while a map write is held) survived; the case
offline_mark_behind_held_map_write, added after the run, catches it, and the
sign-off's mutant check on commit dbc3540 gives 24 and 25 of 30. Mutant 16 (the term
that keeps a map row merged until it is written) survives, since with a port for each
copy the row is always written in the cycle after the merge. In the base the sign-off
kept mutant 17 as a survivor, since its set-aside analysis did not finish, while it set
17 aside in the grade and in run r40's base. The survivors are given in
doc/verification.rst, section 6, and the bar is a row of signoff/pending.

5 Sign-off again with the pending row (r41b)
============================================

After the case for mutant 30 and the row of the mutant bar were added,
``signoff run`` was run on this run's build for each configuration, from commit
975a7a9, which changes no build input and holds this run's figures in
runs/signoff.csv, without ``--record``: the grade at 5 threads beside the base at 7,
then the ECO at 7. A first attempt from commit eb5c1da, whose runs/signoff.csv still
held run r40's figures, failed the base's record check on the wire length and was
stopped. The verdicts are given in the following table.

===========  ==================================================================
Part         Verdict
===========  ==================================================================
Base         SIGNOFF OPEN, 28 passed; open: mutants (24 of 30)
ECO          SIGNOFF OPEN, 29 passed; open: mutants (24 of 30)
Grade        SIGNOFF OPEN, 29 passed; open: mutants (25 of 30, 17 set aside)
===========  ==================================================================

Every other check passed, all gate-level runs and the record of this run's figures
included.

6 Not run
=========

``signoff run --release`` was not run, since no configuration passed. After the run,
on its layouts and outputs and not beside it, the power tables of the base and the
grade (``make power-table RUN=r41``, with and without ``GRADE=mfs_4800``), the macro
access table (``make macro-access RUN=r41``) and the layout pictures (``make
flow-image``) were made, and ``make survivor-proofs`` passed. The base's port slack by
edge was not measured again (doc/integration.rst, section 3.3).
