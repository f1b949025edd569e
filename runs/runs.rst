.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==========
mfs Runs
==========

1 Table
=======

The runs are listed in the following table, oldest first. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty; before the
clock tree they use ideal clocks and placement parasitics. Hold, overflow and DRC
count need a clock tree or routing (n/r before run r07). From r07 on, WNS and hold are
after extraction (r07 and r09: the flow's own report; r08: sign-off, hold at FF);
overflow counts gcell edges over the real capacity, with those over the adjusted
capacity in brackets; DRC counts sign-off's deck markers beyond a stock block's.

=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========
Run    Commit            Stage     Cells            WNS ps   TNS ps   Hold   Overflow  DRC    Area um2
=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========
r01    9d8e8b8 (RTL)     synth     52,081           n/r      n/r      n/r    n/r       n/r    14,366
r02    d820ae5           place     64,107 placed    +49.7    0        n/r    n/r       n/r    30,470 core
r03    9e5dd3b           bench     16 of 16 runs    n/a      n/a      n/a    n/a       n/a    n/a
r04    d820ae5           mutants   19 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r05    32a4acb           coverage  98.9% / 98.4%    n/a      n/a      n/a    n/a       n/a    n/a
r06    see record        mutants   22 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r07    d820ae5 (RTL)     GDS       71,384 nets      +21.5    0        +5.8   0 (89)    n/r    30,470 core
r08    cf6e8ff           signoff   73,839 placed    +36.7    0        +5.7   0 (~80)   0      30,504 core
r09    dacf9fa           IR, DRC   grid attempts    +25.4    0        +5.1   0         0      30,504 core
r10    cee65c2           signoff   72,845 placed    +53.2    0        +4.7   0 (168)   0      30,504 core
r11    06fd5f1           signoff   69,981 placed    +41.3    0        +7.4   0         0      30,504 core
r12    82cf775           mutants   23 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r13    65c4682           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r14    bf34f8a           ECO       70,646 placed    +19.0    0        +7.4   n/r       0      30,504 core
r15    c1b7528           mutants   24 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r16    eb14187           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r16    eb14187           ECO       66,694 placed    +24.9    0        +7.3   n/r       0      30,504 core
r17    a394cae           proofs    3 of 6 proved    n/a      n/a      n/a    n/a       n/a    n/a
r18    b998690           views     1,895 port bits  n/a      n/a      n/a    n/a       n/a    n/a
r19    67a73ac           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r19    67a73ac           ECO       66,694 placed    +24.9    0        +7.3   n/r       0      30,504 core
r20    f8696d8           final     66,038 placed    n/r      n/r      n/r    n/r       n/r    30,504 core
r21    55428a8           4800      68,433 cells     +16.7    0        +7.0   n/r       n/r    30,504 core
r22    f15b28d           4800 IR   grid attempts    n/r      n/r      n/r    n/r       0      30,504 core
r23    e9c5ae6           4800      hold attempts    +30.8    0        +5.5   n/r       n/r    30,504 core
r24    e9c5ae6           4800      slew trace       n/a      n/a      n/a    n/a       n/a    n/a
r25    836b81a           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r25    836b81a           ECO       66,694 placed    +24.9    0        +7.3   n/r       0      30,504 core
r26    260efeb           4800      66,882 cells     +10.2    0        +6.8   n/r       0      30,504 core
r27    5c62e46           access    13 macro ports   n/a      n/a      n/a    n/a       n/a    n/a
r28    b80564f           4800      67,486 cells     +27.0    0        +5.0   0 (631)   n/r    30,504 core
r29    b80564f           4800      67,486 cells     +26.4    0        +4.6   n/r       0      30,504 core
r30    c329796           4800      67,480 cells     +26.4    0        +1.5   n/r       n/r    30,504 core
r31    5319c06           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r31    5319c06           ECO       66,694 placed    +24.9    0        +7.3   n/r       0      30,504 core
r31    5319c06           4800      67,480 cells     +26.4    0        +1.5   n/r       0      30,504 core
r32    3e4c177 + SDC     4800      reset bound      +12.2    0        +8.0   n/r       n/r    30,504 core
r33    5256b45           4800      port trace       n/a      n/a      n/a    n/a       n/a    n/a
r34a   fb952cf + hold    4800      68,911 cells     +22.9    0        +9.1   n/r       n/r    30,504 core
r34b   fb952cf           4800      67,565 cells     +23.8    0        +2.9   n/r       n/r    30,504 core
r35    fb952cf           signoff   66,038 placed    +38.6    0        +5.7   0 (287)   0      30,504 core
r35    fb952cf           ECO       66,694 placed    +24.9    0        +7.3   n/r       0      30,504 core
r35    fb952cf           4800      67,565 cells     +23.8    0        +2.9   n/r       0      30,504 core
r36    ea97cee           signoff   73,415 placed    +29.8    0        +9.1   n/r       0      30,504 core
r36    ea97cee           ECO       74,273 placed    +22.3    0        +9.5   n/r       0      30,504 core
r36    ea97cee           4800      73,312 cells     +27.8    0        +6.3   n/r       0      30,504 core
r37    d570983           signoff   73,415 placed    +29.8    0        +9.1   n/r       0      30,504 core
r37    d570983           ECO       74,273 placed    +22.3    0        +9.5   n/r       0      30,504 core
r37    d570983           4800      73,312 cells     +25.4    0        +6.3   n/r       0      30,504 core
r38    eda47c6           mutants   26 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r39    eda47c6           signoff   74,737 placed    +30.1    0        +8.2   n/r       0      30,504 core
r39    eda47c6           ECO       75,783 placed    +17.0    0        +8.9   n/r       0      30,504 core
r39    eda47c6           4800      74,418 cells     -39.2    -140.2   +5.4   n/r       0      30,504 core
r40    51047bc           signoff   74,675 placed    +15.9    0        +8.8   n/r       0      30,504 core
r40    51047bc           ECO       75,737 placed    +27.5    0        +9.0   n/r       0      30,504 core
r40    51047bc           4800      74,086 cells     +4.1     0        +2.6   n/r       0      30,504 core
r41    6c34887           signoff   75,140 placed    +32.6    0        +8.3   n/r       0      30,504 core
r41    6c34887           ECO       75,878 placed    +29.7    0        +8.3   n/r       0      30,504 core
r41    6c34887           4800      75,320 cells     +4.3     0        +6.9   n/r       0      30,504 core
r43    ccc4f2d           mutants   24 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r43    ccc4f2d           coverage  99.2% / 99.0%    n/a      n/a      n/a    n/a       n/a    n/a
r44    38e113e (RTL)     intake    0 of 23 off      n/a      n/a      n/a    n/a       n/a    n/a
=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========

Overflow in r02 is the placer's density overflow (0.099 at the end of global
placement), not a routing overflow.

