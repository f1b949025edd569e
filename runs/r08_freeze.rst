.. ============================================================================
.. r08_freeze.rst : the frozen RTL to GDS and a full sign-off run
.. ============================================================================

==================================================
r08 Frozen RTL to GDS, Full Sign-off in Both Modes
==================================================

1 Run
=====

``make final gds`` from synthesis with 8 threads on the frozen RTL (commit e21a9e2;
flow and checks as in commit cf6e8ff), then ``signoff run signoff/mfs.toml`` in both
modes (64 minutes, most of it in the constraint audit of the routed design), then the
project's own checks and ``make kit-timing``. Excerpts: runs/excerpts/r08_signoff.txt
and runs/excerpts/r08_own_checks.txt.

2 Outline and layout
====================

Synthesis gave 51,680 cells (51,536 logic cells) and 18,725 registers. At 52% of the
scan netlist and macros (15,841.9 um2) the core is 201.744 x 151.200 um and the die
207.360 x 155.520 um, both 4:3, die_area_um2 32,248.6; this is the outline of RTL
freeze. The routed design holds 73,839 cells (taps and fill aside) at 58.6% of the
core, 614,300 um of wire and 756,811 vias; the router left no violation. The tree
builder made about 1,300 buffers for clk_mc (18,937 sinks with the clock gates and
the 13 macro clock pins). Hold repair added 12,736 buffers: 8,562 in front of scan
inputs, 11 in front of 6 of the 1,124 macro inputs.

3 Sign-off
==========

Every check passed but the following (the verdict line reads FAIL only because the
pending rows of the passing checks were still in place).

=============  ================================================  ===========================
Check          Figure                                            Next
=============  ================================================  ===========================
electrical     1 pin at 0.338 ns, limit 0.32: a tie cell drove   a tie cell per load
               13 macro inputs through a buffered net across     (commit dacf9fa); passed
               the block                                         in run r09
ir             VDD 10.3%, VSS 13.6% at the bumps of the worst    grid reworked in run r09
               offset, at the south edge's repair-data macros
mutants        23 of 30 (bar 26), 20 of 20 in control logic      open
exceptions     4 of 15 exceptions match no path in any mode      open, see below
=============  ================================================  ===========================

The exceptions report names lines 66, 67, 71 and 72 of constraints/mfs_common.sdc,
which was edited while the run went on (three lines were added above them). On the
same layout, OpenSTA finds the paths of the reset bounds (``rst_mc_n`` to
``u_reset_sync_mc.rst_out_n``, 912.7 ps of slack) and of the pacing bound
(``u_pace.tick_toggle`` to ``u_pace_sync.stage_first``, 758.6 ps), and the early run
matches all of them, so the finding is taken as a fault of the run, to be read again.

Slack with extracted parasitics, 5% OCV and the macros' 10% derates: setup +36.7 ps
(func, SS), +757.7 ps (shift, SS); hold +17.3 ps at SS and +5.7 ps at FF in both
modes. Clock skew 22.4 ps, port registers within 11.0 ps of the mean arrival, clock
slew 29.9 ps at the registers (sign-off's figures). Power 77.1 mW on the workload at
TT, of which 58.5 mW in the macros (locked figures). Coverage 98.9% of lines and 98.6%
of branches.

4 Own checks
============

- Final layout: SLVT 5.59%, core and die 4:3, 58.62% utilization, no signal shape on
  a reserved M7 track, nothing but supply above M7, pins and macros where placed. The
  first run of the check failed on one M7 supply shape: a 70 nm DRCFILL patch that the
  grid generator put between two via landings, off the reserved tracks. The check now
  counts such patches with the landings (the floorplan check too).
- Clock tree: largest slew at any tree pin at TT 44.9 ps (limit 60); flop skew
  23.7 ps at SS; insertion 299.6 ps mean at SS.
- Scan shift: 36 chains, 18,721 flops, lengths 2 to 536, all shift.
- DR-13: the east ready inputs reach their load enables with 76.5 ps
  (``mir_cmd_ready``) and 60.0 ps (``mir_wdat_ready``) at SS, on sign-off's SS
  parasitics in OpenSTA.
- Kit update: 658 banned instances (AO33x2 and OA33x2 in LVT, RVT and SLVT); setup
  WNS at SS +39.5 ps at the kit's capacitance and +30.2 ps at +12% on M1 to M7; hold
  at FF +6.7 and +7.6 ps.
