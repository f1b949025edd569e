.. ============================================================================
.. r40_make_signoff.rst : make signoff with the grade's gate fix and reset bounds
.. ============================================================================

=====================================================
r40 make signoff with the Gate Fix and Reset Bounds
=====================================================

1 Run
=====

``THREADS=12 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit 51047bc,
beside the working checkout, with an empty build folder. Against run r39 the commit
adds the grade's clock gate settings (commit 15a0b2c) and the bound of 300 ps on the
paths out of reset step 1 in the base and the ECO (commit 51047bc). The run took
1 h 21 min; 38 of its 41 steps passed (runs/excerpts/r40_make_signoff.txt). The lock
check passed in every sign-off.

The verdicts are given in the following table.

===========  ====================================================  =============================
Part         Verdict                                               Failed step
===========  ====================================================  =============================
Base         SIGNOFF FAIL, 27 passed; failed: gatesim (1 of 24)    ``sign-off``
ECO          SIGNOFF FAIL, 28 passed; failed: gatesim (1 of 24)    ``eco-sign-off``
Grade        SIGNOFF PASS, 29 passed                               ``handoff-grade``
===========  ====================================================  =============================

2 Figures
=========

Worst slack on sign-off's extracted parasitics, with 5% OCV, is given in the
following table.

=======  =====  ===============  ==============  ===============
Part     Mode   Setup SS, ps     Hold SS, ps     Hold FF, ps
=======  =====  ===============  ==============  ===============
Base     func   +15.9            +27.3           +8.8
Base     shift  +732.2           +27.3           +8.8
ECO      func   +27.5            +27.4           +9.0
ECO      shift  +728.8           +27.4           +9.0
Grade    func   +4.1             +14.0           +2.6
Grade    shift  +674.4           +14.0           +2.6
=======  =====  ===============  ==============  ===============

The grade's tree moved 160 register clock gates and their enable drivers followed, 205
register gates took ICGx1_ASAP7_75t_SL, and four flops at failing setup ends after
routing took their SLVT flavour (two of the write data room counter, two of the
mirror's write tracker). Its worst setup path now ends at the tracker
(``mir_wdat_ready``, +4.1 ps), and the gate enable of run r39's miss has met. The
grade takes 49.2 mW at TT on the workload, its SLVT share is 10.70%, and its 13 macro
clock gate enables keep at least +58.6 ps of setup at SS and +80.8 ps of hold at FF.

Under the new bound the reset step keeps 418.8 ps in the base (4.6e10 years for six
instances), 392.0 ps in the ECO (3.6e9 years) and 407.5 ps in the grade (1.4e10
years). The base's setup fell from +30.1 ps in run r39 to +15.9 ps, on a different
path (``mir_wdat_ready`` to a write data read pointer). The ECO changed 221 of
74,675 cells (0.30%) beside the 1,055 banned cells and their 2,110 replacements. The
mutant check passed in all three (26 of 30, 20 of 20 in control logic). The grade's
ports equal the base's in all 12 runs.

3 Failures
==========

Gate-level random seed 1 of the base's and the ECO's final netlists failed at the
same read: read id 25, accepted at cycle 6996, reaches its command on channel 0 at
cycle 7001, 5 cycles, and the read issue probe finds no reason for it. The command
port was idle at cycle 6999 and took the mirrored write of line 0x76 (accepted at
6995) at 7000, so the write itself was a cycle late. An earlier read of line 0x76
returned clean at about cycle 6962 and was answered at 7002, with ``up_rsp`` busy
in between. The probe ends a read's hold of a later write of its line at the read's
return on the channel port. In the RTL the retry table decides a return, and ends the
hold (specification 3.1), when the return's beats leave the return buffer for a free
response slot (``pri_beat_ready`` in mfs_rsp needs one), which comes later while the
response slots are full. The read then waited behind a held write, a listed case of
specification 3.2, and the probe misjudged it. That reading of the RTL was not
confirmed by a trace of the block's signals. The gate-level runs' traffic differs from the RTL's (959, 1,024
in run r39 and 1,157 on the synthesis netlist, against 1,394 reads measured on the
RTL), so this sequence has not been run on the RTL, whose random runs pass; the
netlists are equivalent to the RTL by sign-off's equivalence check. Both runs are now
pending rows.

``handoff-grade`` failed in its comparison of timing models with flat timing: the
hold slack of ``pri_wdat_ready`` at SS is 15.2 ps lower in the model than flat,
against a tolerance of 15.0 ps. The model errs on the safe side. The largest input
hold differences of the base's and the ECO's models at SS were 8.5 and 4.0 ps; the
grade's was 11.5 ps in run r39.

4 Sign-off again with the pending rows (r40b)
=============================================

After the rows of the two gate-level runs were added to signoff/pending,
``signoff run signoff/mfs.toml`` and ``signoff run signoff/mfs_eco.toml`` were run
again on this run's build from commit 3bc5d7d, which changes no build input, side by
side at 6 threads each and without ``--record``. Both ended at SIGNOFF OPEN, the base
with 28 checks passed and the ECO with 29, with only the gate-level check open (23 of
24 runs, the same failure).

5 Not run
=========

``signoff run --release`` was not run, since two configurations failed. The power
tables and the macro access table were not made again from this layout; the README
says which run made each. The units pictures (runs/img) were made from this run's
placed layouts after it (``make flow-image``). CI was run after it, alone.
