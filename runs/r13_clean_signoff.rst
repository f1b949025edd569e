.. ============================================================================
.. r13_clean_signoff.rst : make signoff with the pin plan and chain order
.. ============================================================================

=============================================
r13 make signoff with the Pin Plan and Order
=============================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 65c4682, with an
empty build folder. The commit carries the fixed pin plan (flow/3_pins.tcl), the scan
chains reordered by clock leaf after the tree (flow/scan.tcl), the macro clock buffers
fed from the tree net that matches the flip-flops' mean arrival (flow/7_cts.tcl), and
the bench of run r12. The build took 343 s. Excerpts: runs/excerpts/r13_signoff.txt and
runs/excerpts/r13_make_signoff.txt.

2 Result
========

Verdict SIGNOFF FAIL: 24 checks passed, gate-level simulation failed, power and IR
ended in ERROR, and mutants stayed open on the pending list (23 of 30). The sign-off
step took 4,764 s, 2,580 s of it in the exceptions check. runs/signoff.csv holds the
15 figures that this run recorded (no power figure, as the power check did not run).
Wire length rose from 617,533 um in r11 to 747,487 um, which the fixed pin positions
and the chain order both add to; setup moved from +41.3 to +38.6 ps.

The gate-level simulation failed 12 of its 24 items, and the power and IR checks, which
take their activity from the workload run on the final netlist, ended in ERROR. Each
failed on the bench's new output timing check, which wants every output to change in
the time step of a rising ``clk_mc`` edge::

    fail final/test=workload,seed=1: ... BENCH ERROR cycle 9 [setup] an output changed
    0.043 ns after the rising edge of clk_mc
    error run: the workload test=workload,seed=1 fails on the final netlist: ...
    an output changed 0.863 ns after the rising edge of clk_mc

The record first gave the cause as the check holding in zero-delay RTL simulation
only, and the check was withdrawn (commit 0ad7afd). That cause was wrong. The
sign-off's gate-level simulation takes cells from Liberty with no delay, and the
offset was 0.043 ns in every run with seed 1 and 0.519 ns with seed 2, which follows
the seed's ``clk_ref`` phase, not a cell delay. The check's list held ``scan_out``. In
the stitched netlist ``scan_out[0]`` is driven by the last flop of chain 0, which holds
the ``clk_ref`` registers (the pacing prescaler and toggle), so in the functional mode
that output moves on ``clk_ref`` edges. The RTL ties it to 0, so the RTL runs passed.
The check was later restored with ``scan_out`` left out of its list. ``signoff run --only bench,gatesim,power,ir``
with that bench on the r13 layout (``-D flow`` on the r13 build folder) then passed all
four: gate-level simulation 24 of 24, power 77.2 mW at TT, IR drop VDD 1.06% and VSS
1.91% at the worst bump offset (runs/excerpts/r13_bench_fix.txt).

Timing on sign-off's extracted parasitics (worst slack of the sign-off reports):

=======  ======  ==========  ==========
Mode     Corner  Setup, ps   Hold, ps
=======  ======  ==========  ==========
func     SS      +38.6       +18.8
func     TT      +150.3      +12.8
func     FF      +197.2      +6.5
shift    SS      +722.8      +18.8
shift    TT      +789.3      +12.0
shift    FF      +824.6      +5.7
=======  ======  ==========  ==========

Electrical passed 13 of 13: the three pins of run r11 over the slew limit are gone.
Their cause was not changed in the base flow. On r11's layout the router's timer reads
148 ps at ``rebuffer578/A``, where OpenSTA reads 352 ps on the same extracted wires,
and the net's driver, a BUFx2, carries 37 fF (30 fF of wire) to loads spread over
51 x 56 um. The new pin plan and chain order gave a placement without such a net.

3 Review findings
=================

The layout review items of doc/design_review.rst, section 4, compare as follows.

=====================================  ===============  ===============
Item                                   r11              r13
=====================================  ===============  ===============
Hold buffers in all                    8,920            4,312
in front of scan inputs                5,467            882
in front of macro inputs               162              200
on port paths                          2,967            2,763
register to register                   324              467
Shift paths between two leaf nets      13,307           at most 2,818
                                                        (2,854 leaf groups
                                                        in 36 chains)
Macro clock offset from the flip-flop  up to 72 early   17.5
mean at SS, ps
Pins placed by the pin placer          1,895            0
=====================================  ===============  ===============

The macros now arrive with the flip-flops, so the hold margin that their early clock
gave the macro inputs is gone, and 38 more hold buffers stand there.

4 Own checks
============

All six passed in the run (make signoff ended 8 passed, 1 failed, the sign-off step,
in 104 minutes): final layout check (SLVT 5.50%, outline, utilization 56.2%, reserved M7 tracks,
layers, pins unchanged since placement, macros); scan shift through all 36 chains
(lengths 2 to 536); clock report within 60 ps at TT (44.8 ps), macros within 17.5 ps of
the flip-flops' mean; hold count as above. Kit timing (``make kit-timing``): 653 banned
instances; setup WNS at SS +41.0 ps at the kit's capacitance and +31.9 ps at 12% more on
M1 to M7, hold at FF +6.9 and +9.0 ps (the flow's own timer on the flow's extraction).
