.. ============================================================================
.. r22_grade_grid.rst : supply grid of the grade against the drop at 1.2 GHz
.. ============================================================================

=================================================
r22 Supply Grid of the Grade at 1.2 GHz
=================================================

1 Runs
======

Each attempt rebuilt the grade from the grid stage in a build folder of its own
(``make GRADE=mfs_4800 FLOW_DIR=FOLDER final gds THREADS=6``) and ran
``signoff run signoff/mfs_4800.toml -D flow=FOLDER --only power,ir``, with the
feed points of the worst bump offset, which the grade's M9 straps leave where the
base's are. Excerpt: runs/excerpts/r22_grade_grid.txt.

2 Attempts
==========

The drop is the largest static drop of each rail, in percent of 0.7 V, with the
workload's power at TT and the macros at 3.3 and 2.2 mW.

=======  ===============================================  =======  =======  ========
Run      Macro M5 straps                                  VDD      VSS      Power
=======  ===============================================  =======  =======  ========
r21      0.216 um at 0.768 um a rail (the base's)         1.16     2.08     84.7 mW
grid1    0.312 um at 0.768 um, the least wide spacing     1.17     2.08     84.6 mW
grid2    0.12 um at 0.384 um, the least wide spacing      1.10     1.93     84.8 mW
=======  ===============================================  =======  =======  ========

3 Diagnosis
===========

The worst point is ``u_rdat0`` in both runs that failed. The sign-off's voltage map of
r21 showed the cells beside the macro at 8 to 10 mV, while the macro read 14.5 mV, so
about 5 mV lay between the macro's supply pins and the grid around it, and the rest
in the M9 straps that carry the current 20 um north to the ground pads. The macro's
VSS pins are M4 stripes 0.096 um wide, one every 1.536 um, which reach the grid only
where an M5 strap crosses them. Wider straps at the same pitch (grid1) left the length
of M4 between two crossings as it was and gained nothing. Straps at half the pitch
(grid2) halve that length and double the stacks to M8 over each macro, and took the
VSS drop under the limit with 0.07 points to spare. M8 and M9 were left as they are,
at the kit's largest width and least spacing. The pitch and its half stay whole
periods of the reserved M7 tracks, so the stacks still land beside them.

The DRC check of the sign-off passed on grid1. Grid2 became the grade's setting
(flow/settings/mfs_4800/grid.tcl, commit f15b28d); its DRC is part of the grade's
whole sign-off.