2 Records
=========

- r01_first_synthesis.rst: cell counts, ``REPAIR_DEPTH`` and the scan chain count.
- r02_first_placement.rst: outline, placement and the worst paths.
- r03_bench_offline.rst: the failover failures and the read rate window.
- r04_mutants.rst: the first mutant run.
- r05 (no record): ``signoff run --only coverage`` reached 98.9% of lines and 98.4% of
  branches, above the 90% bar, so coverage joined CI.
- r06_mutants.rst: new cases against the survivors of r04.
- r07_trial_route.rst: the first pass to GDS and sign-off, on the earlier RTL.
- r08_freeze.rst: the frozen RTL to GDS and a full sign-off run in both modes.
- r09_ir_grid.rst: supply grid attempts against the drop at the worst bump offset.
- r10_clean_signoff.rst: ``make signoff`` from a clean checkout, with ``--record``;
  runs/signoff.csv holds its figures as signoff wrote them, and a partial run of the
  next grid (commit 0ed5def) that met the drop limit.
- r11_clean_signoff.rst: ``make signoff`` of the landing commit: SIGNOFF OPEN, 26 checks
  passed, electrical and mutants open; runs/signoff.csv now holds its figures.
- r12_bench_mutants.rst: exact pacing and output edge checks; the seven survivors of
  r11 stay, each with the reason that no port shows it.
- r13_clean_signoff.rst: ``make signoff`` with the fixed pin plan, the chains ordered by
  clock leaf and the macros balanced to the flip-flops: hold buffers from 8,920 to
  4,312, electrical met; gate-level simulation failed on a bench check that was then
  withdrawn, and passed with the corrected bench on the same layout.
