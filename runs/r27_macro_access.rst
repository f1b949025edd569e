.. ============================================================================
.. r27_macro_access.rst : macro port access counts of the workload
.. ============================================================================

===========================================
r27 Macro Port Access Counts, Before Layout
===========================================

1 Question
==========

In run r26 the grade's workload took 84.7 mW at TT, and 63.9 mW of it was the macro
column: 20.9 mW that the limits fix for the eight macros and 43.0 mW from the macros'
Liberty. That Liberty charges 1.345 pJ on each edge of a macro clock pin, whatever the
enables, so each of the 13 pins takes 3.2 mW at 1.2 GHz. The question was how much of
that gating can recover, which reads have no use, and what to expect of the macro
clocks before any layout.

2 Run
=====

``make macro-access RUN=r27`` runs the workload (``+test=workload +seed=1``) at
0.833 ns on the released RTL and on the grade's, with scripts/macro_access.sv bound to
both macro models. At every edge of each macro clock pin it counts the edge, the
enabled cycles, reads and writes, and the reads of a row that the port's output
already holds (the last read of the port, with no write to that row since). The table
is doc/macro_access_4800.rst; its totals are given in the following table, with the
expected clock pin power of the 13 pins (2 x 1.345 pJ per clocked cycle, over the
10,170 cycles of the run).

============================================  ===========  ==========
Macro clocks                                   Clock, mW    Reads
============================================  ===========  ==========
Released RTL, free running                     42.0         55,140
Released RTL, each port gated at its enable    19.6         55,140
Grade's RTL, gated, reads without a use left   4.3          5,230
out
============================================  ===========  ==========

3 Findings
==========

- The map macros read the same row in almost every cycle. Of 7,632 reads of
  ``u_fmap0``, 7,631 were of the row that its output already held: the intake
  reads the maps whenever it holds a request, advancing or not, and the workload's
  lines fall in one 256 MB row of the maps.
- A repair waiting for a command slot re-reads its first row in every cycle: 7,799
  of 9,516 reads of each repair data macro were of the held row.
- Patrol read the repair rows for every background beat taken, though only the
  second copy's compare uses them: of the 1,717 other reads of each repair data
  macro, 864 were left out in the grade.
- The retry table's reads are each used. Its read port is gated by a superset of
  registers (a line waiting in either channel, or a queued or lost tag), which keeps
  its clock on in 3,631 cycles for 1,814 reads.
- Gating alone leaves 19.6 mW of macro clock power, which misses the 60 mW target
  by about 2 mW at run r26's cell power; with the reads left out the expectation is
  about 4.3 mW, so about 47 mW for the workload at TT before any other change.

4 After
=======

The grade's RTL (specification, sections 11.8 and 11.9) was written from these
counts, and its workload passed with the same figures (read issue 4 cycles, 2.000
cycles a line for writes and reads). The sign-off's power of the grade's layout is in
run r29.
