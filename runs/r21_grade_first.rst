.. ============================================================================
.. r21_grade_first.rst : first layout of the DDR5-4800 grade
.. ============================================================================

=========================================
r21 First Layout of the DDR5-4800 Grade
=========================================

1 Run
=====

``make GRADE=mfs_4800 synth final THREADS=8`` on commit 55428a8 built the grade from
the released RTL on the updated kit, with the base's settings throughout, into
build/mfs_4800. Synthesis read the constraints at 0.833 ns and reported the clock met
by its layout estimate with 4 ps to spare (51,784 cells, 18,725 registers, against
51,688 cells at 0.909 ns). The grade's sign-off configuration then ran every timing
and layout group that needs no gate-level simulation:
``signoff run signoff/mfs_4800.toml --only lock,slack,electrical,clocks,sdc,constrained,exceptions,frozen,placement``,
and ``--only power,ir`` beside it. Excerpt: runs/excerpts/r21_grade_first.txt.

2 Result
========

Every timing group passed at 0.833 ns, so none of the plan's setup levers was
needed beyond what synthesis and repair chose at the shorter period. The frozen slot
held: outline, ports, pins and pin order equal the base's final DEF.

=============================================  ================  ================
Figure                                         Base, run r16     Grade, run r21
=============================================  ================  ================
Period                                         0.909 ns          0.833 ns
Setup at SS, worst                             +38.6 ps          +16.7 ps
Hold at FF, worst                              +5.7 ps           +7.0 ps
``up_rsp_ready`` input setup at SS             +41.0 ps          +42.6 ps
Worst east input setup at SS                   n/a               +23.8 ps
SLVT / LVT / RVT share                         5.5 / 9 / 85%     7.45 / 12.5 / 80%
Clock slew at TT, worst tree pin               44.8 ps           53.8 ps
Static IR drop, VDD / VSS                      1.06 / 1.91%      1.16 / 2.08%
Power at TT, workload                          77.2 mW           84.7 mW
=============================================  ================  ================

The plan expected ``up_rsp_ready`` at about -49 ps from the released layout scaled to
0.833 ns on the updated kit. The grade was synthesized and repaired for 0.833 ns,
and its ``up_rsp_ready`` path came out about 90 ps better than that estimate, so the
port deficit of the plan did not appear. The worst setup path is an east data input,
``mir_ret_data[31]`` to ``u_rdec_mir.input_data[31]``, whose 214 ps from pin to
flip-flop are a port buffer and five hold buffers (196 ps at SS); item L-8 takes this
up. The worst pin of the clock tree at TT is a macro clock buffer's output,
``clkbuf_macro_2/Y``, within the 60 ps limit.

The VSS drop failed at 2.0784%, as the plan's review predicted (DR-17). Run r22
takes the grid change that it calls for.

3 Not done
==========

Gate-level simulation, equivalence, DRC, LVS, coverage and mutants were not run on
this layout. The clock tree, final layout and scan shift checks of the project were
run by hand on it and passed; they are rerun in ``make signoff``.
