.. ============================================================================
.. r34_grade_reset_bound.rst : the grade's layout with the reset step bound
.. ============================================================================

================================================
r34 Grade Layout with the Reset Step 1 Bound
================================================

1 Question
==========

Release 1.2 left reset step 1 of the grade with 180.9 ps of resolution time (5.3
years for six instances), because nothing bounds the paths out of it (specification,
section 11.7). The run built the grade with a bound of 533 ps on those paths, the
output delays set to sign-off's reading in the stages (run r33), and the corrected
MTBF check, and read the result against release 1.2 (run r31).

2 Runs
======

All layouts were built from synthesis to GDS (``make GRADE=mfs_4800 synth final
gds``), since the constraints are an input of every stage, and judged by
``signoff run --only slack,electrical``, ``make reset-mtbf-readings``, ``make
port-slack`` and ``make gate-enables`` on the sign-off's parasitics.

- r34a, 8 threads: the bound, the output delays, and a trial of the repair on
  extracted wires that takes every hold end under 5 ps to 6 ps.
- r34b, 8 threads: as r34a without the hold trial, the state of commit fb952cf. The
  release run (r35) builds the same commit.
- r34c, 4 threads, in a copy outside the repository: as r34a, with the bound given
  to synthesis too.

3 Synthesis
===========

Without the bound the grade's synthesis netlist is release 1.2's byte for byte. With
it, the netlist is the same at 533 ps as at run r32's 563 ps, and differs from
release 1.2's across the design (541 lines fewer). The cells between step 1 and its
five loads are the same in both (an inverter, an AO32, a four-input AND and an AND2):
at synthesis those paths have one gate and no wire each, far inside the bound, and
the length that layout gives them is the wire to the ready registers at the east,
west and north edges. Synthesis is therefore not given the bound. On the flow's own
parasitics run r34c's layout kept 84.9 ps under the bound where r34a kept 32.9 ps,
but r34c differs from r34a in its whole netlist and its thread count, so the figure
says nothing of synthesis's part in those five paths.

4 Results
=========

The figures of the three layouts against release 1.2 are given in the following
table. Stage figures are the final stage's own (both corners, the flow's
extraction); sign-off figures are from ``--only slack,electrical``.

=====================================  ==========  ===========  ===========  ==========
Item                                   r31         r34a         r34b         r34c
=====================================  ==========  ===========  ===========  ==========
Setup, stage                           +24.6 ps    +15.0 ps     +15.0 ps     +25.1 ps
Hold, stage                            +2.5 ps     +9.6 ps      +2.3 ps      +9.7 ps
Setup at SS, sign-off                  +26.4 ps    +22.9 ps     +23.8 ps     n/r
Hold at FF, sign-off                   +1.5 ps     +9.1 ps      +2.9 ps      n/r
Electrical, sign-off                   pass        pass         pass         n/r
Hold buffers in the netlist            3,561       5,157        3,811        n/r
Cells (``make final-check``)           67,480      68,911       67,565       n/r
SLVT share                             10.28%      5.92%        6.04%        n/r
Least slack out of step 1, bound       none        +32.9 ps     +44.9 ps     +84.9 ps
                                                   (flow's)                  (flow's)
Resolution time out of step 1          180.9 ps    n/r          344.9 ps     n/r
MTBF, six instances                    5.3 years   n/r          3.6e7 years  n/r
=====================================  ==========  ===========  ===========  ==========

In r34b every path out of step 1 meets the bound; the least margin is 44.9 ps, to
``u_rdec_mir.ret_ready``, which leaves 344.9 ps of resolution time. ``make
reset-mtbf-readings`` timed the same five paths with the bound and without it: the
slack under the bound plus 300 ps equals the setup slack against the period to
0.1 ps on every path, and the copy with each bound read 30 ps long failed, as it
must. Six instances keep 1,000 years up to a tau of 15.3 ps, against the estimate of
10.4 ps.

5 Setup
=======

