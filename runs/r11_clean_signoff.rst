.. ============================================================================
.. r11_clean_signoff.rst : make signoff of the landing commit
.. ============================================================================

=========================================
r11 make signoff of the Landing Commit
=========================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 06fd5f1, with an
empty build folder, started at the end of the session of run r10. runs/signoff.csv
holds the figures that this run recorded (written by signoff). Excerpts:
runs/excerpts/r11_signoff.txt and runs/excerpts/r11_make_signoff.txt.

2 Result
========

Verdict SIGNOFF OPEN: 26 checks passed, 6 were not applicable (the record among them,
as the run wrote it), and two are open, both on the pending list: electrical (3 pins
at 0.338 ns against 0.32 ns at SS, on the net of ``rebuffer574``, whose loads timing
repair spread over 90 um) and mutants (23 of 30, bar 26; 20 of 20 in control logic).
make signoff ended 9 passed, 0 failed: the sign-off step exits 0 on OPEN.

The grid of r09's last attempt meets the drop limit at the bumps of the worst offset:
VDD 1.06%, VSS 1.89%. DRC, LVS, equivalence, crossings and gate simulation pass.

Figures: 69,981 placed cells at 57.6% of the core; 617,533 um of wire and 754,716
vias; setup +41.3 ps (func, SS) and +757.7 ps (shift, SS); hold +25.3 ps at SS and
+7.4 ps at FF; clock skew 24.8 ps, port registers within 9.8 ps of the mean arrival,
clock slew 32.2 ps at the registers; power 76.4 mW at TT.

3 Own checks
============

All passed: SLVT 5.73%; largest clock tree slew at TT 44.7 ps; 8,920 hold buffers,
162 of them in front of 63 of 1,124 macro inputs and 5,467 in front of scan inputs;
scan shift through all 36 chains. Kit update: setup WNS at SS +43.8 ps at the kit's
capacitance and +38.0 ps at 12% more on M1 to M7; hold at FF +8.6 and +8.8 ps; 658
banned instances.
