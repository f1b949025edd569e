.. ============================================================================
.. r07_trial_route.rst : first pass to GDS and sign-off on the earlier RTL
.. ============================================================================

================================================
r07 First Pass to GDS and Sign-off, Earlier RTL
================================================

1 Run
=====

The new stages 7 to 10 (clock tree, global routing, fillers and detailed routing,
extraction) and the GDS merge were run on the placed database of r02 (commit d820ae5
RTL), then ``signoff run signoff/mfs.toml`` in both modes on that layout, with 8
threads. The sign-off run was stopped after 60 minutes, once every check but the
mutants had reported. The RTL and bench changed while it ran (commits 685a008 and
2bc24ef), so its rtl check compared the old layout with the new RTL and is not a
finding. The lines are in runs/excerpts/r07_signoff_trial.txt.

2 Layout
========

The tree builder made 1,285 buffers for clk_mc (18,700 sinks, latency 297 to 310 ps,
12.9 ps of skew by its own estimate) and one for clk_ref. Repair after the tree added
8,806 hold buffers, most in front of scan inputs. Global routing ended with 89 gcell
edges over the adjusted capacity and none over the real one; detailed routing ended
with 0 violations after five iterations, in under a minute. The flow's own report after
extraction gave setup +21.5 ps and hold +5.8 ps at the slow and fast corners.

3 Findings and fixes
====================

The sign-off run and the project's new clock report found the following, each fixed
before run r08.

=====================  =========================================  =========================================
Item                   Finding                                    Fix
=====================  =========================================  =========================================
structure              31 unread inputs, ``up_req_data[63:33]``   listed under [[allow]]: no register field
                                                                  lies above bit 32
electrical             33 ports with no buffer (``rst_mc_n``,     port buffers kept through repair
                       ``scan_in``): repair had removed them
electrical             9 pins at 0.330 ns, over the 0.32 ns       repair with a 10% slew and capacitance
                       slew limit                                 margin
hold, shift mode       -85 ps, 35 endpoints from ``scan_in`` to   the flow times the scan inputs for hold
                       the first flop of each chain               from the tree on (mfs_flow.sdc)
drc                    M6.W.2 (238), V6.S.1-2-3 (5,176),          M5-to-M8 via stacks with at most 4 rows
                       V7.M7.EN.1 (18), all in the grid's via     and a 0.078 um cut pitch
                       stacks from M5 to M8
ir                     VSS 2.50% (17.5 mV) at the repair-data     M5 straps of each macro's own, 1.344 um
                       and retry macros, fed over every M9 pin    apart, joined to M6
gatesim                directed_failover, random_failover,        bench model read array entries before
                       directed_patrol, directed_repair_queue     knowing they exist (commit 685a008); to
                       fail from random start values              be seen again in r08
clocks (own report)    91 ps of slew at TT on the trunk above     slew aim 40 ps, trunk wires of at most
                       five leaf buffers, 84 ps at a leaf that    60 um, each macro on a buffer of its own
                       also drove two macros; limit 60 ps
outline (own check)    die not 4:3 (core 4:3 with equal margins)  east and west margins widened on the grid
=====================  =========================================  =========================================

Antenna, placement, grid, LVS, equivalence, crossings, parasitics, corners, macros,
routing and power passed, and their pending rows go.
