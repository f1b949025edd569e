.. ============================================================================
.. r06_mutants.rst : mutant run after cases against survivors
.. ============================================================================

============================================
r06 Mutant Run After Cases Against Survivors
============================================

1 Run
=====

``signoff run signoff/mfs.toml --only lock,design,bench,mutants`` on the bench of the
commit that adds this record; the RTL is unchanged since r03. Excerpt:
runs/excerpts/r06_mutants.txt.

2 Cases added
=============

Four cases were added for the survivors of r04: ``return_beat_gaps`` (idle cycles
between the beats of a return on both channels), ``read_tags_above_32`` (reads with
tags 32 to 63 in flight), a second part of ``patrol_wrap`` (the lowest base in range
0) and ``online_behind_read`` (a read steered while channel 1 is offline, with the
write that brings it back right behind). The channel model gained a knob for the gap
between return beats, which is 0 by default so earlier runs replay unchanged.

3 Result
========

The "all" draw caught 22 of 30 (bar 26), from 19 in r04 and 20 with the cases added
between the runs. The control draw caught 20 of 20. The eight survivors and why each
is hard to reach at the ports are given in the following table.

======  ==========================================  ==============================================
Mutant  Change                                      Why it survives
======  ==========================================  ==============================================
2       retry always serves channel 1 first         only the order of responses moves, which the
                                                    interface leaves free
8       clock of one return-buffer gate inverted    the entry is loaded half a cycle early but
                                                    never read in that cycle, with no delays
14      repair data read enable stuck at 1          every read is made in the cycle before use
15      pacing synchronizer output inverted         the tick compares the signal with its copy;
                                                    differs only before the first reset
17      retry line-list candidate bit stuck at 1    bites only when two list entries power up
                                                    with their done bit at 0
18      patrol pending bit clear stuck at 1         needs patrol pairs in flight when a channel
                                                    goes offline; the case written for it issued
                                                    none, cause not found yet
24      reset value of patrol's entry number        every use waits for a valid bit that is reset
26      block term for channel 0 going offline      only tags reading copy 1 are blocked, and
                                                    those already carry the other-failed bit
======  ==========================================  ==============================================

4 Found on the way
==================

With random start values (``+verilator+rand+reset+1``) the directed_patrol run fails
on the unmutated RTL, in ``patrol_demand_queue`` and ``patrol_many_lines``. Sign-off
runs the bench from a reset start, so the bench check passes, but gate-level
simulation from random starts is expected to fail the same way. A register on the
patrol path, or the bench, relies on a start value. It is open in signoff/pending.