- r14_kit_eco.rst: the kit-update ECO on the r11 base (a base of commit 5b80983, before
  the pin plan): every sign-off group of signoff/mfs_eco.toml run with ``--only``
  passes on the updated kit, 0 banned instances, 28 cells changed beside the
  replacements; not yet run on the r13 base, and no whole sign-off run.
- r15_bench_mutants.rst: the third attempt on the surviving mutants: the case
  ``channel_turns`` catches mutant 2 (24 of 30); the six other survivors stay, with
  their reasons, in signoff/pending.
- r16_release_signoff.rst: release 1.0, ``make signoff`` from a clean checkout of the
  base and the ECO: SIGNOFF OPEN for both, every check passed but the mutant score
  (24 of 30); the slew guard resized four drivers; the ECO changed 41 cells beside the
  653 rebuilt banned instances; both hand-off view sets built.
- r17_survivor_proofs.rst: ``make survivor-proofs`` from a clean clone: mutants 15, 16
  and 24 proved to change no output of their module after a reset, and three caught
  mutants give traces; mutant 26 gives a trace only with inputs that the block never
  gives; the score stays 24 of 30.
- r18_view_top.rst: the timing models of both view sets of run r16 against flat
  timing in a one-level top: every data port bit within 9.1 ps at SS, TT and FF
  (``up_rsp_ready`` the largest, the model optimistic in setup); the models hold the
  block's variation in their input checks only.
- r19_make_signoff.rst: ``make signoff`` from a clean checkout with the view comparison
  in ``make handoff``: both layouts byte for byte those of run r16, SIGNOFF OPEN for
  both (mutants only), the comparison passed for both view sets.
- r20_grade_flow.rst: the flow made to serve both grades (period from the grade, fixed
  outline, settings by grade); the base's netlist, floorplan, placement and final DEF
  byte for byte those of run r19.
- r21_grade_first.rst: the first layout of the DDR5-4800 grade with the base's
  settings: every timing group passed at 0.833 ns (setup +16.7 ps), the VSS drop
  failed at 2.08%.
- r22_grade_grid.rst: the grade's grid: wider macro straps gained nothing, straps at
  half the pitch took VSS to 1.93%.
- r23_grade_hold.rst: the grade's port hold buffers: the repair on global routes
  padded ends that met hold; repairing only what fails took 1,318 buffers out and
  setup from +16.7 to +30.8 ps; the delay cells failed setup.
- r24_rsv_enable_slew.rst: the resilver enable's slew traced on the grade: the flow's
  extraction reads about 9% more wire capacitance than the sign-off's, and the
  sign-off holds the kit's SIMPLE cells to their library's 4,000 ps default.
- r25_make_signoff.rst: ``make signoff`` from a clean checkout: base and ECO byte for
  byte those of run r19, SIGNOFF OPEN for both (mutants only); its grade part, on
  settings that were then superseded, was stopped before its sign-off.
- r26_grade_signoff.rst: ``make signoff`` of the grade from a clean checkout, after the
  make rule that kept a stale slew list, the grade's setup margins and the macro clock
  buffers at the tree.
- r27_macro_access.rst: macro port access counts of the workload on the released and
  the grade's RTL: 42.0 mW of free-running macro clock pins, 19.6 mW gated at the
  released enables, 4.3 mW with the reads that nothing uses left out.
- r28_grade_gated_clocks.rst: the grade with gated macro clocks to GDS (run r28) and
  its sign-off (run r29): 47.3 mW at TT against 84.7 mW, every check passed but the
  power record and the mutant row; the scan trace and equivalence job mended.
- r30_ports_on_wires.rst: port slack of the stages before and after the second
  constraint read against sign-off's; the grade's setup margins back at the base's.
- r31_make_signoff.rst: release 1.2, ``make signoff`` of all three configurations from
  a clean checkout: base and ECO byte for byte release 1.0's, the grade at SIGNOFF OPEN
  with only its mutant row, 47.2 mW at TT; every own check passed.
- r32_reset_step_bound.rst: a bound on the paths out of reset step 1, tried outside
  the repository on the grade: it holds about 324 ps of resolution time for 14 ps of
  setup; not taken into release 1.2.
