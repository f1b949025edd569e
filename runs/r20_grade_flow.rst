.. ============================================================================
.. r20_grade_flow.rst : the base rebuilt by the flow that serves both grades
.. ============================================================================

==============================================
r20 Base Rebuilt by the Flow of Both Grades
==============================================

1 Change
========

Commit f8696d8 makes the flow serve the 1.1 GHz base and the DDR5-4800 grade. The
constraints take the ``clk_mc`` period from ``CLK_MC_PERIOD``, which the make files
read from the grade's design file and the sign-off configurations set as a mode
variable. The floorplan takes the frozen outline as fixed figures instead of sizing
the core from the netlist. Every settings file ends by loading the grade's file of the
same name, if there is one (flow/settings/grade.tcl), and each stage's hash covers
the grade's settings and its design file. The base's settings and scripts are
otherwise those of run r19.

2 Run
=====

``make synth final gds THREADS=8`` rebuilt the base from synthesis, beside the grade's
first build, in 277 s. Its outputs were compared byte for byte with those of run r19's
clean build (commit 67a73ac).

==============================  ==========================
File                            Against run r19
==============================  ==========================
Synthesized netlist             equal
Floorplan DEF                   equal
Placed DEF                      equal
Final DEF                       equal
==============================  ==========================

The floorplan printed the same outline as before: die 207.360 x 155.520 um, core
201.744 x 151.200 um, margins 2.808 um east and west and 2.160 um north and south,
with the scan netlist and macros at 51.93% of the core.

3 Not done
==========

No sign-off ran on this build; with the final DEF unchanged, the sign-off figures of
run r19 stand. The whole ``make signoff`` runs are r25 (base and ECO) and r26 (grade).
