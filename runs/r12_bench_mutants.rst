.. ============================================================================
.. r12_bench_mutants.rst : mutant run after the pacing and output edge checks
.. ============================================================================

==========================================================
r12 Mutant Run After the Pacing and Output Edge Checks
==========================================================

1 Run
=====

``signoff run signoff/mfs.toml --only design,bench,mutants -j 4`` and, with its own
output folder, ``--only coverage -j 4``, both on the bench of commit 82cf775. The RTL
and the mutant draw are those of run r11. Excerpt: runs/excerpts/r12_bench_mutants.txt.

2 Changes to the bench
======================

Two checks were added for the survivors of r11. Every output must change only in the
time step of a rising ``clk_mc`` edge (for mutant 8). Patrol pairs must come exactly
one interval of ticks apart, within one cycle, at PACE 0 after the resets of the
reset_ref and reset_random runs, and at PACE 1, 2, 3 and 5 and across a minimum
rst_ref_n in the new case ``pacing_intervals`` (for mutant 15). Both checks were seen
to fail on broken RTL (``make bench-cases``, doc/verification.rst, section 5). The
interface now states that the payload of an output whose valid is low is not
defined, and that the order of responses of both channels is free also for lines
that complete in one cycle (mutant 2).

3 Result
========

The score is unchanged, as the following table shows. All 12 runs pass in the
sign-off simulator and in the four-state simulator.

===================  ================  ================
Item                 r11               r12
===================  ================  ================
All modules          23 of 30          23 of 30
Control logic        20 of 20          20 of 20
Lines, branches      98.9%, 98.6%      98.9%, 98.6%
Bench runs           12 pass           12 pass
===================  ================  ================

The seven survivors (2, 8, 14, 15, 16, 24, 26) stay. For each, doc/verification.rst,
section 6, gives why no port shows it. A one-off comparison of a hash of every output
at every ``clk_mc`` edge, between the RTL and hand-made copies of the mutants, found
no difference for 8, 15, 16, 24 and 26 in all 12 runs, and for 14 a difference only
in the write data payload while write data valid is low. Mutant 2 changes only the
order of responses, which the interface leaves free. The bar of 26 is not reached,
and the row mfs:mutants:all stays in signoff/pending.

Not run: gate-level simulation and the full sign-off.

The output timing check (every output changes only in the time step of a rising
``clk_mc`` edge) caught no mutant here. It failed the gate-level runs of run r13 ("an
output changed 0.043 ns after the rising edge") and was withdrawn after that run, on
a wrong cause, since restored: its port list held ``scan_out``, which moves on
``clk_ref`` edges in the stitched netlist (run r13's record gives the cause).