Sign-off's worst setup path of r34b is ``u_cfg.resilver_interval[0]`` to
``u_patrol.resilver_count[12]``, +23.8 ps, the resilver pacing count, which lies in
the patrol unit and has no part in the five paths of the bound. In release 1.2 it was
the east ready input ``mir_wdat_ready`` (+26.4 ps), which now has +34.6 ps. The bound
changes the constraints, so every stage from the floorplan on placed and repaired
anew, and the repair stops where every end is above its margin (5 ps on global
routes, 0 on extracted wires); the 2.6 ps are the new placement's, not a cost of the
bound. Run r32, with the bound in synthesis too, had lost 14 ps on the path from
``up_rsp_ready`` to ``u_rsp.poison_ready``, whose capturing register had landed on a
leaf of the tree that is clocked early (279.4 ps at its early arrival, against 329.0
ps at the reference pin in sign-off's report), which a port path cannot make up; in
r34b that input has +50.7 ps.

6 Hold
======

In r34b the least hold at FF is +2.9 ps in both modes, at ``up_wdat_data[226]`` into
``u_req.g_beat[3].data[226]``, against +1.5 ps (shift, a scan input) and +2.7 ps
(functional) in release 1.2. An input counts from the mean clock arrival with no
delay at least, and the grade repairs hold on global routes only where it fails
(specification, section 11.6), and on extracted wires only below 0, up to 2 ps. The
trial r34a took every end under 5 ps to 6 ps on extracted wires: hold at FF rose to
+9.1 ps, but the repair inserted 1,346 hold buffers (5,157 in all, against 3,811),
grew the cell area by 0.6%, routed 1,341 nets again and took 14 to 29 ps of setup
from the north and east inputs in the stage. The trial is not taken, so hold at FF
is limited by the rule of repairing only failing ends, which keeps setup and power.

The SLVT share fell from 10.28% to 6.04%. The tree stage's setup repair, which keeps
10 ps in hand, found 906 ends under that margin against 924 in release 1.2 (run r30's
log, the same layout as r31's) and swapped the threshold of 17,033 cells against
22,387. Both the new placement and the outputs read as sign-off reads them play a
part; the run does not separate them.

7 Ports
=======

The stages' worst port slack against sign-off's on r34b's layout is given in the
following table: the final stage as it reads the ports on its own extraction, the
same stage form on sign-off's parasitics (a scratch session, as in run r33), and
``make port-slack``.

=====  =====  ======  ===============  ===============  =============
Check  Edge   Ports   Stage, flow's    Stage form,      Sign-off
                      extraction       sign-off's
=====  =====  ======  ===============  ===============  =============
setup  north  in      +45.7            +52.8            +50.7
setup  north  out     +152.5           +162.3           +164.5
setup  west   in      +41.8            +58.7            +56.7
setup  west   out     +71.0            +77.9            +80.0
setup  east   in      +31.6            +36.6            +34.6
setup  east   out     +77.1            +76.9            +79.0
hold   north  in      +2.3             +3.2             +2.9
hold   north  out     +57.5            +54.7            +55.1
hold   west   in      +10.1            +12.3            +12.0
hold   west   out     +62.1            +60.2            +60.5
hold   east   in      +13.8            +15.3            +15.0
hold   east   out     +50.9            +48.4            +48.7
=====  =====  ======  ===============  ===============  =============

Figures are in ps. On the same parasitics the stage and sign-off agree within 2.2 ps
on every edge, so the timers now read the ports alike. The rest is the extraction:
the flow's parasitics make the stage up to 14.9 ps harsher than sign-off at the west
ready input ``pri_wdat_ready``, which drives the load enables of its output stage
along the west edge, and 12.0 ps at the north outputs; every other edge lies within
10 ps. On this layout the flow's parasitics hold 156.2 pF of net capacitance on the
69,242 nets that both files hold, against 142.3 pF in sign-off's, 9.8% more (run r24
had found about 9%). A scratch session extracted the final DEF once in each tool with
the same rules and via resistances: OpenROAD's extraction gave 142.3 pF, sign-off's
figure, and the router's 156.2 pF, from its database or from the DEF alike, and with
or without a process corner defined. The difference is the router's extraction
itself. Mending it would take OpenROAD's extraction in every stage that repairs, and
a new layout; it is left for the next layout of the grade, and it errs on the safe
side.

8 Not done
==========

r34a and r34c were not given a sign-off of power or IR, and r34c no sign-off at all.
Power, IR, the clock report and the whole sign-off of r34b's commit are those of the
release run, r35.
