# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5-4400 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 at 1.1 GHz with eight SRAM macros.

<img src="runs/img/units.png" alt="Placed design coloured by unit" width="480">

The picture shows the placed design (`make flow-image`; the placement of runs r13 and
r16 is the same): the macro row on the south edge, the pins as white bands on the north,
west and east edges, and the cells coloured by unit (blue `u_req` and `u_cfg`, orange
`u_order`, red `u_rsp`, teal `u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow
`u_repq`, purple `u_patrol` and pacing, pink `u_steer` and `u_wenc`, grey clock, scan
and port cells). Logic cells take the unit of the first register they feed, since
synthesis names them flat.

**Release 1.0, not signed off.** Run r16 is `make signoff` from a clean checkout of
commit eb14187: the base built to GDS and signed off in both modes, the project's own
checks, the kit-update ECO on that base, its sign-off on the updated kit and its own
checks, and the hand-off views of both. Every check of both configurations passed
except one, the mutant score (24 of 30 caught against a bar of 26), so both verdicts
are SIGNOFF OPEN, not SIGNOFF PASS. The miss stays in [signoff/pending](signoff/pending)
after three attempts (runs r06, r12 and r15), with the reason why each of the six
survivors shows at no port; run r17 proves three of them (15, 16 and 24) to change no
output of their module after a reset (`make survivor-proofs`), so that no bench can
catch them. `signoff run --release` was not run, because it allows
nothing open. Later commits than eb14187 add the power table and port slack targets
(scripts/power.mk, scripts/port_slack.tcl, signoff/mfs_power_table.toml and a scan
activity target in tools/scan.mk), the survivor proofs (scripts/survivor_proof.py,
run r17 on commit a394cae), the comparison of the timing models with flat timing
(scripts/view_top.py, run r18 on the views of run r16, now a step of `make handoff`)
and change documents and records. Run r19 is `make signoff` from a clean checkout of
commit 67a73ac, which holds all of these: both layouts came out byte for byte those
of run r16, both verdicts again SIGNOFF OPEN with only the mutant score open, and
the view comparison passed for both sets, so every figure below holds for that commit
too. All runs are listed in [runs/runs.rst](runs/runs.rst), run r16 in
[runs/r16_release_signoff.rst](runs/r16_release_signoff.rst) and run r19 in
[runs/r19_make_signoff.rst](runs/r19_make_signoff.rst).

## Targets and results

The following table holds the specification's targets against the results of run r16
(which run r19 repeats exactly),
for the base on the installed kit and for the ECO on the updated kit (12% more wire
capacitance on M1 to M7, banned cells). Both come from `make signoff` of commit eb14187.
The macros have typical views only, so timing and power that rest on them are
estimates.

| Target | Limit | Base, run r16 | ECO, run r16 |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +38.6 ps (func), +722.8 ps (shift) | +24.9 ps (func), +717.6 ps (shift), updated extraction rules |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +19.9 ps at SS, +5.7 ps at FF | +22.2 ps at SS, +7.3 ps at FF |
| Read request to channel command | <= 4 cycles | 4 (bench `workload`) | 4 |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | 2.000 |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | 2.000 |
| SLVT share | <= 28% of instances | 5.50% (`make final-check`) | 5.48% |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.91% | VDD 1.06%, VSS 1.91% |
| Slew, capacitance, fanout | Liberty's limits | pass, 13 of 13; worst slew 0.276 ns at SS | pass, 13 of 13; worst slew 0.268 ns at SS |
| Clock-pin slew at TT | <= 60 ps | 44.8 ps at any tree pin (`make clock-report`) | 44.9 ps |
| Port registers from the mean arrival | 5% of the period or 30 ps | 8.9 ps at SS | 9.5 ps |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 17.5 ps at SS | 17.7 ps |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2 | unchanged (frozen) |
| Pins, pin order, macros | frozen for the ECO | n/a | 0 of 1,975 pins and 0 of 8 macros differ |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | pass; 0 |
| DRC | no class beyond a stock block's | pass | pass |
| LVS, equivalence, crossings | sign-off | pass | pass |
| Gate-level simulation | sign-off | pass, 24 of 24 | pass, 24 of 24 |
| Logic cells | about 48,000 | 51,536 (sign-off's count, buffers and ties aside) | n/a (same RTL) |
| Scan chains | <= 600 flops each | 36 chains, at most 536, all shift (`make scan-sim`) | all shift |
| Hold buffers | none set | 4,312 (8,920 in r11): scan 882, macros 200, ports 2,763, register to register 467 | 4,312 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), and 20 of 20 | 24 of 30 (open), 20 of 20 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.6% branches | same |
| Power, TT, workload | none set | 77.2 mW (SS 73.9, FF 82.6; `make power-table`) | 77.7 mW |
| Banned cells of the kit update | none after the ECO | 653 in the base (`make kit-timing`) | 0 (`make eco-banned`) |
| Cells changed by the ECO | <= 5% beside the replacements | n/a | 41 of 66,038 (0.06%), 653 banned rebuilt with 1,306 cells |

## Open items

- Mutants: 24 of 30 against a bar of 26, in both configurations. Three attempts
  (runs r06, r12, r15) each added cases, and the last caught mutant 2 with a check of
  the turn order of both channels. The six survivors are studied in
  doc/verification.rst, section 6: three (15, 16, 24) are proved to change no output
  of their module after a reset (run r17), one (8) moves a load within the cycle,
  which only timing sees, one (14) changes the write data payload while valid is low,
  where the interface leaves it undefined, and one (26) is a redundant term, argued
  but not proved. Two more would have to be caught to meet the bar; by the proofs and
  the arguments there, at most one (14) could be, and only if the interface defined
  that payload, so on this draw the bar is out of reach without a change to the
  frozen RTL. The row stays in
  signoff/pending, and the block is not signed off.
- Shift power is an estimate of the project's own (23.5 mW at TT, doc/integration.rst,
  section 7), since the sign-off's activity never shifts the chains.
- No view has been used in a real top. The timing models were compared with flat
  timing of the block in a one-level top of the project's own (run r18): every data
  port bit within 9.1 ps at SS, TT and FF for both view sets, the largest at
  `up_rsp_ready`, where the model is optimistic in setup (doc/integration.rst,
  section 10). The macros' timing and power rest on typical views only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, placement, scan, clock tree, routing, repair, final and view scripts, settings by stage; GDS merge |
| `tools/` | everything specific to the team's EDA tools: synthesis script, make include, versions |
| `scripts/` | CI and sign-off drivers; floorplan, final layout, clock tree, scan shift, hold count and IR feed point scripts; kit update |
| `tests/cases/` | bad inputs that the project's own checks must fail on |
| `eco/` | RTL and test patches of ECOs (none for the kit update) |
| `signoff/` | sign-off configuration, locked limits, open items |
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
    make signoff      # clean build, sign-off and own checks of the base and the ECO
    make kit-update   # the updated kit under build/kit (kit-banned, kit-timing)
    make eco-gds      # the kit-update ECO on the routed base, to build/eco/final
    make eco-checks   # the ECO's own checks and the base's checks on its outputs
    make handoff      # both view sets: GDS, netlist, LEF, Liberty and SPEF by corner, SDC;
                      # corner order and timing models against flat timing (view-top-bad)
    make power-table  # sign-off power at SS, TT and FF, shift estimate (RUN=name)
    make port-slack   # worst port slack by edge on sign-off's parasitics
    make flow-image   # layout pictures, among them the README's (units.png)
    make pin-table    # doc/pins.rst from the placed pins
    make reset-mtbf   # failure rate of the single reset step flop (specification 6.3)
    make survivor-proofs  # surviving mutants proved at their module's outputs (outside CI)
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

The test command is `make ci`, which `.ci/run` calls. `make signoff` runs outside CI
(2 h 27 min for the base and the ECO in run r16 at 8 threads, 2 h 10 min in run r19). It builds the base to GDS, runs the `signoff`
command on it and, beside that, the project's own checks: the four-state reset run, the
scan shift simulation through every chain, the final layout check (SLVT share, outline
and utilization, reserved M7 tracks, layers, pins, macros), the clock tree report at
SS, TT and FF, the hold-buffer count by kind of path, the IR feed points and the timing
at the updated kit's capacitance. It then builds the kit-update ECO, runs its own checks
(no banned cell, outline, pins and macros frozen, at most 5% of cells changed) and the
base's checks on its outputs, builds both hand-off view sets with their corner check
and the comparison of their timing models with flat timing, and runs the `signoff`
command on the ECO.
