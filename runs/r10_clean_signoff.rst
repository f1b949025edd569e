.. ============================================================================
.. r10_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

============================================
r10 make signoff from a Clean Checkout
============================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit cee65c2, with an
empty build folder: synthesis to GDS (321 s), the IR feed point check, ``signoff run
signoff/mfs.toml --record`` in both modes (4,180 s, 3,400 of them in the constraint
audit of the routed design), then the project's own checks. runs/signoff.csv holds the
figures that this run recorded (written by signoff). Excerpts:
runs/excerpts/r10_signoff.txt and runs/excerpts/r10_make_signoff.txt.

2 Result
========

Verdict SIGNOFF FAIL: 24 checks passed, 5 were not applicable, and the failing ones
are given in the following table. ``exceptions`` and ``record`` failed only because
their pending rows were still in place: both passed.

===========  ==================================================  ==========================
Check        Figure                                              Next
===========  ==================================================  ==========================
electrical   1 pin at 0.336 ns, limit 0.32: synthesis had        the buffers of constants
             buffered the scan outputs' constant and shared its  go before the tie repair
             net with 13 macro inputs; the tie repair saw one    (commit acf7db9)
             load
ir           VSS 2.03% (14.2 mV) at u_repq.u_rdat0 on the        open (run r09)
             south edge; VDD passes
mutants      23 of 30 (bar 26), 20 of 20 in control logic        open
===========  ==================================================  ==========================

Figures: 51,680 cells after synthesis (51,536 logic cells), 18,725 registers; 72,845
placed cells at 58.4% of the core; 617,961 um of wire, 769,934 vias, 0 router
violations, 0 DRC markers beyond a stock block's; setup +53.2 ps (func, SS) and
+756.4 ps (shift, SS); hold +23.3 ps at SS and +4.7 ps at FF; clock skew 22.9 ps,
port registers within 9.3 ps of the mean arrival, clock slew 28.5 ps at the
registers; power 76.5 mW at TT with 58.5 mW in the macros; coverage 98.9% of lines
and 98.6% of branches. Bench figures 4, 2.000 and 2.000.

3 Own checks
============

All passed: four-state reset run; scan shift through 36 chains (18,721 flops, 2 to
536 a chain); final layout (SLVT 5.01%, core and die 4:3, 58.42% utilization, no
signal shape on a reserved M7 track, 10,546 supply landings all clear of them); clock
tree (largest slew at any tree pin at TT 45.5 ps, flop skew 23.0 ps at SS, port
registers within 8.6 ps of the mean); 12,044 hold buffers, 57 of them in front of 23
of 1,124 macro inputs. Kit update: 658 banned instances; setup WNS at SS +56.0 ps at
the kit's capacitance and +43.5 ps at 12% more on M1 to M7, hold at FF +7.5 and
+7.4 ps. The whole of make signoff took 83 minutes and ended 8 passed, 1 failed (the
sign-off step).

4 After the run
===============

Commit acf7db9 and the next remove the constants' buffers and widen the macros' M5
straps. A check of commit 0ed5def (``--only power,ir,electrical`` on a clean clone)
then showed 3 other pins at 0.338 ns, on a net of a small buffer that timing repair
had spread over 90 um; the placer's timer does not see its wire slew (OpenSTA reads
352 ps on the same extracted wires, the placer's repair finds no fault there, even
against a 260 ps limit). A trial that cut every wire over 50 um after timing repair
made the design worse (setup -46 ps, 388 ps on the scan enable tree) and was dropped.
The repair stage on extracted wires keeps 20% of the slew limit in hand (commit of
this record); the three pins stay open.
