.. ============================================================================
.. r16_release_signoff.rst : make signoff of release 1.0, base and ECO
.. ============================================================================

================================================
r16 make signoff of Release 1.0, Base and ECO
================================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit eb14187, with an
empty build folder, took 8,815 s (2 h 27 min). Over run r13 the commit adds the slew
guard of the routed design (flow/slew.tcl and flow/drive.tcl after the repair on
extracted wires, specification 8), the bench case ``channel_turns`` of run r15, the
hand-off views of both sets with their corner check, and the ECO part of
``make signoff``. Excerpts: runs/excerpts/r16_signoff.txt (both configurations) and
runs/excerpts/r16_make_signoff.txt (the make steps).

``make signoff`` ended with "21 passed, 0 failed" and exit 0. A sign-off step counts as
passed when the command exits 0, which it also does for SIGNOFF OPEN, so the two
passed sign-off steps do not mean that the design is signed off. Both verdicts are
SIGNOFF OPEN.

2 Base
======

Verdict SIGNOFF OPEN: 27 checks passed, none failed, and mutants stayed open on the
pending list (24 of 30, bar 26). The sign-off step took 4,571 s. runs/signoff.csv holds
the 16 figures that this run recorded. The build took 573 s.

Stages 1 to 9 repeat run r13's exactly. The new slew stage read OpenSTA's slew on the
extracted wires after the repair and listed four drivers of nets over 288 ps, which
the driver stage resized with no DRC left::

    slew: 4 drivers of nets with a pin over 288 ps, list in build/flow/10_slew.txt
    drive: _054531_ OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R, net _021197_ at 493.25 ps
    drive: _054525_ OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R, net _021191_ at 397.86 ps
    drive: _053139_ AND2x2_ASAP7_75t_R -> AND2x4_ASAP7_75t_R, net _019805_ at 336.21 ps
    drive: rebuffer549 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R, net net549 at 297.75 ps

The first two drive the chip and write enables of the resilver macro
(``u_patrol.u_rsv``). The sign-off's electrical check of run r13 reported no pin over
its limit on these nets, and why its slew there differs from OpenSTA's on the flow's
extraction was not traced. The sign-off's worst slew fell from 0.291 ns (r13) to
0.276 ns at SS.
Timing on sign-off's extracted parasitics is given in the following table; it equals
run r13's.

=======  ======  ==========  ==========
Mode     Corner  Setup, ps   Hold, ps
=======  ======  ==========  ==========
func     SS      +38.6       +19.9
func     TT      +149.9      +12.5
func     FF      +197.2      +6.5
shift    SS      +722.8      +19.9
shift    TT      +789.3      +12.0
shift    FF      +824.6      +5.7
=======  ======  ==========  ==========

Power at TT on the workload was 77.2 mW, and IR drop VDD 1.06% and VSS 1.91% at the worst
bump offset. Own checks: all passed (final layout SLVT 5.50%, utilization 56.2%;
36 chains shift; clock slew 44.8 ps at TT, macro offset 17.5 ps at SS; 4,312 hold
buffers; kit timing 653 banned instances, setup +41.0 ps at the kit's capacitance and
+31.9 ps at 12% more).

3 ECO
=====

Verdict SIGNOFF OPEN on the updated kit: 28 checks passed, none failed, and mutants
stayed open (the same RTL and bench, 24 of 30). The ECO's sign-off took 3,615 s and the
ECO stages 407 s.

The swap stage rebuilt the 653 banned instances with 1,306 cells (the cell map of
specification 10), and the repair and slew stages changed 41 more cells, 3 added and
38 resized, which is 0.06% of the base's 66,038 against the 5% bound. Outline, rows,
all 1,975 pins and the eight macros are unchanged (``make eco-frozen``, and the
sign-off's frozen check on ports, pins, pin order, outline and clock tree). Timing on
the sign-off's parasitics, extracted with the updated rules, is given in the following
table.

=======  ======  ==========  ==========
Mode     Corner  Setup, ps   Hold, ps
=======  ======  ==========  ==========
func     SS      +24.9       +22.2
func     TT      +131.1      +15.6
func     FF      +184.1      +8.7
shift    SS      +717.6      +22.2
shift    TT      +786.0      +13.9
shift    FF      +822.6      +7.3
=======  ======  ==========  ==========

Setup at SS lost 13.7 ps against the base (+38.6 ps), close to the flow's own estimate
of the capacitance step alone (+41.0 to +31.9 ps in ``make kit-timing``). Electrical
passed 13 of 13 (worst slew 0.268 ns at SS), IR drop was VDD 1.06% and VSS 1.91%, power
77.7 mW at TT, and the clock slew 44.9 ps at TT with the macros within 17.7 ps of the
flip-flops' mean at SS. No banned cell is left in the DEF or the netlist.

4 Hand-off and not run
======================

``make handoff`` built both view sets (146 s); their timing models passed the corner
check (least clock-to-output at FF 99.9 ps in the base and 103.6 ps in the ECO, against
200.4 and 208.7 ps at SS), and the SS model given as FF failed it. Run on the same
layout after the run: ``make power-table RUN=r16`` (SS 73.9, TT 77.2, FF 82.6 mW; shift
estimate 23.5 mW at TT), ``make port-slack`` and ``make reset-mtbf`` (doc/integration.rst).
``signoff run --release`` was not run, since the mutant row is open in both
configurations. No view was checked in a top-level run.

CI (``.ci/run`` in a clean clone with an empty HOME) passed 10 of 10 steps on commit
bd48127, the commit that records this run, in about 13 minutes.
