.. ============================================================================
.. r17_survivor_proofs.rst : formal proofs of the surviving mutants
.. ============================================================================

=============================
r17 Proofs of the Survivors
=============================

1 Run
=====

``make survivor-proofs`` and ``make survivor-proofs-bad`` in a clean clone of commit
a394cae, with build/ empty, at four proofs side by side. The RTL and the bench are
those of runs r15 and r16, and the mutants are those of the sign-off's draw in those
runs. Excerpt: runs/excerpts/r17_survivor_proofs.txt. The method is in
doc/verification.rst, section 6.1.

2 Why
=====

The bar of 26 of 30 mutants was missed by two after three attempts with new bench
cases (runs r06, r12 and r15). For each of the six survivors the reason that no port
shows it was an argument, checked only by comparing output hashes over the bench's
runs. The sign-off's own proof, which replaces a mutant that it shows to change no
output, replaced none of the six. This run settles three of the arguments by proof, so that
the open row says which survivors no bench can catch.

3 Result
========

The outcomes are listed in the following table.

======  ===============================  ===========  =========  =================
Case    Mutant                           Outcome      Expected   ABC time
======  ===============================  ===========  =========  =================
m16     16, response slot started flag   equivalent   yes        500 s
m24     24, reset value of in_entry      equivalent   yes        0.8 s
m15     15, pacing synchronizer output   equivalent   yes        20 s
m00     0, response start stuck at 0     differs      yes        trace, cycle 4
m19     19, hold_write stuck at 1        differs      yes        trace, cycle 2
m02     2, retry line channel            differs      yes        trace, cycle 4
======  ===============================  ===========  =========  =================

The whole target took 8 min 31 s; the bad cases failed in 10 s, as they must: a
caught mutant expected to be equivalent, and a change whose text is not in the RTL.

Mutants 15, 16 and 24 change no output of their module in any cycle after a reset,
for any inputs and any memory contents, so no bench can catch them. The score stays
24 of 30, as the proofs change neither the bench nor the draw.

4 Also tried
============

- Mutant 26 on mfs_retry alone (tests/survivors_open.toml, with the retry table kept
  as a memory and the steering rule as an assumption): a trace in cycle 4, with inputs
  that the rest of the block never gives. It stays argued.
- A sign-off run of the mutant step with ``patience = 30`` in a copy of
  signoff/mfs.toml under build/ (not committed): the same six survivors, 24 of 30, in
  270 s. Patience does not lengthen the sign-off's proofs of mutants, and the
  committed configuration keeps ``patience = 3``.

5 Not done
==========

- Mutant 8 was not given to the proof: the model times rising edges only, and the
  mutant differs between a falling and the next rising edge.
- Mutant 14 was not given to the proof: it changes a read enable of a memory that the
  proof cuts, and at the block's ports it shows only in the payload that the
  interface leaves undefined.
- The proofs are of one module each (mfs_patrol with the pacing synchronizer for
  mutant 15), not of the block; a proof at the module's outputs implies the same at
  the block's, since the rest of the block sees only those outputs.
