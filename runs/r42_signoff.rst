.. ============================================================================
.. r42_signoff.rst : sign-off of run r41's layouts with the tool's mutant row
.. ============================================================================

==========================================================
r42 Sign-off of Run r41's Layouts with the Tool's Mutant Row
==========================================================

1 Run
=====

``signoff run`` was run on run r41's build (the layouts of commit 6c34887, in the
clone that built them) brought to commit 83a4470, which changes no build input: the
grade at 5 threads beside the base at 7, then the ECO at 7, without ``--record``,
from 02:12 to 03:17 UTC on 2026-12-27. The lock check passed in each.

Against run r41b, the row of the mutant bar in signoff/pending starts with 'tool:'
and names what was seen of the sign-off's equivalence proofs (section 3), and
``make survivor-proofs`` holds a proof of mutant 16 (case c16_pend_merged).

2 Verdicts
==========

===========  ==================================================================
Part         Verdict
===========  ==================================================================
Base         SIGNOFF OPEN, 28 passed; open: mutants (24 of 30, 1 proved
             equivalent); not applicable: frozen, antenna, rebuilt, levels, faults
ECO          SIGNOFF OPEN, 29 passed; open: mutants (24 of 30, 1 proved
             equivalent)
Grade        SIGNOFF OPEN, 29 passed; open: mutants (25 of 30, 1 proved
             equivalent, mutant 17 set aside)
===========  ==================================================================

Every other check passed, all gate-level runs and the record of run r41's figures
included. The figures equal run r41's: setup +32.6, +29.7 and +4.3 ps, hold +8.3,
+8.3 and +6.9 ps, 80.1, 80.6 and 49.8 mW for the base, the ECO and the grade.

3 The sign-off's equivalence proofs
===================================

Each mutant's proof is a command beside its log in mutants/proofs. In all three
runs, every proof that runs the sequential engine (``dprove``) is started under
``prlimit --cpu=20``, and each such proof of a sequential change ended with an
empty log: mutants 14, 15, 16, 17 and 27 in the base and the ECO, 14, 15, 16 and 27
in the grade. The same was seen in every sign-off of run r41. A trial on the working
checkout at commit 0826862, the base's configuration with ``patience = 10`` in place
of 3 and ``--only mutants`` (4 min), started its proofs under the same limit and
left the same six survivors (8, 14, 15, 16, 17 and 27). The sign-off's help says that
patience multiplies every tool's time-out. The row of the mutant bar is therefore
the tool's, and the project's own proofs stand in for mutants 16, 17 and 27.

4 Own checks
============

On the RTL and proof cases of commit 8878543, which commit 83a4470 holds unchanged:

- ``make survivor-proofs``: PASS, all 8 cases with the expected outcome, in 4 min at
  4 jobs (doc/verification.rst, section 6.1). c16_pend_merged proved equivalent in
  186 s; c16_pend_merged_free, the same change without its assumptions, found a trace
  at cycle 6. Both cases gave the same outcomes on the grade's RTL.
- ``make survivor-proofs-bad``: the script failed, as it must.
- ``make port-slack`` on run r41's base, after that run: least input setup +47.1 ps
  (``mir_wdat_ready``), least input hold +14.2 ps (runs/excerpts/r41_port_slack.txt,
  doc/integration.rst, section 3.3).

5 Release run of the base
=========================

``signoff run signoff/mfs.toml --release`` ran on the same build and commit at 7
threads, beside the ECO's sign-off, from 03:03 to 03:44 UTC. It ends at SIGNOFF FAIL,
28 passed, failed: mutants (24 of 30), the open row failing as the release bars
require; not applicable: frozen, antenna, rebuilt, levels, faults. No other check
failed under the release bars. It was not run for the ECO or the grade.
