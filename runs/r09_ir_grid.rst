.. ============================================================================
.. r09_ir_grid.rst : supply grid against the drop at the worst bump offset
.. ============================================================================

====================================================
r09 Supply Grid Against the Drop at the Bumps
====================================================

1 Runs
======

Each attempt rebuilt the layout from the floorplan's grid stage in a build folder of
its own (``make final gds FLOW_DIR=...``, 8 threads) and ran
``signoff run signoff/mfs.toml -D flow=FOLDER --only power,ir,drc`` (with electrical
in the first), with the feed points of scripts/ir_sources.py for that layout.

The feed points: each rail's bumps stand on a 50 um grid, the ground grid 25 um off
the power grid in x and y, and each bump feeds the M9 straps under its 16 um pad. The
script tries every bump grid offset on a 1 um step and takes the one whose farthest
die point lies farthest from the middle of its rail's nearest pad contact; it then
gives the contact of each strap under each pad as points at 1 um steps along the
strap. At every attempt the worst offset put the ground bumps about 28 um north of
the macro row on the south edge.

2 Attempts
==========

The drop is the largest static drop of each rail, in percent of 0.7 V, at the workload's
power at TT (76.4 mW, of which 58.5 mW in the macros, by their locked figures).

=======  =============================================================  =======  =======  =====
Run      Grid                                                           VDD      VSS      DRC
=======  =============================================================  =======  =======  =====
r08      M5 0.12 um at 5.376 um a rail; stacks to M8 of 4 rows;         10.31    13.55    0
         M8, M9 1.6 um at 10.8 um; macros on the core's M5; one point
         a strap under each pad
g1       stacks of 7 rows; each macro a grid of its own, M5 straps      3.15     6.94     n/r
         at 1.536 um on free M7 tracks, stacked to M8; points along
         the strap under each pad
g2       M8 and M9 at 5.4 um a rail                                     1.72     2.73     0
g3       M8 and M9 1.9 um at 5.8 um (the largest width under 2 um and   pass     2.06     0
         the least spacing of 1 um); macro M5 straps at 0.768 um
r10      core M5 straps at 2.688 um (make signoff, commit cee65c2)      pass     2.03     0
0ed5def  macro M5 straps 0.216 um wide (clean clone, --only power,      1.06     1.89     0
         ir, electrical; DRC in run r11)
=======  =============================================================  =======  =======  =====

The electrical check of g1 passed: one tie cell for each load (commit dacf9fa) removed
the 0.338 ns slew of r08.

3 Diagnosis
===========

Across the die the drop is small (median 0.8 mV in g2). It peaks at the repair-data
and retry macros, 2 mW each on 8.4 x 28 um, in the macro row on the south edge. Their
current must reach the ground bumps, 28 um north at the worst offset, and M9 is the
only supply layer that runs north: M7 carries via landings alone, M5 is a thin
signal layer, M6 and M8 run east-west. After g3 M9 is at its density limit under the
width and spacing rules. Halving the core's M5 pitch gained 0.03 points; widening the
macros' own M5 straps, which carry each macro's current from its M4 pins into the
stacks, took VSS under the limit, with DRC clean (run r11).
