.. ============================================================================
.. r26_grade_signoff.rst : make signoff of the DDR5-4800 grade
.. ============================================================================

=========================================
r26 make signoff of the DDR5-4800 Grade
=========================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 SIGNOFF_PARTS=grade make signoff`` on a clean clone of
commit 260efeb, with an empty build folder, took 6,081 s (1 h 41 min). It built the base to GDS
(for the grade's frozen slot), the updated kit and the grade, ran the grade's own
checks and hand-off views, and signed the grade off with signoff/mfs_4800.toml. The
base's final DEF came out byte for byte that of runs r19 and r25. Excerpt:
runs/excerpts/r26_grade_signoff.txt.

2 Settings since run r23
========================

The grade's settings of runs r22 and r23 did not hold together. The layouts that led
to those of commit 260efeb are given in the following table, each signed off with
``--only slack,electrical`` (and ``power,ir`` for the last), in ps.

==================================================  ========  =======  ===========  ========
Layout                                              Setup SS  Hold FF  Slew, SS     Clock TT
==================================================  ========  =======  ===========  ========
Working build, rebuilt from the grid stage          -4.1      +6.5     7 pins over  56.6
Clean rebuild, settings of runs r22 and r23         -4.7      +6.2     pass         56.6
Setup margins 13 ps on global routes, 8 ps after    +5.4      +7.2     pass         n/r
extraction
Buffer after the strongest OR4 on four macro        +4.7      +7.2     pass         65.0
enables
Macro clock buffers beside their tree net           +10.2     +6.8     pass         56.6
==================================================  ========  =======  ===========  ========

- The working build had been rebuilt from the grid stage, and the drive stage applied
  the slew list of the layout before it: a stage writes its DEF before its database,
  and the rule that made the list depend on that DEF had no recipe, so make kept the
  old list. The drive stage then resized cells that no longer drove those nets, and
  seven pins stayed over 320 ps (``rebuffer694/A`` at 370.3 ps). A clean build is not
  affected. Every stage's DEF and netlist are now dated anew after its database
  (commit 25ca27e).
- The clean rebuild missed setup on ``up_rsp_ready`` to ``u_rsp.imm_ready`` by 4.7 ps,
  with a 38.8 ps hold buffer from the clock tree stage in the path. The stages read
  the constraints before any wire exists and see the input ports about 8 ps more
  kindly than sign-off (run r23), and the repair on extracted wires stopped at 0.8 ps
  in its own view. The grade's setup repair keeps 13 ps on global routes and 8 ps on
  extracted wires.
- The drive stage found no stronger cell for an OR4x2 that drives the read enables of
  the four repair data macros (351.7 ps on the flow's extraction); it now puts a
  BUFx6f after such a driver.
- The clock report of that layout failed at TT: one tree net took the buffers of
  ``u_rsv``, ``u_fmap0`` and ``u_fmap1``, up to 30 um away, and the slew at their inputs
  reached 65.0 ps. A reach of 15 um put ``u_fmap0`` 47.1 ps from the flip-flops'
  mean at the tree stage, over the 45 ps rule, and was dropped. The buffers now
  stand beside their tree net and drive the wires to their macros (56.6 ps).

The base is not affected: its drive stage has no driver without a stronger cell, and
the macro buffers' new place is a setting that the base leaves off.

3 Result
========

``make signoff`` ended with "12 passed, 0 failed" and exit 0. The grade's sign-off
(4,462 s) gave SIGNOFF OPEN: 28 checks passed, and only the mutant score is open, 24
of 30 against a bar of 26 and 20 of 20 in control logic, with the same six survivors
as the base (signoff/pending). runs/signoff.csv holds its figures as the run recorded
them. The grade's main figures are given in the following table.

======================================  ===========================================
Figure                                  Run r26
======================================  ===========================================
Setup at SS                             +10.2 ps, ``mir_wdat_ready`` to
                                        ``u_order.g_channel[1].wdat_fill[0]``
Hold at SS, FF                          +26.5 ps, +6.8 ps
Shift mode setup at SS                  +629.6 ps
Slew at SS, worst                       0.279 ns at ``rebuffer991/A`` (13 of 13 pass)
Clock slew at TT, register pins         29.8 ps
Port registers from the mean            12.7 ps at SS (mean 338.2 ps)
Static drop VDD, VSS                    1.10%, 1.93% at ``u_rdat0``
Power at TT, workload                   84.7 mW
Cells, sign-off's count                 51,648 (synthesis 51,776)
Bench                                   read issue 4 cycles, 2.000 cycles a line
                                        for writes and reads, at 0.833 ns
Gate-level simulation                   24 of 24 runs, synthesized and final
Coverage                                98.9% of lines, 98.6% of branches
DRC, LVS, routing, equivalence          pass
Frozen slot, die area                   0 changes; 32,248.6 um2
======================================  ===========================================

Every own check of the grade passed in the run: IR feed points, four-state reset run
at 0.833 ns, scan shift through all 36 chains, final layout (SLVT 10.4%, outline,
utilization 56.4%, reserved M7 tracks, layers, pins, macros), clock tree at SS, TT
and FF (56.6 ps at TT, macros within 28.5 ps of the flip-flops' mean), hold buffers
(4,150), no banned cell in the DEF or the netlist, and the base's outline, pins and
macros. The grade's views passed the corner check, and their timing models lay within
6.4 ps of flat timing on every data port bit. The base's final DEF is byte for byte
that of runs r19 and r25, and the grade's is that of the working build of section 2.
``signoff run --release`` was not run, since the mutant row is open.

4 Figures beside the run
========================

The layout of the last row of section 2 was built in the working build from the same
settings, and its final DEF is byte for byte that of this run. The port slack by edge
(``make port-slack``), the power table (``make power-table RUN=r26``), the clock report,
the hold-buffer count and the reset step's failure rate (``make reset-mtbf``) of the
specification and the integration notes were made on it, with the parasitics and
timing of its ``--only slack,electrical`` sign-off run.

The port slack by edge is given in the integration notes, section 11.2 (worst input
setup +11.0 ps at ``mir_wdat_ready``, worst input hold +10.0 ps), and the power table
in section 11.4 (SS 81.4, TT 84.7, FF 90.7 mW, shift 23.9 mW as an estimate). The reset
step's resolution time is 269.8 ps, and six instances keep an MTBF of 2.7e4 years at
the estimated tau of 10.4 ps (specification, section 11.7).

5 Not done
==========

The base's and the ECO's sign-offs were not repeated in this run; run r25 holds them
on commit 836b81a, and the commits between change neither the base's nor the ECO's
layout (the base's final DEF of this run equals that of r25). No single ``make
signoff`` ran all three configurations on commit 260efeb. The shift power is not
signed off, and the macros' timing and power rest on typical views.
