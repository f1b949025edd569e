.. ============================================================================
.. r31_make_signoff.rst : release 1.2, make signoff of all three configurations
.. ============================================================================

==========================================
r31 Release 1.2, make signoff of All Three
==========================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit 5319c06, with
the build folder empty, built and signed off the base, the ECO and the grade with every
own check of each, in one run of 3 h 23 min at 8 threads (runs/excerpts/r31_make_signoff.txt). The clone lay outside the workplace, where
no copy of the locked files could be found, so the sign-off's lock check had nothing to
compare in this run (N/A); it passed in the working checkout on the same lock (runs r29
and the CI run below). CI (.ci/run) passed 14 of 14 steps in a clean clone of the same
commit with an empty HOME, in 26 min at 4 threads beside this run.

After it, on its outputs: ``make power-table GRADE=mfs_4800 RUN=r31``, and ``make
port-slack`` and ``make gate-enables`` of the grade on its sign-off's parasitics. The
reset step's failure rate was taken on run r30's layout, whose final DEF this run
rebuilt byte for byte.

2 Verdicts
==========

The verdicts are given in the following table.

===========  ===============================================  ===========================
Part         Verdict                                          Layout
===========  ===============================================  ===========================
Base         SIGNOFF OPEN, 26 passed; open: mutants           release 1.0's, byte for byte
ECO          SIGNOFF OPEN, 27 passed; open: mutants           release 1.0's, byte for byte
Grade        SIGNOFF OPEN, 27 passed; open: mutants           run r30's, byte for byte
===========  ===============================================  ===========================

``make released`` compared the base's synthesis netlist, final netlist and DEF and the
ECO's final netlist and DEF with run r25's sums, and all five are equal. The base's and
the ECO's figures equal run r25's (setup +38.6 and +24.9 ps, hold +5.7 and +7.3 ps at
FF, power 77.2 and 77.7 mW), so runs/signoff.csv is unchanged for them.

3 The grade
===========

The grade's figures are given in the following table, against release 1.1 (run r26).

=======================================  ====================  ====================
Item                                     Release 1.1, r26      Release 1.2, r31
=======================================  ====================  ====================
Setup at SS, func                        +10.2 ps              +26.4 ps
Hold at FF, func and shift               +6.8 ps               +2.7 ps, +1.5 ps
Power at TT, workload                    84.7 mW               47.2 mW
Macros: limits' part, Liberty part       20.9, 43.0 mW         20.9, 5.2 mW
IR drop VDD, VSS                         1.10%, 1.93%          0.44%, 0.76%
Clock slew at TT, any tree pin           56.6 ps               49.4 ps
Macro pins from the flip-flops' mean     28.5 ps               5.7 ps
Least gate enable setup at SS            n/a                   +96.6 ps
Hold buffers                             4,150                 3,560
SLVT share                               10.4%                 10.28%
Worst input setup (``mir_wdat_ready``)   +11.0 ps              +27.2 ps
Views against flat timing                6.4 ps                7.6 ps
Mutants                                  24 of 30              25 of 30
Reset step MTBF, six instances           2.7e4 years           5.3 years
=======================================  ====================  ====================

Every own check of the grade passed: the four-state run, the port comparison with the
base (12 of 12 runs identical), the scan shift through all 36 chains, the final layout
check, the clock report, the hold count, no banned cell, and the base's outline, pins
and macros. The grade's sign-off recorded its new figures in runs/signoff.csv with
``--record``.

4 Open
======

- The mutant rows of all three configurations (signoff/pending), as before.
- The reset step of the grade keeps 180.9 ps of resolution time, an MTBF of 5.3 years
  for six instances against the 1,000 years of specification 6.3 (row
  ``mfs_4800_reset_mtbf`` in signoff/pending). Run r32 tried the fix outside the
  repository.
- Hold at FF is the grade's thinnest margin: +2.7 ps in the functional mode and +1.5 ps
  in shift, and +2.8 ps at the input
  ``up_wdat_data[242]``.
- ``signoff run --release`` was not run on any configuration, since the mutant rows
  are open and it allows nothing open.
