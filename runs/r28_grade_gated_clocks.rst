.. ============================================================================
.. r28_grade_gated_clocks.rst : first layout and sign-off of the gated grade
.. ============================================================================

======================================================
r28 and r29 Grade with Gated Macro Clocks, to Sign-off
======================================================

1 Runs
======

Run r28 built the grade from its patched RTL (specification, sections 11.8 and 11.9)
with ``make GRADE=mfs_4800 synth place cts final gds`` at 8 threads, on the commits
from 11bbd5d to b80564f, which hold the RTL patch, the 320 ps maximum transition
(L-11), the tree stage's macro gates (DR-21, DR-22) and the second constraint read on
wires (L-10). The grade's setup margins were still 13 ps on global routes and 8 ps on
extracted wires. Run r29 is ``signoff run signoff/mfs_4800.toml`` on that layout, and
the grade's own checks ran beside it.

2 Clock tree
============

The tree stage took the 13 gates' clock pins off the tree, gave each gate ICGx5,
stood it beside its macro pin and hung the gates of each macro on a buffer of their
own::

    cts: 13 macro clock pins taken off the tree
    cts: mean clock arrival at 18740 flops of clk_mc 352.9 ps
    cts: u_repq.u_rdat0.u_macro/rclk      on clknet_leaf_19_clk_mc arrives at 352.3 ps, -0.6 ps from the flops' mean
    cts: u_steer.u_fmap1.u_macro/clk      on clknet_leaf_27_clk_mc arrives at 357.1 ps, +4.2 ps from the flops' mean

On the final layout (``make clock-report GRADE=mfs_4800``) the macro pins lie within
5.8 ps of the flip-flops' mean at SS, and the largest slew of the tree at TT is
49.2 ps, at the root buffer's input; no sink, the macro pins behind their gates among
them, is over 36.4 ps at TT.

3 Results
=========

The figures of run r29 against run r26 are given in the following table. The macro
power is the limits' 20.9 mW and the Liberty's part, which the gates took from 43.0
to 5.2 mW.

======================================  ==================  ==================
Item                                    Run r26             Run r29
======================================  ==================  ==================
Sign-off verdict                        OPEN (mutants)      FAIL (record), OPEN
                                                            (mutants)
Setup at SS, func                       +10.2 ps            +26.4 ps
Hold at FF                              +6.8 ps             +4.6 ps
Power at TT, workload                   84.7 mW             47.3 mW
Macros, fixed and Liberty               20.9 + 43.0 mW      20.9 + 5.2 mW
Clock, flip-flops, logic, leakage       5.5, 8.9, 6.3, 1.1  5.9, 9.0, 6.3, 1.1
IR drop VDD, VSS                        1.10%, 1.93%        0.44%, 0.76%
Clock slew at TT, any tree pin          56.6 ps             49.2 ps
Macro offset from the flops' mean, SS   28.5 ps             5.8 ps
Hold buffers                            4,150               3,560
SLVT share                              10.4%               10.5%
Logic cells, sign-off's count           51,648              51,890
Mutants                                 24 of 30, 20 of 20  25 of 30, 20 of 20
======================================  ==================  ==================

The sign-off passed every check but two. The record check failed because the power
moved from the 84.705 mW recorded for run r26 to 47.25 mW; the release run records
the new figures with ``--record``. The mutant row is the grade's own draw
(doc/verification.rst, section 7). Electrical passed in both modes at every corner
with the design-wide 320 ps transition, with the kit's SIMPLE cells now held to it.

The IR drop fell with the power of the macros, not with the grid: the macros' clock
pin power had been drawn at the macros, and the repair data macros, where the worst
drop lay, each had two free-running clock pins.

Every own check of the grade passed: the four-state run, the scan shift through all
36 chains (at most 537 flops), the final layout check, the clock report, the hold
count, no banned cell, the base's outline, pins and macros, and equivalence of the
placed netlist with the grade's RTL.

4 Failed on the way
===================

- The scan chain trace failed on its first run: it required every clock gate's test
  enable to come from ``test_mode``, and the macro gates' are tied low by design. The
  trace now requires a gate that clocks macros alone to have its test enable tied low
  (scripts/scan_shift.py), and a new bad case ties a register gate's test enable low.
- The equivalence check of the grade stopped with an unusable library: its job named
  the run-time kit's Liberty by a relative path, which the check's own folder does not
  see. The job now names its libraries by absolute path.
