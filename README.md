# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 with eight SRAM macros, in two grades that fit one slot of the top: the
base at 1.1 GHz for DDR5-4400, with its kit-update ECO, and `mfs_4800` at 1.2 GHz for
DDR5-4800, built on the updated kit from the start.

<img src="runs/img/units_4800.png" alt="Placed DDR5-4800 grade coloured by unit" width="480">

The picture shows the placed DDR5-4800 grade (`make flow-image GRADE=mfs_4800`, run
r26): the macro row on the south edge, the pins as white bands on the north, west and
east edges, and the cells coloured by unit (blue `u_req` and `u_cfg`, orange
`u_order`, red `u_rsp`, teal `u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow
`u_repq`, purple `u_patrol` and pacing, pink `u_steer` and `u_wenc`, grey clock, scan
and port cells). The base's picture is runs/img/units.png.

**Release 1.1, not signed off.** Run r25 is `make signoff` from a clean checkout of
commit 836b81a. It rebuilt the base and the ECO byte for byte as in release 1.0 (runs
r16 and r19) and signed both off as SIGNOFF OPEN, with only the mutant score open
(24 of 30 against a bar of 26). Its grade part ran on settings that were superseded
while it ran, and was stopped before the grade's sign-off. Run r26 is
`SIGNOFF_PARTS=grade make signoff` from a clean checkout of commit 260efeb, which
rebuilt the base byte for byte again and built, checked and signed off the grade:
SIGNOFF OPEN, 28 checks passed, with only the mutant score open (the same 24 of 30 as
the base's), and every own check of the grade passed. No single run signed off all
three configurations on one commit. No configuration is at SIGNOFF PASS, and
`signoff run --release` was not run, because it allows nothing open. The commits
after 260efeb change documents, records and runs/signoff.csv only, so every figure
below holds for the release commit. All runs are listed in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The following table holds the specification's targets against the results of the base
and the ECO in run r25 (which repeats run r16 exactly) and of the grade in run r26. The
base runs on the installed kit, the ECO and the grade on the updated kit (12% more wire
capacitance on M1 to M7, banned cells). The macros have typical views only, so timing
and power that rest on them are estimates.

| Target | Limit | Base, run r25 | ECO, run r25 | Grade, run r26 |
|---|---|---|---|---|
| Clock `clk_mc` | 0.909 ns, and 0.833 ns for the grade | 0.909 ns | 0.909 ns | 0.833 ns |
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +38.6 ps (func), +722.8 ps (shift) | +24.9 ps (func), +717.6 ps (shift) | +10.2 ps (func, `mir_wdat_ready`), +629.6 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +19.9 ps at SS, +5.7 ps at FF | +22.2 ps at SS, +7.3 ps at FF | +26.5 ps at SS, +6.8 ps at FF |
| Port budgets from the mean clock arrival | 360 / 320 / 500 ps | met; worst input setup +41.0 ps (`up_rsp_ready`) | met | met; worst input setup +11.0 ps (`mir_wdat_ready`), `make port-slack` |
| Read request to channel command | <= 4 cycles | 4 (bench `workload`) | 4 | 4 (3.33 ns) |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | 2.000 | 2.000 |
| SLVT share | <= 28% of instances | 5.50% (`make final-check`) | 5.48% | 10.4% |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.91% | VDD 1.06%, VSS 1.91% | VDD 1.10%, VSS 1.93% (3.3 and 2.2 mW a macro) |
| Slew, capacitance, fanout | Liberty's limits | pass, 13 of 13; worst slew 0.276 ns at SS | pass, 13 of 13; worst slew 0.268 ns at SS | pass, 13 of 13; worst slew 0.279 ns at SS |
| Clock-pin slew at TT | <= 60 ps | 44.8 ps at any tree pin (`make clock-report`) | 44.9 ps | 56.6 ps at any tree pin |
| Port registers from the mean arrival | 5% of the period or 30 ps | 8.9 ps at SS | 9.5 ps | 13.1 ps at SS |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 17.5 ps at SS | 17.7 ps | 28.5 ps at SS |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2 | unchanged (frozen) | unchanged (fixed figures, frozen) |
| Pins, pin order, macros | the base's, for the ECO and the grade | n/a | 0 of 1,975 pins and 0 of 8 macros differ | 0 of 1,975 pins and 0 of 8 macros differ (`make grade-frozen`) |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | pass; 0 | pass; 0 signal shapes on reserved tracks |
| DRC | no class beyond a stock block's | pass | pass | pass |
| LVS, equivalence, crossings | sign-off | pass | pass | pass |
| Gate-level simulation | sign-off | pass, 24 of 24 | pass, 24 of 24 | pass, 24 of 24 |
| Logic cells | about 48,000 | 51,536 (sign-off's count, buffers and ties aside) | n/a (same RTL) | 51,648 (same RTL; synthesis at 0.833 ns) |
| Scan chains | <= 600 flops each | 36 chains, at most 536, all shift (`make scan-sim`) | all shift | 36 chains, at most 536, all shift |
| Hold buffers | none set | 4,312: scan 882, macros 200, ports 2,763, register to register 467 | 4,312 | 4,150 (5,819 with the base's margins, run r21): scan 429, macros 162, ports 2,875, register to register 684 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), and 20 of 20 | 24 of 30 (open), 20 of 20 | 24 of 30 (open), and 20 of 20 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.6% branches | same | 98.9% lines, 98.6% branches |
| Power, TT, workload | none set | 77.2 mW (SS 73.9, FF 82.6; `make power-table`) | 77.7 mW | 84.7 mW (SS 81.4, FF 90.7; `make power-table GRADE=mfs_4800`) |
| Banned cells of the kit update | none after the ECO, none in the grade | 653 in the base (`make kit-timing`) | 0 (`make eco-banned`) | 0 (`make grade-banned`) |
| Cells changed by the ECO | <= 5% beside the replacements | n/a | 41 of 66,038 (0.06%), 653 banned rebuilt with 1,306 cells | n/a |

## Open items

- Mutants: 24 of 30 against a bar of 26, in all three configurations, which share the
  RTL and the bench. Three attempts (runs r06, r12, r15) each added cases, and the
  last caught mutant 2 with a check of the turn order of both channels. The six
  survivors are studied in doc/verification.rst, section 6: three (15, 16, 24) are
  proved to change no output of their module after a reset (run r17), one (8) moves a
  load within the cycle, which only timing sees, one (14) changes the write data
  payload while valid is low, where the interface leaves it undefined, and one (26) is
  a redundant term, argued but not proved. Two more would have to be caught to meet
  the bar; by the proofs and the arguments there, at most one (14) could be, and only
  if the interface defined that payload, so on this draw the bar is out of reach
  without a change to the frozen RTL. The rows stay in signoff/pending, and no
  configuration is signed off.
- The grade's margins are thin: setup +10.2 ps at SS on `mir_wdat_ready`, hold +6.8 ps
  at FF, VSS drop 1.93% against 2%, clock slew 56.6 ps at TT against 60 ps. The reset
  step's failure rate at 1.2 GHz (specification, section 11.7) keeps 1,000 years for
  six instances only up to a tau 14% above the estimate.
- The sign-off holds the kit's SIMPLE cells (OR, AND and the like) to their library's
  default transition of 4,000 ps, not 320 ps (run r24). Only the flow's own slew
  stage holds them to 320 ps, on the flow's extraction, before the last resize; no
  check reads them again on the sign-off's parasitics.
- The flow's stages read the constraints before any wire exists, and time the input
  ports about 8 ps more kindly than the sign-off (run r23). The grade's setup margins
  cover it; the base's stages are left as released.
- Shift power is an estimate of the project's own (doc/integration.rst, sections 7 and
  11.4), since the sign-off's activity never shifts the chains.
- No view has been used in a real top. The timing models were compared with flat
  timing of the block in a one-level top of the project's own (`make handoff`); the
  macros' timing and power rest on typical views only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `designs/` | design file of the DDR5-4800 grade (the base's is design.json) |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, placement, scan, clock tree, routing, repair, final and view scripts, settings by stage and grade (flow/settings/mfs_4800/); GDS merge |
| `tools/` | everything specific to the team's EDA tools: synthesis script, make include, versions |
| `scripts/` | CI and sign-off drivers; floorplan, final layout, clock tree, scan shift, hold count and IR feed point scripts; kit update |
| `tests/cases/` | bad inputs that the project's own checks must fail on |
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
    make reset-mtbf   # failure rate of the single reset step flop (specification 6.3)
    make survivor-proofs  # surviving mutants proved at their module's outputs (outside CI)
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

Every target takes `GRADE=mfs_4800` for the DDR5-4800 grade, which builds in
build/mfs_4800 on the updated kit (`make kit-update` first, which its synthesis
waits for); without it a target serves the base.

The test command is `make ci`, which `.ci/run` calls. CI runs the sign-off's lock,
design, bench, mutant and coverage checks, the four-state reset run, the flow through
placement with its floorplan and scan check, equivalence, the scan shift and the early
sign-off for the base, and the lock, design and bench checks at 0.833 ns for the grade.
`make signoff` runs outside CI. It builds the base to GDS, runs the `signoff` command
on it and, beside that, the project's own checks: the four-state reset run, the scan
shift simulation through every chain, the final layout check (SLVT share, outline and
utilization, reserved M7 tracks, layers, pins, macros), the clock tree report at SS,
TT and FF, the hold-buffer count by kind of path, the IR feed points and the timing at
the updated kit's capacitance. It then builds the kit-update ECO with its own checks
(no banned cell, outline, pins and macros frozen, at most 5% of cells changed) and the
base's checks on its outputs, builds the grade with the base's checks on its outputs
and the ECO's banned-cell and frozen-slot checks, builds the three hand-off view sets
with their corner check and the comparison of their timing models with flat timing,
and runs the `signoff` command on the ECO and on the grade. Run r25 took 2 h 20 min
for the base and the ECO (its grade part stopped), and run r26 1 h 41 min for the grade
alone, at 8 threads.
