.. ============================================================================
.. r14_kit_eco.rst : kit-update ECO on the routed base
.. ============================================================================

==============================
r14 Kit-Update ECO
==============================

1 Run
=====

``make kit-update eco-gds handoff THREADS=4`` on a base built from commit 5b80983 in
a clean build folder (its flow inputs equal those of that commit), followed by
``signoff run signoff/mfs_eco.toml --only`` on the groups timing, layout, logic and
decks, and on size and equivalence, lock, design, gate simulation, bench, placement and
goals, each with its own output folder, and by the ECO's own checks. No whole sign-off
run was made. The ECO ran at commit bf34f8a. The groups layout, logic and decks read
the configuration of commit 5d1135d, the others that of commit b71219f, which adds the
banned cells' Liberty (section 3).

The base held 655 banned instances: 545 AO33x2 in RVT, 48 OA33x2 in RVT, 35 AO33x2 and
16 OA33x2 in LVT, 7 AO33x2 and 4 OA33x2 in SLVT. It held no SLVT cell below unit drive,
since the flow never uses cells below x1.

2 Stages
========

The stages and their wall times in a second, identical run (build/eco_rerun, with a
whole sign-off run of another build on the same machine) are given in the following
table.

==============  ======  ==========================================================
Stage           Time    Result
==============  ======  ==========================================================
eco_1_swap      60 s    655 banned instances rebuilt with 655 added cells, 3,541
                        nets routed again, 0 router violations
eco_2_repair    80 s    10 slew buffers, 13 cells resized, 54 nets routed again
eco_3_slew      183 s   6 drivers of nets with a pin over 288 ps
eco_4_drive     55 s    6 drivers resized, 11 nets routed again
eco_5_final     39 s    DEF, netlist, SPEF; 0 banned instances
GDS             110 s   241 cell layouts
==============  ======  ==========================================================

Both runs gave the same slew list and files of the same size.

3 Findings
==========

Slew. The first sign-off run of the timing group (on the ECO without stages 3 and 4)
failed electrical with 9 pins over the limit at SS:

::

    fail slew/func/SS: 9 pins over; worst rebuffer578/A 0.3696 ns (at most 0.32)

All are loads of the net of ``rebuffer574`` (BUFx2, 9 loads spread over 90 um) and of
one inverter behind it, the open item of the base's run r11 (0.338 ns there), made
worse by the new capacitance. The router's timer reads 166 ps at ``rebuffer578/A`` on
the same extracted wires, so its repair never sees the net, and ``rebuffer574`` is
dont_touch (a buffer of the scan_en tree). Stage 3 now reads the repaired DEF in
OpenROAD, whose timer reads 383 ps there, and lists the drivers of nets with a pin
within 10% of the limit. Stage 4 gives each at least twice the drive, lifting
dont_touch for the resize alone. The second run passed electrical, worst 0.272 ns.

GDS vias. The first ECO GDS was 81.7 MB against the base's 106.8 MB: the GDS merge was
given the updated kit by a relative path, which the reader takes from the DEF's folder,
and it dropped every DEF via with warnings only. flow/gds.py now makes the paths
absolute and stops on a missing LEF; the ECO GDS is 107.6 MB, and DRC and LVS pass.

Sign-off views of the base. The frozen, size and equivalence checks read the base's
DEF and synthesized netlist, which hold banned cells. The ECO's configuration loads
the banned cells' own LEF and Liberty beside the updated kit for that, and
make eco-banned holds the ECO itself free of them.

4 Result
========

The following table compares the base at the updated kit's capacitance with the ECO.
Base figures are from make kit-timing on the base (the flow's timer, OpenROAD), ECO
figures from sign-off.

===============================  ======================  ======================
Figure                           Base, new capacitance   ECO, sign-off
===============================  ======================  ======================
Banned instances                 655                     0
Setup WNS, SS, func              +38.0 ps                +19.0 ps
Hold WNS, SS                     +24.3 ps                +24.4 ps
Hold WNS, FF                     +8.8 ps                 +7.4 ps
Worst slew, SS                   0.338 ns (r11, old)     0.272 ns (limit 0.32)
Standard cells (no fill, taps)   69,981                  70,646
===============================  ======================  ======================

Sign-off groups run, each with --only: timing (electrical, parasitics, slack, corners,
clocks, sdc, constrained, exceptions), layout (placement, macros, grid, routing,
power, ir; antenna not applicable), logic (structure, crossings, frozen, rtl), size
and equiv, decks (drc, lvs), lock, design, gatesim, bench and goals. Not run on the
ECO: coverage and mutants (RTL only, unchanged from the base), rebuilt, levels, faults
and record. Verdicts are listed in runs/excerpts/r14_eco_signoff.txt.

Figures from sign-off: 70,646 placed cells at 57.96% of the core, 620,410 um of wire
and 761,310 vias, 0 router violations, 0 DRC markers beyond the stock block's, power
76.8 mW at TT, IR drop VDD 1.06% and VSS 1.89%. Frozen: ports, pins, pin order,
outline and clock tree unchanged; 665 cells added, 673 resized and 475 moved by
name, against the base, which include the banned cells and their replacements.

5 Own checks
============

All passed on the ECO's outputs: no banned instance in the DEF or the netlist; outline,
1,414 rows, 1,975 pins and 8 macros as in the base; 28 of the base's 69,981 standard
cells changed beside the banned ones and their 1,310 replacement cells (10 added, 18
resized, 0 moved, 0 removed, 0.04% against 5%); SLVT 5.70%; clock slew at TT 44.8 ps;
8,920 hold buffers, as in the base; IR feed points as in signoff/mfs_power.toml; scan
shift through all 36 chains. make eco-check-bad caught each fault of the bad copy.
