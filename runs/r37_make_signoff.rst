.. ============================================================================
.. r37_make_signoff.rst : make signoff of the mended RTL, all three configurations
.. ============================================================================

==================================================
r37 make signoff of the Mended RTL, All Three
==================================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit d570983,
beside the working checkout so that the sign-off's lock check ran, with an empty build
folder. The commit adds to run r36's the grade's driver step (r36, section 2), the
port comparison's reading of unknown base values, and the bench's cases for the
surviving mutants. The run took 2 h 56 min; 40 of its 41 steps passed (runs/excerpts/r37_make_signoff.txt). The lock check passed in every sign-off.

The ECO's sign-off was stopped by the kernel's out-of-memory killer after 405 s, at
its grid check, while the grade's sign-off, both power tables (six timing runs) and a
CI run in another clone ran beside it; the step ``eco-sign-off`` failed for that
reason. ``signoff run signoff/mfs_eco.toml --record`` was run again on the same build
with nothing beside it but the grade's steps, and ``make eco-reset-mtbf`` after it;
those results stand below. Power tables and CI are no longer run beside ``make
signoff``.

2 Verdicts
==========

The verdicts are given in the following table.

===========  ================================================  ============================
Part         Verdict                                           Layout
===========  ================================================  ============================
Base         SIGNOFF OPEN, 27 passed; open: mutants            run r36's, byte for byte
ECO          SIGNOFF OPEN, 28 passed; open: mutants (rerun)    run r36's, byte for byte
Grade        SIGNOFF OPEN, 28 passed; open: mutants            new driver stage against r36
===========  ================================================  ============================

The base's and the ECO's final DEFs equal run r36's, since nothing that builds them
changed. The grade's layout equals r36's up to the driver stage, which now takes the
long test enable net's buffer to BUFx10 and three other drivers a step further.

3 Figures
=========

Worst slack on sign-off's extracted parasitics, with 5% OCV, is given in the
following table.

=======  =====  ===============  ==============  ===============
Part     Mode   Setup SS, ps     Hold SS, ps     Hold FF, ps
=======  =====  ===============  ==============  ===============
Base     func   +29.8            +25.1           +9.1
Base     shift  +741.8           +25.1           +9.1
ECO      func   +22.3            +25.8           +9.5
ECO      shift  +739.4           +25.8           +9.5
Grade    func   +25.4            +25.5           +6.3
Grade    shift  +621.8           +25.5           +6.3
=======  =====  ===============  ==============  ===============

The grade's worst setup path ends at the enable of the mirror's write data output
clock gate (``u_order.g_channel[1].u_wdat_out_gate``). Against release 1.2.1 (run
r35) the grade gains 1.6 ps of setup and 3.4 ps of hold at FF, and its SLVT share
rises from 6.04% to 10.67%.

Every own check passed. The reset step keeps 367.5 ps in the base (3.4e8 years for six
instances), 316.1 ps in the ECO (2.5e6 years) and 414.0 ps in the grade under its bound
(2.7e10 years), and both readings of the grade's bound agree within 0.1 ps. The
grade's ports keep +25.4 ps of input setup at SS (``mir_wdat_ready``) and +11.0 ps of
input hold at FF (``up_req_valid``), and its 13 macro clock gate enables keep at least
+64.9 ps of setup at SS and +80.9 ps of hold at FF. The port comparison of the grade
with the base found all 12 runs identical, 4,572 edges of ``reset_mc`` equal only
where the base's write data payload is unknown with valid low. The scan chains hold at
most 558 flops in the base and 559 in the grade, and all shift. The ECO changed 105
of 73,415 cells (0.14%) beside the 856 banned cells and their 1,712 replacements. The
mutants caught are 25 of 30 and 20 of 20 in control logic in each configuration, the
bar 26; the survivors are 8, 14, 15, 16 and 26 in each (doc/verification.rst,
sections 6 and 7). The bench's new cases fail on release 1.2.1's grade RTL too
(runs/excerpts/r37_released_grade_cases.txt) and pass on the mended grade RTL in its
sign-off's bench check.

Power at TT on the workload is 78.5 mW for the base (SS 75.0, FF 84.3) and 49.4 mW
for the grade (SS 45.8, FF 56.1), against 77.2 and 47.1 mW in release 1.2.1; the
grade's macros take 20.9 mW by the limits and 5.7 mW by Liberty (doc/power_table.rst,
doc/power_table_4800.rst). The workload's map reads of the base fell from 7,632 to
3,887 a macro, since writes and configuration accesses no longer look up the maps
(doc/macro_access_4800.rst).

4 Not run
=========

``signoff run --release`` was not run, since the mutant rows are open. The survivor
proofs ran on the working build (``make survivor-proofs``: m15, m16 and
m24_in_entry_reset equivalent, the three bad cases differ), not in this run.
