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

The picture shows the placed DDR5-4800 grade of run r41: the macro row on the south
edge, the pins as white bands on the north, west and east edges, and the cells
coloured by unit (blue `u_req` and `u_cfg`, orange `u_order`, red `u_rsp`, teal
`u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow `u_repq`, purple `u_patrol` and
pacing, pink `u_steer` and `u_wenc`, grey clock, scan and port cells). The base's
picture of run r41 is runs/img/units.png, and its routed layout runs/img/final.png
(`make flow-image`).

**Status.** No configuration is signed off. The layouts of the base, the ECO and the
DDR5-4800 grade were built at commit 6c34887 in run r41, `make signoff` from a clean
clone at 10 threads (runs/r41_make_signoff.rst). Run r42, the sign-off of those
layouts at commit 83a4470 (runs/r42_signoff.rst), ends at **SIGNOFF OPEN** for the
base (28 passed), the ECO (29 passed) and the grade (29 passed, 49.8 mW on the
workload against at most 60 mW). In each, every check passed but the mutant bar, all
24 gate-level runs included. The bench catches 24 of 30 mutants of the base's draw and
25 of 30 of the grade's, against 26. The bar stands in signoff/pending as a row of
the sign-off tool, whose equivalence proofs do not decide on this design, and the
project's proofs stand in for the survivors that change no output (open items).
`signoff run --release` of the base on the same layouts ends at SIGNOFF FAIL with the
mutant bar as its only failure (28 passed); it was not run for the ECO or the grade.

The commits after 6c34887 change the bench, documents, records, scripts outside the
build and signoff/pending, and none changes a build input, so every layout figure
below holds for the RTL and flow of commit 6c34887. After run r42 the bench gained two
cases of the resilver progress map's `MAP_DATA` path, `progress_map_data` and
`progress_mark_behind_map_data` (doc/verification.rst, sections 3 and 5). On the bench
with them, `make bench` of the base passes all 12 runs, catches 24 of 30 mutants, as
before, with 20 of 20 in control logic, and covers 99.2% of lines and 99.0% of
branches; the grade's bench passes all 12 runs at 0.833 ns (run r43,
runs/r43_bench_progress.rst). The table's other bench figures are run r41's. All runs are listed in
[runs/runs.rst](runs/runs.rst). Releases 1.0 and 1.2.1 are rebuilt from commit fb952cf
(`make released` checks the base and the ECO there), releases 1.1 and 1.2 of the grade
from 42e2749 and 5319c06.

## Targets and results

The following table holds the specification's targets against the results of run
r41, `make signoff` of commit 378ea21 (layouts of 6c34887), with release 1.2.1 of the
grade (run r35) in the last column; run r42's sign-off of the same layouts gave the same
figures. The base runs on the installed kit, the ECO and
the grade on the updated kit (12% more wire capacitance on M1 to M7, banned cells). The
macros have typical views only, so timing and power that rest on them are estimates.
Release 1.0's base and ECO figures are in runs/r35_make_signoff.rst.

| Target | Limit | Base, run r41 | ECO, run r41 | Grade, run r41 | Grade 1.2.1, run r35 |
|---|---|---|---|---|---|
| Clock `clk_mc` | 0.909 ns, and 0.833 ns for the grade | 0.909 ns | 0.909 ns | 0.833 ns | 0.833 ns |
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +32.6 ps (func, resilver pointer), +668.5 ps (shift) | +29.7 ps (func, repair data macro to the encoder), +658.4 ps (shift) | +4.3 ps (func, `mir_wdat_ready` to the mirror's write data read pointer), +635.2 ps (shift) | +23.8 ps (func), +628.0 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +27.6 ps at SS, +8.3 ps at FF | +27.7 ps at SS, +8.3 ps at FF | +24.7 ps at SS, +6.9 ps at FF | +17.3 ps at SS, +2.9 ps at FF |
| Port budgets from the mean clock arrival | 360 / 320 / 500 ps | met (sign-off) | met | met; worst input setup +4.3 ps (`mir_wdat_ready`), input hold +11.5 ps (`pri_ret_valid`, `make port-slack`) | met; +34.6 ps (`mir_wdat_ready`) |
| Read request to channel command | <= 4 cycles | 4, the largest of every measured read, with both channels online and with either offline (bench `workload`, offline cases; random runs fail over 4) | 4 (same RTL) | 4 (3.33 ns) | 4 (isolated reads only) |
| Sustained demand writes | <= 2.0 cycles a line | 2.000; 2.000 with a channel offline, writes alternating with reads | 2.000 | 2.000; 2.000 offline | 2.000 |
| Sustained demand reads | <= 2.0 cycles a line | 2.000; 2.000 offline | 2.000 | 2.000; 2.000 offline | 2.000 |
| SLVT share | <= 28% of instances | 5.19% (`make final-check`) | 5.18% | 8.93% | 6.04% |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.92% | VDD 1.06%, VSS 1.92% | VDD 0.45%, VSS 0.77% | VDD 0.44%, VSS 0.81% |
| Slew, capacitance, fanout | Liberty's limits; 320 ps on every pin for the grade | pass, 13 of 13 | pass, 13 of 13 | pass, 13 of 13, every pin held to 320 ps | pass, 13 of 13 |
| Clock-pin slew at TT | <= 60 ps | 44.8 ps at any tree pin (`make clock-report`) | 44.8 ps | 47.5 ps | 47.8 ps |
| Port registers from the mean arrival | 5% of the period or 30 ps | 10.8 ps at SS | 11.1 ps | 12.8 ps | 10.4 ps |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 20.5 ps at SS | 21.3 ps | 21.8 ps, behind their gates | 21.0 ps |
| Macro clock gate enables | setup at SS, hold at FF | n/a | n/a | 13 of 13 met; least setup +55.7 ps at SS (`u_rsv` gate), least hold +84.0 ps at FF (`u_fmap0` gate) (`make gate-enables`) | 13 of 13 met; +65.0 ps |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2 | unchanged (frozen) | unchanged (fixed figures, frozen) | unchanged |
| Pins, pin order, macros | the base's, for the ECO and the grade | n/a | the same (`make eco-frozen`) | the same (`make grade-frozen`) | the same |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | pass | pass | pass; 0 |
| DRC | no class beyond a stock block's | pass | pass | pass | pass |
| LVS, equivalence, crossings | sign-off | pass | pass | pass | pass |
| Gate-level simulation, with the output timing check | sign-off | pass, 24 of 24 | pass, 24 of 24 | pass, 24 of 24 | pass, 24 of 24 (without it) |
| Every port against the base, every cycle | the grade's promise | n/a | n/a | 12 of 12 runs identical (`make grade-ports`) | 12 of 12 identical |
| Logic cells | about 48,000 | 56,979 (sign-off's count, buffers and ties aside) | n/a (same RTL) | 57,351 (patched RTL) | 51,890 |
| Scan chains | <= 600 flops each | 36 chains, at most 558, all shift (`make scan-sim`) | all shift | 36 chains, at most 559, all shift | 36 chains, at most 537 |
| Hold buffers | none set | 6,232: scan 802, macros 232, ports 3,835, register to register 1,363 | 6,232 | 5,140: scan 1,119, macros 196, ports 2,418, register to register 1,407 | 3,810 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | **24 of 30** (open, the tool's row; 16, 17 and 27 proved by the project), and 20 of 20 (commit dbc3540) | **24 of 30**, 20 of 20 | **25 of 30** on its own draw (open, the same row), and 20 of 20 | 25 of 30 (open) |
| RTL coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | same | 99.3% lines, 98.6% branches | 98.9%, 98.6% |
| Power, TT, workload | the grade from 1.2: at most 60 mW | 80.1 mW (sign-off's power check) | 80.6 mW | 49.8 mW | 47.1 mW (SS 43.5, FF 53.3) |
| Reset step 1: resolution time, MTBF of six instances | 1,000 years a chip (specification 6.3; `make reset-mtbf`) | 376.6 ps under a bound of 609 ps, 8.1e8 years (1,000 years up to a tau of 16.7 ps) | 349.3 ps, 5.9e7 years (up to 15.5 ps) | 344.8 ps under a bound of 533 ps, 3.5e7 years (up to 15.3 ps) | 344.9 ps, 3.6e7 years |
| Banned cells of the kit update | none after the ECO, none in the grade | 737 in the base (`make kit-timing`) | 0 (`make eco-banned`) | 0 (`make grade-banned`) | 0 |
| Cells changed by the ECO | <= 5% beside the replacements | n/a | 151 of 75,140 (0.20%), 737 banned rebuilt with 1,474 cells | n/a | n/a |

The power table of the base (doc/power_table.rst) and the macro access table of the
grade (doc/macro_access_4800.rst) come from run r41's layouts and RTL; the grade's power
table at SS and FF (doc/power_table_4800.rst) is made from run r41 after it. The RTL
holds about 57,000 logic cells against the plan's 48,000, and the placed base fills
59.4% of the frozen core with its cells and macros, against 70%.

## Open items

- Mutants: the bench catches 24 of 30 of the base's draw and 25 of 30 of the grade's,
  against 26. The bar stands in signoff/pending (`mfs*:mutants:all`) as a row of the
  sign-off tool: its mutant check gives each equivalence proof 20 s of CPU, at
  patience 3 and at patience 10 alike, and on this design every proof of a sequential
  change ended with an empty log, so mutants that change no output count as
  survivors. The project's own proofs stand in (`make survivor-proofs`,
  doc/verification.rst, section 6.1): mutant 16 changes no output of `mfs_steer`
  under the inputs that the rest of the block gives, and 17 and 27 none after a
  reset. The sign-off sets 17 aside in the grade but not in the base. Survivors 8, 14
  and 15 stay (section 6): 8 moves a load within the cycle, 14 changes only the write
  data payload while its valid is low after a reset, and 15 is equivalent only after
  a reset. Mutant 16 became equivalent when each copy's failed map got its own port;
  the term of `pend_merged` that it changes is now redundant, and is kept, since the
  design is not changed to remove a mutant.
- The grade's setup margin is +4.3 ps at SS (`mir_wdat_ready` to the mirror's write
  data read pointer) and its hold margin +6.9 ps at FF. Its register clock gates take
  the SLVT cell, and flops that end failing setup paths after routing take their SLVT
  flavour.
- The read issue probe judges its reasons for a read over 4 cycles from the ports,
  and can excuse a read that was late for another cause. Its broadest reason, a busy
  response port, leaves out most reads of a sustained stream, so the offline rate case
  checks the rate itself. Its reason for a read behind a `MAP_DATA` access that waits
  for a missed write's failed bit replays the block's map port from the ports, so a
  misreading shared with the RTL would not show. It ends a read's hold of a later
  write 3 cycles before the read's first response beat, which is later than the block
  when the response waits for `up_rsp` (doc/verification.rst, section 3.1). Every run
  prints its counts by reason.
- A read reaches its command in more than 4 cycles behind requests above a path's
  rate, as specification 3.2 lists: behind two demand writes accepted back to back in
  5 cycles, and behind three in 6, since the encoder takes one write every two cycles,
  a write that sends no command included; behind a `MAP_DATA` access that waits for
  the failed bits of missed writes; and behind a read whose channel's command queue is
  full. While four immediate responses wait for `up_rsp`, because it stalls or
  carries read responses, which take it in turn with them, reads leave the intake
  every second cycle, and with five, no request leaves it. A response counts until its
  last beat is on `up_rsp`. Reads that the retry unit answers poisoned with no return
  count among them, and the counts are five and six while the response unit holds four
  (specification 3.2, run r44).
- The stages and sign-off time the ports alike (within 2.2 ps on the same parasitics,
  runs r33 and r34), but the flow's own extraction holds 9.8% more wire capacitance
  than sign-off's, so the final stage reads some port paths up to 15 ps more harshly
  than sign-off. It errs on the safe side.
- Two of fifteen one-line faults put by hand into the progress map's `MAP_DATA` path
  pass the bench; they are argued, not proved, to change no value
  (doc/verification.rst, section 8). The case `progress_mark_behind_map_data` reaches
  the walk's read-modify-write of its progress row only through the timing of seed 1,
  which the ports do not show; three broken copies in tests/cases/, run by CI, show
  that it still does.
- The bench passes an `up_irq` that comes one cycle late (tests/cases/
  grade_ports_bad.patch): it looks at the interrupt several cycles after the event.
  `make grade-ports` catches it, by comparing every port of the grade with the base's
  in every cycle.
- The model marks the failed bit of a dropped patrol repair only as possible, since it
  approximates patrol repairs from the read results; the channel model takes write
  data ahead of its command only while a case holds the command port.
- The logic cell count is about 57,000 against about 48,000 in the plan.
- `mfs_steer` uses `mark_wait` and `mark_clash` before it declares them, which strict
  SystemVerilog rejects. Synthesis, the simulator and the sign-off accept it, and the
  survivor proofs read the RTL with use before declaration allowed. Moving the
  declarations changes no logic, but it changes a build input, so it waits for the
  next change of the RTL.
- Shift power is an estimate of the project's own (doc/integration.rst, sections 7 and
  11.4), since the sign-off's activity never shifts the chains. In the grade the
  macros are clocked in shift only when the chains' data opens their gates.
- The reset step's failure rate rests on an estimated tau of 10.4 ps, from the kit's
  inverter delay (specification, 6.3). The bound of every configuration guarantees
  300 ps, 1,000 years for six instances up to a tau of 13.3 ps. No circuit simulation
  of the latch at SS has been run.
- No view has been used in a real top. The timing models were compared with flat
  timing of the block in a one-level top of the project's own (`make handoff`, within
  8.3 ps in run r41); the macros' timing and power rest on typical views only.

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
Where the sign-off cannot serve the design, its row in signoff/pending starts with
'tool:' and the project's own check stands in: this holds for the mutant bar, whose
equivalence proofs do not decide on this design, and `make survivor-proofs` stands in
for them.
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
    make survivor-proofs  # surviving mutants proved at their module's outputs, in place of the
                          # sign-off's undecided proofs (outside CI; survivor-proofs-bad)
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

Every target takes `GRADE=mfs_4800` for the DDR5-4800 grade, which builds in
build/mfs_4800 on the updated kit (`make kit-update` first, which its synthesis
waits for); without it a target serves the base.

The test command is `make ci`, which `.ci/run` calls. CI runs the sign-off's lock,
design, bench, mutant and coverage checks, the four-state reset run, the bench against
each broken copy of the RTL in tests/cases/ (`bench-cases`), the flow through
placement with its floorplan and scan check, equivalence, the scan shift and the early
sign-off for the base; for the grade, the lock, design and bench checks on its patched
RTL at 0.833 ns, the port comparison with the base and its bad case, and the bad case
of the access table. The grade's mutants and coverage do not fit CI's time and run in
`make signoff`, in the grade's sign-off. In a clean clone of commit ccc4f2d with an
empty HOME, at 8 threads and alone on the machine, CI passed 15 of 15 steps in 15 min
23 s (run r43): the base's bench with its mutants and coverage 374 s (the mutant bar
open on its pending row), the early sign-off 200 s, the grade's bench 114 s,
bench-cases 44 s, and the rest under 51 s a step. CI of commit 7c527fb, run the same
way, passed 15 of 15 steps in 15 min 56 s (run r44). `.ci/run` first stops with a plain
reason when under 4 GB are free under build/; the run writes about 1.9 GB there.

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
the port slack and the macro clock gate enables. Run r41 took 1 h 33 min at 10
threads with its layout stages already built (about 3 min a configuration). The power
tables (`make power-table RUN=r41`, and with `GRADE=mfs_4800`) are run after it on its
outputs, not beside it.

Releases 1.0 and 1.2.1 are built from commit fb952cf, and releases 1.1 and 1.2 of the
grade from their release commits, 42e2749 and 5319c06, as the integration notes say
(section 11.7).
