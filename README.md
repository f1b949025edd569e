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

The picture shows the placed DDR5-4800 grade of release 1.2.1 (run r35): the macro
row on the south edge, the pins as white bands on the north, west and east edges, and
the cells coloured by unit (blue `u_req` and `u_cfg`, orange `u_order`, red `u_rsp`,
teal `u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow `u_repq`, purple
`u_patrol` and pacing, pink `u_steer` and `u_wenc`, grey clock, scan and port cells).
The base's picture is runs/img/units.png.

**Release 1.2.1, not signed off.** Run r35 is `make signoff` from a clean checkout of
commit fb952cf, which names release 1.2.1, cloned beside the working checkout so that
the sign-off's lock check ran and passed: 42 of 42 steps passed. The base and the ECO
are release 1.0's layouts byte for byte (`make released`) and end at SIGNOFF OPEN, as
in release 1.0. The grade ends at SIGNOFF OPEN with 28 checks passed and only its
mutant row open, and every own check of it passed. From release 1.2.1 every path out
of the grade's reset step 1 is held to 533 ps, so the step keeps 344.9 ps of
resolution time, an MTBF of 3.6e7 years for six instances against the aim of 1,000
(5.3 years in release 1.2), and `make signoff` runs that check on all three
configurations. The grade's stages now read the output ports as sign-off does. The
grade takes 47.1 mW at TT on the workload, against the target of at most 60 mW. No
configuration is at SIGNOFF PASS, and `signoff run --release` was not run, because
the mutant rows are open and it allows nothing open. The commits after fb952cf change
documents, records, runs/signoff.csv and the power table, and none changes a build
input or a step of make signoff, so every figure below holds for the release commit.
All runs are listed in [runs/runs.rst](runs/runs.rst); releases 1.1 and 1.2 of the
grade stay buildable from their commits 42e2749 and 5319c06.

## Targets and results

The following table holds the specification's targets against the results of run
r35, `make signoff` from a clean checkout of commit fb952cf, for the base, the ECO
and release 1.2.1 of the grade, with release 1.2 of the grade (run r31) in the last
column. The base runs on the installed kit, the ECO and the grade on the updated kit
(12% more wire capacitance on M1 to M7, banned cells). The macros have typical views
only, so timing and power that rest on them are estimates. Release 1.1's figures are
in runs/r26_grade_signoff.rst.

| Target | Limit | Base, run r35 | ECO, run r35 | Grade 1.2.1, run r35 | Grade 1.2, run r31 |
|---|---|---|---|---|---|
| Clock `clk_mc` | 0.909 ns, and 0.833 ns for the grade | 0.909 ns | 0.909 ns | 0.833 ns | 0.833 ns |
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +38.6 ps (func), +722.8 ps (shift) | +24.9 ps (func), +717.6 ps (shift) | +23.8 ps (func, `u_patrol.resilver_count[12]`), +628.0 ps (shift) | +26.4 ps (func), +631.1 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +19.9 ps at SS, +5.7 ps at FF | +22.2 ps at SS, +7.3 ps at FF | +17.3 ps at SS, +2.9 ps at FF (both modes) | +9.6 ps at SS, +2.7 ps (func) and +1.5 ps (shift) at FF |
| Port budgets from the mean clock arrival | 360 / 320 / 500 ps | met; worst input setup +41.0 ps (`up_rsp_ready`) | met | met; worst input setup +34.6 ps (`mir_wdat_ready`), input hold +2.9 ps (`make port-slack`) | met; +26.4 ps (`mir_wdat_ready`) |
| Read request to channel command | <= 4 cycles | 4 (bench `workload`) | 4 | 4 (3.33 ns) | 4 |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 | 2.000 |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 | 2.000 |
| SLVT share | <= 28% of instances | 5.50% (`make final-check`) | 5.48% | 6.04% | 10.28% |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.91% | VDD 1.06%, VSS 1.91% | VDD 0.44%, VSS 0.81% (3.3 and 2.2 mW a macro) | VDD 0.44%, VSS 0.76% |
| Slew, capacitance, fanout | Liberty's limits; 320 ps on every pin for the grade | pass, 13 of 13 | pass, 13 of 13 | pass, 13 of 13, every pin held to 320 ps | pass, 13 of 13 |
| Clock-pin slew at TT | <= 60 ps | 44.8 ps at any tree pin (`make clock-report`) | 44.9 ps | 47.8 ps at any tree pin | 49.4 ps |
| Port registers from the mean arrival | 5% of the period or 30 ps | 8.9 ps at SS | 9.5 ps | 10.4 ps at SS | 13.2 ps |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 17.5 ps at SS | 17.7 ps | 21.0 ps at SS, behind their gates | 5.7 ps |
| Macro clock gate enables | setup at SS, hold at FF | n/a | n/a | 13 of 13 met; least setup +65.0 ps at SS (`u_rdat0` read gate), least hold +87.7 ps at FF (`make gate-enables`) | 13 of 13 met; +96.6 ps |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2 | unchanged (frozen) | unchanged (fixed figures, frozen) | unchanged |
| Pins, pin order, macros | the base's, for the ECO and the grade | n/a | 0 of 1,975 pins and 0 of 8 macros differ | 0 of 1,975 pins and 0 of 8 macros differ (`make grade-frozen`) | the same |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | pass; 0 | pass; 0 | pass; 0 |
| DRC | no class beyond a stock block's | pass | pass | pass | pass |
| LVS, equivalence, crossings | sign-off | pass | pass | pass | pass |
| Gate-level simulation | sign-off | pass, 24 of 24 | pass, 24 of 24 | pass, 24 of 24 | pass, 24 of 24 |
| Every port against the base, every cycle | the grade's promise | n/a | n/a | 12 of 12 runs identical (`make grade-ports`) | the same |
| Logic cells | about 48,000 | 51,536 (sign-off's count, buffers and ties aside) | n/a (same RTL) | 51,890 (patched RTL) | 51,890 |
| Scan chains | <= 600 flops each | 36 chains, at most 536, all shift (`make scan-sim`) | all shift | 36 chains, at most 537, all shift | the same |
| Hold buffers | none set | 4,312: scan 882, macros 200, ports 2,763, register to register 467 | 4,312 | 3,810: scan 657, macros 220, ports 2,578, register to register 355 | 3,560 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), and 20 of 20 | 24 of 30 (open), 20 of 20 | 25 of 30 (open) on its own draw, and 20 of 20 | the same |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.6% branches | same | 98.9% lines, 98.6% branches | the same |
| Power, TT, workload | the grade from 1.2: at most 60 mW | 77.2 mW (SS 73.9, FF 82.6; `make power-table`) | 77.7 mW | 47.1 mW (SS 43.5, FF 53.3; `make power-table GRADE=mfs_4800 RUN=r35`) | 47.2 mW (SS 43.8, FF 53.4) |
| Macro power at TT: limits' part, Liberty part | none set | n/r | n/r | 20.9 mW, 5.2 mW | 20.9 mW, 5.2 mW |
| Reset step 1: resolution time, MTBF of six instances | 1,000 years a chip (specification 6.3; `make reset-mtbf`) | 494.8 ps, 6.8e13 years | 467.1 ps, 4.8e12 years | 344.9 ps, 3.6e7 years, under a bound of 533 ps | 180.9 ps, 5.3 years (missed) |
| Banned cells of the kit update | none after the ECO, none in the grade | 653 in the base (`make kit-timing`) | 0 (`make eco-banned`) | 0 (`make grade-banned`) | 0 |
| Cells changed by the ECO | <= 5% beside the replacements | n/a | 41 of 66,038 (0.06%), 653 banned rebuilt with 1,306 cells | n/a | n/a |

## Open items

- Mutants: 24 of 30 against a bar of 26 in the base and the ECO, which share the RTL
  and the bench, and 25 of 30 in the grade, whose patched RTL gives its own draw; 20
  of 20 in control logic in all three. Three attempts (runs r06, r12, r15) each added
  cases. The survivors are studied in doc/verification.rst, sections 6 and 7: 15 and
  24 are proved to change no output of their module after a reset (run r17), 8 moves a
  load within the cycle, which only timing sees, 26 is a redundant term, argued but not
  proved, and 14 changes only a payload that the interface leaves undefined in the base
  and nothing at all in the grade, where the macro's read clock gate has the same
  enable (every port of all 12 runs equal, `make grade-ports-mutant`, not a proof).
  No bench can catch any of them, so on these draws the bars are out of reach without
  a change to the RTL. The rows stay in signoff/pending, and no configuration is signed
  off.
- The grade's hold at FF is thin: +2.9 ps in both modes in release 1.2.1, at the north
  input `up_wdat_data[226]` (+1.5 ps in release 1.2). It is limited by repairing hold
  only where it fails. Taking every end under 5 ps to 6 ps on extracted wires gave
  +9.1 ps for 1,346 more hold buffers and 14 to 29 ps of input setup (run r34), and was
  not taken.
- The stages and sign-off now time the ports alike (within 2.2 ps on the same
  parasitics, runs r33 and r34), but the flow's own extraction holds 9.8% more wire
  capacitance than sign-off's, so the final stage reads the west ready input 14.9 ps
  and the north outputs 12.0 ps more harshly than sign-off; the other edges lie within
  10 ps. OpenROAD's extraction of the same DEF equals sign-off's, so the cause is the
  router's extraction. It errs on the safe side. Mending it needs OpenROAD's
  extraction in every repair stage, and so a new layout.
- The locked bench passes an `up_irq` that comes one cycle late (tests/cases/
  grade_ports_bad.patch): it looks at the interrupt several cycles after the event.
  `make grade-ports` catches it, by comparing every port of the grade with the base's
  in every cycle, but the bench of release 1.0 is locked.
- Shift power is an estimate of the project's own (doc/integration.rst, sections 7 and
  11.4), since the sign-off's activity never shifts the chains. In the grade the
  macros are clocked in shift only when the chains' data opens their gates.
- The reset step's failure rate rests on an estimated tau of 10.4 ps, from the kit's
  inverter delay (specification, 6.3). The grade's bound guarantees 300 ps, 1,000 years
  for six instances up to a tau of 13.3 ps, and its layout keeps 344.9 ps (up to
  15.3 ps). No circuit simulation of the latch at SS has been run.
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
    make released     # the base's and the ECO's netlists and DEFs against release 1.0's sums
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
`make signoff`, in the grade's sign-off. CI took 20 min 56 s at 4 threads in a clean
clone of commit 5256b45 with an empty HOME and no other run on the machine (14 steps
passed): the base's bench with its mutants and coverage 517 s, the early sign-off
349 s, the grade's bench 132 s, and the rest under 70 s a step. In a clean clone of
commit 77264db, the same way and also alone on the machine, it took 18 min 21 s and
passed 14 of 14.

`make signoff` runs outside CI. It builds the base to GDS, runs the `signoff` command
on it and, beside that, the project's own checks: the four-state reset run, the scan
shift simulation through every chain, the final layout check (SLVT share, outline and
utilization, reserved M7 tracks, layers, pins, macros), the clock tree report at SS,
TT and FF, the hold-buffer count by kind of path, the IR feed points and the timing at
the updated kit's capacitance. It then builds the kit-update ECO with its own checks
(no banned cell, outline, pins and macros frozen, at most 5% of cells changed) and the
base's checks on its outputs, and compares the base's and the ECO's netlists and DEFs
with release 1.0's sums. It builds the grade with the base's checks on its outputs, the
port comparison with the base, and the ECO's banned-cell and frozen-slot checks,
builds the three hand-off view sets with their corner check and the comparison of
their timing models with flat timing, and runs the `signoff` command on the ECO and on
the grade. On each configuration's sign-off timing it then runs the reset step check,
which fails under 1,000 years for six instances, and for the grade the check of both
readings of its bound, the bad case, the port slack and the macro clock gate enables.
Run r35 took 3 h 39 min at 8 threads, 42 of 42 steps passed. The power table (`make power-table GRADE=mfs_4800 RUN=r35`) is run
after it on its outputs.

Releases 1.1 and 1.2 of the grade are built from their release commits, 42e2749 and
5319c06, as the integration notes say (section 11.7).
