.. ============================================================================
.. r35_make_signoff.rst : release 1.2.1, make signoff of all three configurations
.. ============================================================================

============================================
r35 Release 1.2.1, make signoff of All Three
============================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit fb952cf,
placed beside the working checkout so that the sign-off found the locked files, with
the build folder empty, built and signed off the base, the ECO and the grade with
every own check of each, in one run of 3 h 39 min at 8 threads: 42 of 42 steps
passed (runs/excerpts/r35_make_signoff.txt). The lock check ran in all three
sign-offs and passed. After the run, ``make power-table GRADE=mfs_4800 RUN=r35`` ran
on its outputs in the same clone.

2 Verdicts
==========

The verdicts are given in the following table.

===========  ===============================================  ===========================
Part         Verdict                                          Layout
===========  ===============================================  ===========================
Base         SIGNOFF OPEN, 27 passed; open: mutants           release 1.0's, byte for byte
ECO          SIGNOFF OPEN, 28 passed; open: mutants           release 1.0's, byte for byte
Grade        SIGNOFF OPEN, 28 passed; open: mutants           run r34b's, byte for byte
===========  ===============================================  ===========================

``make released`` compared the base's synthesis netlist, final netlist and DEF and the
ECO's final netlist and DEF with run r25's sums, and all five are equal. The grade's
synthesis netlist is release 1.2's (run r30's) byte for byte, and its final DEF is run
r34b's. The base's and the ECO's figures equal run r31's, so runs/signoff.csv is
unchanged for them; the grade's moved and were recorded with ``--record``.

3 The grade
===========

The grade's figures are given in the following table, against release 1.2 (run r31).

=======================================  ====================  ====================
Item                                     Release 1.2, r31      Release 1.2.1, r35
=======================================  ====================  ====================
Setup at SS, func                        +26.4 ps              +23.8 ps
Hold at SS, both modes                   +9.6 ps               +17.3 ps
Hold at FF, func and shift               +2.7 ps, +1.5 ps      +2.9 ps, +2.9 ps
Electrical, 320 ps on every pin          pass                  pass
Power at TT, workload                    47.2 mW               47.1 mW
IR drop VDD, VSS                         0.44%, 0.76%          0.44%, 0.81%
Clock slew at TT, any tree pin           49.4 ps               47.8 ps
Macro pins from the flip-flops' mean     5.7 ps                21.0 ps
Least gate enable setup at SS            +96.6 ps              +65.0 ps
Hold buffers                             3,560                 3,810
SLVT share                               10.28%                6.04%
Worst input setup (``mir_wdat_ready``)   +26.4 ps              +34.6 ps
Views against flat timing                7.6 ps                7.8 ps
Mutants                                  25 of 30              25 of 30
Reset step 1, resolution time            180.9 ps              344.9 ps
Reset step MTBF, six instances           5.3 years             3.6e7 years
=======================================  ====================  ====================

The run r31 port figure is ``make port-slack`` with the parasitics read first (run
r33). Every loss against release 1.2 comes from the new placement, which the bound
started at the floorplan (run r34): the worst setup path is now the resilver pacing
count in the patrol unit, +23.8 ps, which has no part in the five paths of the
bound; the least gate enable setup, at the read gate of ``u_rdat0``, fell from
+96.6 to +65.0 ps and was not traced further; the macro clock pins lie up to 21.0 ps from the mean,
within the 45 ps of the plan; and the VSS drop rose by 0.05 points, its worst point
now a clock buffer at (31.59, 9.18) um, near the retry macro. Hold at FF, setup at
the ports and the SLVT share improved.

Every own check of the grade passed: the four-state run, the port comparison with the
base (12 of 12 runs identical), the scan shift through all 36 chains, the final layout
check, the clock report, the hold count, no banned cell, the base's outline, pins and
macros, the reset step check with both readings of the bound equal (0.0 ps) and its
bad cases, the port slack and the 13 gate enables.

4 Reset step of every configuration
===================================

===========  ===============  ===============  =========================
Part         Resolution time  Bound            MTBF, six instances
===========  ===============  ===============  =========================
Base         494.8 ps         none             6.8e13 years
ECO          467.1 ps         none             4.8e12 years
Grade        344.9 ps         533 ps           3.6e7 years
===========  ===============  ===============  =========================

5 Open
======

- The mutant rows of all three configurations (signoff/pending), as before.
- Hold at FF of the grade, +2.9 ps, limited by repairing only failing ends (run r34).
- The final stage's port slack lies up to 14.9 ps under sign-off's at the west ready
  input, from the router's extraction (run r34).