- r33_port_timing.rst: the router's timer and sign-off's on one layout: the router
  captures an output at its reference pin's early arrival, sign-off at the late one,
  40 ps apart at SS; the grade's stages now set the output delays with sign-off's
  arrival and agree within 0.5 ps on the same parasitics.
- r34_grade_reset_bound.rst: the grade with the bound of 533 ps on the paths out of
  reset step 1: 344.9 ps of resolution time, 3.6e7 years for six instances, setup
  +23.8 ps and hold +2.9 ps at sign-off; a hold repair to 6 ps on extracted wires cost
  1,346 buffers and was not taken; synthesis is not given the bound.
- r35_make_signoff.rst: release 1.2.1, ``make signoff`` of all three configurations
  from a clean checkout beside the working one, with the lock check: base and ECO byte
  for byte release 1.0's, the grade at SIGNOFF OPEN with only its mutant row, reset
  step 1 at 344.9 ps (3.6e7 years for six instances), 47.1 mW at TT; 42 of 42 steps.
- r36_mended_rtl.rst: the first ``make signoff`` of the RTL mended after release
  1.2.1, all three configurations laid out anew: base and ECO at SIGNOFF OPEN with
  only their mutant rows, the grade failed on one long net over 320 ps and the port
  comparison on an unknown payload of the base; the driver step and the comparison
  mended.
- r37_make_signoff.rst: ``make signoff`` of commit d570983, the mended RTL, all three
  configurations; the ECO's sign-off run again after the kernel stopped it for memory.
- r38: sign-off's mutant check (``--only lock,design,bench,mutants``) of the base and
  the grade on the RTL of F-9 and F-10 with the bench's case for mutant 16: 26 of 30
  and 20 of 20 in control logic in each, survivors 8, 14, 15 and 27
  (doc/verification.rst, sections 6 and 7); no record of its own.
- r39_make_signoff.rst: ``make signoff`` of commit eda47c6 (F-9 and F-10): base and
  ECO at SIGNOFF PASS, the grade failed setup by 39.2 ps on the enable of a clock gate
  that the tree had moved, and the ECO's reset step kept 214.2 ps (140 years); trials
  of the grade's fix.
- r40_make_signoff.rst: ``make signoff`` of commit 51047bc: the grade at SIGNOFF PASS,
  the base and the ECO failed one gate-level run each (random seed 1 on the final
  netlist, one read at 5 cycles, cause not found); the grade's timing model missed the
  hold tolerance by 0.2 ps; the reset step keeps at least 392.0 ps in every
  configuration.
- r40b (in r40_make_signoff.rst, section 4): sign-off of run r40's base and ECO again
  with the pending rows of their gate-level run: SIGNOFF OPEN for both.
- r41_make_signoff.rst: ``make signoff`` of commit 378ea21 on layouts built at commit
  6c34887 (a map port for each copy, the probe's hold end): every check but the
  mutant bar passed in all three configurations, all gate-level runs included; the
  trace of run r40's failing gate-level run; 23, 23 and 24 of 30 mutants caught.
- r41b (in r41_make_signoff.rst, section 5): sign-off of run r41's three layouts at
  commit 975a7a9, with the case for mutant 30 and the mutant bar on the pending list:
  SIGNOFF OPEN for all three, only the mutant bar open.
- r42_signoff.rst: sign-off of run r41's three layouts at commit 83a4470, with the
  mutant bar as a row of the sign-off tool (its equivalence proofs end at 20 s of CPU
  with empty logs on this design) and the project's proof of mutant 16: SIGNOFF OPEN
  for all three, only the mutant bar open; the base's release run.
- r43_bench_progress.rst: the bench's cases of the progress map's ``MAP_DATA`` path
  (commit ccc4f2d): the sign-off's bench, coverage and mutant checks of the base, the
  grade's bench, the broken copies of tests/cases/ and CI; the fault of
  rtl/mfs_patrol.sv line 937 now fails the bench.
- r44_intake_immediate.rst: the intake's wait behind immediate responses, counted in the
  RTL of the base and the grade: 23 states of the immediate path, none against the rule
  now in specification 3.2, which had given the wait for a stalled ``up_rsp`` only.
