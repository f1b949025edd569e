# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 with eight SRAM macros, in two grades that fit one slot of the top: the
base at 1.1 GHz for DDR5-4400, with its kit-update ECO, and `mfs_4800` at 1.2 GHz for
DDR5-4800, built on the updated kit from the start, whose macro clocks are gated from
release 1.2.

<img src="runs/img/units_4800.png" alt="Placed DDR5-4800 grade coloured by unit" width="480">

The picture shows the placed DDR5-4800 grade of run r40: the macro row on the south
edge, the pins as white bands on the north, west and east edges, and the cells
coloured by unit (blue `u_req` and `u_cfg`, orange `u_order`, red `u_rsp`, teal
`u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow `u_repq`, purple `u_patrol` and
pacing, pink `u_steer` and `u_wenc`, grey clock, scan and port cells). The base's
picture of run r40 is runs/img/units.png (`make flow-image`).

**Status.** After release 1.2.1 the RTL of every configuration was mended twice
(doc/design_review.rst, section 8). The second mends set a copy's failed bit also for
a repair write that its channel drops as it goes offline (F-9), and keep a read
within 4 cycles when it meets the failed bit of a missed write (F-10), except for the
case listed below. Run r40 is `make signoff` from a clean clone of commit 51047bc
beside the working checkout, at 12 threads, in 1 h 21 min, with the lock check
passed; 38 of its 41 steps passed. Its verdicts are:

- The DDR5-4800 grade: **SIGNOFF PASS** (29 checks), at 49.2 mW on the workload
  against at most 60 mW. Its own step `handoff-grade` failed: the hold slack of
  `pri_wdat_ready` in the grade's SS timing model is 15.2 ps below flat timing, against
  a tolerance of 15.0 ps (the model errs on the safe side).
- The base and the ECO: SIGNOFF FAIL, each on one of 24 gate-level runs (random seed 1
  on the final netlist, one read at 5 cycles, open items below). Every other check
  passed, 27 in the base and 28 in the ECO. The two runs are now pending rows, added
  after the run, and `signoff run` on the same layouts at commit 3bc5d7d ended at
  **SIGNOFF OPEN** for both, with only that gate-level run open (run r40b).

`signoff run --release` was not run. The commits after 51047bc change documents,
records, pictures, runs/signoff.csv and signoff/pending, and none changes a build
input, so every figure below holds for that commit. Run r39 (commit eda47c6) found the
grade failing setup on the enable of a clock gate that the tree had moved (L-16) and
the ECO's reset step short of 1,000 years (L-17); commits 15a0b2c and 51047bc mend
both (runs/r39_make_signoff.rst). All runs are listed in [runs/runs.rst](runs/runs.rst).
Releases 1.0 and 1.2.1 are rebuilt from commit fb952cf (`make released` checks the
base and the ECO there), releases 1.1 and 1.2 of the grade from 42e2749 and 5319c06.

## Targets and results

The following table holds the specification's targets against the results of run
r40, `make signoff` from a clean checkout of commit 51047bc, with release 1.2.1 of the
grade (run r35) in the last column. The base runs on the installed kit, the ECO and
the grade on the updated kit (12% more wire capacitance on M1 to M7, banned cells). The
macros have typical views only, so timing and power that rest on them are estimates.
Release 1.0's base and ECO figures are in runs/r35_make_signoff.rst.

| Target | Limit | Base, run r40 | ECO, run r40 | Grade, run r40 | Grade 1.2.1, run r35 |
|---|---|---|---|---|---|
| Clock `clk_mc` | 0.909 ns, and 0.833 ns for the grade | 0.909 ns | 0.909 ns | 0.833 ns | 0.833 ns |
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +15.9 ps (func, `mir_wdat_ready`), +732.2 ps (shift) | +27.5 ps (func), +728.8 ps (shift) | +4.1 ps (func, `mir_wdat_ready` to the mirror's write tracker), +674.4 ps (shift) | +23.8 ps (func), +628.0 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +27.3 ps at SS, +8.8 ps at FF | +27.4 ps at SS, +9.0 ps at FF | +14.0 ps at SS, +2.6 ps at FF (`up_wdat_data[35]`) | +17.3 ps at SS, +2.9 ps at FF |
| Port budgets from the mean clock arrival | 360 / 320 / 500 ps | met (sign-off) | met | met; worst input setup +4.1 ps (`mir_wdat_ready`), input hold +2.6 ps (`make port-slack`) | met; +34.6 ps (`mir_wdat_ready`) |
| Read request to channel command | <= 4 cycles | 4, the largest of every measured read (bench `workload`; random runs fail over 4); **5 while a channel is offline and reads alternate at the full rate with mirrored writes to granules of different failed-map rows (listed, open)** | 4; 5 in the same case | 4 (3.33 ns); 5 in the same case | 4 (isolated reads only) |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 | 2.000 |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 | 2.000 |
| SLVT share | <= 28% of instances | 5.96% (`make final-check`) | 5.97% | 10.70% | 6.04% |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.92% | VDD 1.06%, VSS 1.92% | VDD 0.45%, VSS 0.78% | VDD 0.44%, VSS 0.81% |
| Slew, capacitance, fanout | Liberty's limits; 320 ps on every pin for the grade | pass, 13 of 13 | pass, 13 of 13 | pass, 13 of 13, every pin held to 320 ps | pass, 13 of 13 |
| Clock-pin slew at TT | <= 60 ps | 48.8 ps at any tree pin (`make clock-report`) | 52.7 ps | 47.8 ps | 47.8 ps |
| Port registers from the mean arrival | 5% of the period or 30 ps | 19.7 ps at SS | 23.1 ps | 11.1 ps | 10.4 ps |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 23.0 ps at SS | 26.2 ps | 42.1 ps, behind their gates | 21.0 ps |
| Macro clock gate enables | setup at SS, hold at FF | n/a | n/a | 13 of 13 met; least setup +58.6 ps at SS (`u_rdat0` read gate), least hold +80.8 ps at FF (`make gate-enables`) | 13 of 13 met; +65.0 ps |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2 | unchanged (frozen) | unchanged (fixed figures, frozen) | unchanged |
| Pins, pin order, macros | the base's, for the ECO and the grade | n/a | the same (`make eco-frozen`) | the same (`make grade-frozen`) | the same |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | pass | pass | pass; 0 |
| DRC | no class beyond a stock block's | pass | pass | pass | pass |
| LVS, equivalence, crossings | sign-off | pass | pass | pass | pass |
| Gate-level simulation, with the output timing check | sign-off | **23 of 24**: random seed 1 on the final netlist fails (open items) | **23 of 24**, the same run | pass, 24 of 24 | pass, 24 of 24 (without it) |
| Every port against the base, every cycle | the grade's promise | n/a | n/a | 12 of 12 runs identical; in `reset_mc` 4,572 edges equal only where the base's write data payload is unknown, with valid low (`make grade-ports`) | 12 of 12 identical |
| Logic cells | about 48,000 | 57,218 (sign-off's count, buffers and ties aside) | n/a (same RTL) | 57,486 (patched RTL) | 51,890 |
| Scan chains | <= 600 flops each | 36 chains, at most 558, all shift (`make scan-sim`) | all shift | 36 chains, at most 559, all shift | 36 chains, at most 537 |
| Hold buffers | none set | 5,927: scan 1,079, macros 569, ports 3,148, register to register 1,131 | 5,927 | 3,244: scan 622, macros 172, ports 2,067, register to register 383 | 3,810 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 20 of 20 | 26 of 30, 20 of 20 | 26 of 30 on its own draw, and 20 of 20 | 25 of 30 (open) |
| RTL coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | same | 99.3% lines, 98.6% branches | 98.9%, 98.6% |
| Power, TT, workload | the grade from 1.2: at most 60 mW | 79.4 mW (sign-off's power check) | 79.9 mW | 49.2 mW | 47.1 mW (SS 43.5, FF 53.3) |
| Reset step 1: resolution time, MTBF of six instances | 1,000 years a chip (specification 6.3; `make reset-mtbf`) | 418.8 ps under a bound of 609 ps, 4.6e10 years (1,000 years up to a tau of 18.6 ps) | 392.0 ps, 3.6e9 years (up to 17.4 ps) | 407.5 ps under a bound of 533 ps, 1.4e10 years (up to 18.0 ps) | 344.9 ps, 3.6e7 years |
| Banned cells of the kit update | none after the ECO, none in the grade | 1,055 in the base (`make kit-timing`) | 0 (`make eco-banned`) | 0 (`make grade-banned`) | 0 |
| Cells changed by the ECO | <= 5% beside the replacements | n/a | 221 of 74,675 (0.30%), 1,055 banned rebuilt with 2,110 cells | n/a | n/a |

The power tables at SS and FF (doc/power_table.rst, doc/power_table_4800.rst), the
macro power split and the macro access table come from run r37's layouts and were not
run again for run r40. The mended RTL holds about 11% more logic cells than release
1.0's (the write trackers of both channels, the held map write and the per-granule
compare of the retry table), so at synthesis its cells and the macros fill 54.2% of the
frozen core, which RTL freeze sized for 52%; the placed base fills 59.3%, against 70%.

## Open items

- Read issue with a channel offline: when reads alternate at the full rate with
  mirrored writes to granules of different rows of the failed map (128 granules a
  row), each missed write's bit takes a row read and a write of the one map port, and
  a read reaches its command in 5 cycles against 4. Bits of one row are merged without
  a read and keep 4 cycles. The case offline_missed_alternating_rows holds such reads
  to the listed 5, and the read issue probe counts them apart against 5
  (specification 3.2; signoff/pending `mfs*:read-issue-offline`).
- Gate-level random seed 1 of the base's and the ECO's final netlists (run r40): read
  id 25 reaches its command in 5 cycles behind a mirrored write that itself took 5,
  and no reason of the read issue probe covers it. The write's line had an earlier
  read that returned clean 33 cycles before the write and was answered 7 cycles after
  it, while `up_rsp` was busy. By the RTL, the retry table decides a return, and so
  ends its hold of a later write of the line (specification 3.1), only when the
  return's beats leave the return buffer for a free response slot, while the probe
  ends the hold at the return on the channel port. The read then waits behind a write
  held by the rule of section 3.1, a listed case of specification 3.2, and the probe
  is what misjudges it. That reading is not confirmed by a trace of the block's
  signals, and the gate-level runs' traffic differs from the RTL's (959 against 1,394
  reads measured in this run), so the sequence has not been run on the RTL, whose
  random runs all pass. The two runs are pending rows, and the base and the ECO are not
  signed off. The probe needs the hold to end where the RTL ends it.
- The grade's timing model holds `pri_wdat_ready`'s hold slack at SS 15.2 ps below flat
  timing, over the 15 ps tolerance of `make handoff` (on the safe side); the base's and
  the ECO's models stay within it.
- The grade's setup margin is +4.1 ps at SS and its hold margin +2.6 ps at FF (the
  east ready input's paths and the north write data input). Its register clock gates
  take the SLVT cell, and the four flops that ended failing setup paths after routing
  their SLVT flavour (run r39's trials).
- The stages and sign-off time the ports alike (within 2.2 ps on the same parasitics,
  runs r33 and r34), but the flow's own extraction holds 9.8% more wire capacitance
  than sign-off's, so the final stage reads some port paths up to 15 ps more harshly
  than sign-off. It errs on the safe side.
- The bench passes an `up_irq` that comes one cycle late (tests/cases/
  grade_ports_bad.patch): it looks at the interrupt several cycles after the event.
  `make grade-ports` catches it, by comparing every port of the grade with the base's
  in every cycle.
- The read issue probe judges its reasons for a read over 4 cycles from the ports,
  and can excuse a read that was late for another cause. Its broadest reason, a busy
  response port, leaves out 529 reads against 833 measured in random seed 1
  (doc/verification.rst, section 3.1). Every run prints its counts by reason.
- A read behind two demand writes accepted back to back reaches its command in 5
  cycles, and behind three in 6, since the encoder takes one write every two cycles
  (the sustained write rate); the specification lists this among the waits of a
  request ahead (section 3.2). While `up_rsp` stalls with five or six immediate
  responses waiting, requests leave the intake every second cycle or not at all.
- The model marks the failed bit of a dropped patrol repair only as possible, since it
  approximates patrol repairs from the read results; the channel model takes write
  data ahead of its command only while a case holds the command port.
- Mutant survivors 8 (a clock gate's clock pin inverted) and 14 (a read enable of a
  repair data macro) are argued, not proved, to change nothing a bench can judge
  (doc/verification.rst, section 6); the draw meets the bar without them.
- Shift power is an estimate of the project's own (doc/integration.rst, sections 7 and
  11.4), since the sign-off's activity never shifts the chains. In the grade the
  macros are clocked in shift only when the chains' data opens their gates.
- The reset step's failure rate rests on an estimated tau of 10.4 ps, from the kit's
  inverter delay (specification, 6.3). The bound of every configuration guarantees
  300 ps, 1,000 years for six instances up to a tau of 13.3 ps. No circuit simulation
  of the latch at SS has been run.
- No view has been used in a real top. The timing models were compared with flat
  timing of the block in a one-level top of the project's own (`make handoff`); the
  macros' timing and power rest on typical views only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `designs/` | design file of the DDR5-4800 grade (the base's is design.json) and the grade's RTL patch |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, placement, scan, clock tree, routing, repair, final and view scripts, settings by stage and grade (flow/settings/mfs_4800/); GDS merge |
| `tools/` | everything specific to the team's EDA tools: synthesis script, make include, versions |
| `scripts/` | CI and sign-off drivers; floorplan, final layout, clock tree, scan shift, hold count, gate enable and IR feed point scripts; port trace and macro access monitors; kit update |
| `tests/` | formal cases of the surviving mutants, the grade's mutant 14 as a patch; in `cases/`, bad inputs that the project's own checks must fail on |
| `eco/` | RTL and test patches of ECOs (none for the kit update) |
| `signoff/` | sign-off configurations of the base, the ECO and the grade, locked limits, open items |
| `doc/` | specification, interface, verification, design review, integration notes, pin table |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The project needs the installed `signoff` command, which is the sign-off, and the EDA
tools listed with their versions and the steps they run in [tools/README.rst](tools/README.rst).
Open tools (OpenROAD, Yosys, Verilator, KLayout, rumur, and SymbiYosys v0.68 with
ABC for the survivor proofs) do the rest.

## Use

    make bench        # sign-off checks lock, design and bench on the RTL
    make bench-cases  # the bench against the broken RTL of tests/cases/
    make place        # synthesis, floorplan, macros, pins, grid, placement
    make flow-check   # floorplan and scan targets on the placed design
    make equivalence  # placed netlist against the RTL
    make flow-early   # signoff --early on the placed design, both modes
    make final gds    # clock tree, routing, repair, slew guard, final netlist and GDS
    make signoff      # clean build, sign-off and own checks of the base, the ECO and the grade
                      # (SIGNOFF_PARTS="base eco grade" by default)
    make kit-update   # the updated kit under build/kit (kit-banned, kit-timing)
    make eco-gds      # the kit-update ECO on the routed base, to build/eco/final
    make eco-checks   # the ECO's own checks and the base's checks on its outputs
    make handoff      # all three view sets: GDS, netlist, LEF, Liberty and SPEF by corner, SDC;
                      # corner order and timing models against flat timing (view-top-bad)
    make power-table  # sign-off power at SS, TT and FF, shift estimate (RUN=name)
    make port-slack   # worst port slack by edge on sign-off's parasitics
    make flow-image   # layout pictures, among them the units pictures of runs/img
    make pin-table    # doc/pins.rst from the placed pins
    make reset-mtbf   # failure rate of the single reset step flop, fails under 1,000 years
                      # for six instances (specification 6.3, 11.7; reset-mtbf-bad)
    make reset-mtbf-readings  # the grade's step paths with and without their bound, on one layout
    make released     # on a build of commit fb952cf or earlier: the base's and the ECO's
                      # netlists and DEFs against release 1.0's sums
    make grade-rtl    # the grade's RTL: rtl/ with designs/mfs_4800_rtl.patch, in build/mfs_4800/rtl
    make grade-ports  # every port of the 12 bench runs, grade against base, every cycle
                      # (grade-ports-bad, grade-ports-mutant)
    make macro-access # macro port access counts of the workload, doc/macro_access_4800.rst (RUN=name)
    make gate-enables # setup and hold of the macro clock gates' enables on sign-off's parasitics
    make survivor-proofs  # surviving mutants proved at their module's outputs (outside CI)
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

Every target takes `GRADE=mfs_4800` for the DDR5-4800 grade, which builds in
build/mfs_4800 on the updated kit (`make kit-update` first, which its synthesis
waits for); without it a target serves the base.

The test command is `make ci`, which `.ci/run` calls. CI runs the sign-off's lock,
design, bench, mutant and coverage checks, the four-state reset run, the flow through
placement with its floorplan and scan check, equivalence, the scan shift and the early
sign-off for the base; for the grade, the lock, design and bench checks on its patched
RTL at 0.833 ns, the port comparison with the base and its bad case, and the bad case
of the access table. The grade's mutants and coverage do not fit CI's time and run in
`make signoff`, in the grade's sign-off. In a clean clone of commit 89580ac with an
empty HOME, at 8 threads and alone on the machine, CI passed 14 of 14 steps in 9 min
37 s: the base's bench with its mutants and coverage 207 s, the early sign-off 154 s,
the grade's bench 98 s, and the rest under 30 s a step.

`make signoff` runs outside CI. It builds the base to GDS, runs the `signoff` command
on it and, beside that, the project's own checks: the four-state reset run, the scan
shift simulation through every chain, the final layout check (SLVT share, outline and
utilization, reserved M7 tracks, layers, pins, macros), the clock tree report at SS,
TT and FF, the hold-buffer count by kind of path, the IR feed points and the timing at
the updated kit's capacitance. It then builds the kit-update ECO with its own checks
(no banned cell, outline, pins and macros frozen, at most 5% of cells changed) and the
base's checks on its outputs. It builds the grade with the base's checks on its
outputs, the port comparison with the base, and the ECO's banned-cell and frozen-slot
checks, builds the three hand-off view sets with their corner check and the comparison
of their timing models with flat timing, and runs the `signoff` command on the ECO and
on the grade side by side, each with half the threads. On each configuration's
sign-off timing it then runs the reset step check, which fails under 1,000 years for
six instances, and for the grade the check of both readings of its bound, the bad case,
the port slack and the macro clock gate enables. Run r40 took 1 h 21 min at 12
threads. The power tables (`make power-table RUN=r37`, and with `GRADE=mfs_4800`) are
run after it on its outputs, not beside it.

Releases 1.0 and 1.2.1 are built from commit fb952cf, and releases 1.1 and 1.2 of the
grade from their release commits, 42e2749 and 5319c06, as the integration notes say
(section 11.7).
