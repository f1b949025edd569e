# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5-4400 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 at 1.1 GHz with eight SRAM macros.

<img src="runs/img/units.png" alt="Placed design coloured by unit" width="480">

The picture shows the placed design of run r13 (`make flow-image`): the macro row on
the south edge, the pins as white bands on the north, west and east edges, and the
cells coloured by unit (blue `u_req` and `u_cfg`, orange `u_order`, red `u_rsp`, teal
`u_retry`, green `u_rdec_pri` and `u_rdec_mir`, yellow `u_repq`, purple `u_patrol` and
pacing, pink `u_steer` and `u_wenc`, grey clock, scan and port cells). Logic cells take
the unit of the first register they feed, since synthesis names them flat.

**Status: not signed off.** The RTL is frozen (doc/specification.rst, section 9).
`make signoff` from a clean checkout of commit 65c4682 (run r13) built the block to GDS and ran the full sign-off in
both modes and the project's own checks. Its verdict was not a pass: the gate-level runs,
and the power and IR checks that use the workload's activity, failed on a bench check
that holds in zero-delay simulation only. That check was withdrawn (commit 0ad7afd), and
`signoff run --only bench,gatesim,power,ir` with the corrected bench on the same r13
layout passed all four. The mutant score stays open (24 of 30 against 26, listed in
[signoff/pending](signoff/pending) with the reason of each survivor). No `make signoff`
run has yet passed as a whole, and no run of the kit-update ECO is recorded.
Figures below come from run r13; all runs are in [runs/runs.rst](runs/runs.rst).

## Targets and results

The following table holds the specification's targets against the results of the base
design in run r13 (`make signoff` from a clean checkout of commit 65c4682). The kit-update
ECO has stage scripts, its own checks and a sign-off configuration, and `make signoff`
runs it after the base, but no run of it is recorded, so its column holds no figure. The macros
have typical views only, so timing and power that rest on them are estimates.

| Target | Limit | Base, run r13 | ECO |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +38.6 ps (func), +722.8 ps (shift), extracted | not run |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +18.8 ps at SS, +5.7 ps at FF | not run |
| Read request to channel command | <= 4 cycles | 4 (bench `workload`) | not run |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | not run |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | not run |
| SLVT share | <= 28% of instances | 5.50% (`make final-check`) | not run |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.91% (with the corrected bench) | not run |
| Slew, capacitance, fanout | Liberty's limits | pass, 13 of 13 | not run |
| Clock-pin slew at TT | <= 60 ps | 44.8 ps at any tree pin (`make clock-report`) | not run |
| Port registers from the mean arrival | 5% of the period or 30 ps | 8.9 ps at SS | not run |
| Macro clock pins from the flip-flops' mean | about 45 ps (plan) | 17.5 ps at SS | not run |
| Outline | die 32,248 to 32,249 um2, 4:3 | die 207.360 x 155.520 um, 32,248.6 um2; core 201.744 x 151.200 um | not run |
| Routing | M1 to M7, M7 tracks reserved | pass; 0 signal shapes on reserved tracks | not run |
| DRC | no class beyond a stock block's | pass | not run |
| LVS, equivalence, crossings | sign-off | pass | not run |
| Gate-level simulation | sign-off | pass, 24 of 24, with the corrected bench (failed in r13 itself) | not run |
| Logic cells | about 48,000 | 51,680 in sign-off's count of the synthesized netlist (REPAIR_DEPTH 32) | not run |
| Scan chains | <= 600 flops each | 36 chains, at most 536, all shift (`make scan-sim`) | not run |
| Hold buffers | none set | 4,312 (8,920 in r11): scan 882, macros 200, ports 2,763, register to register 467 | not run |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open, bench with case channel_turns), and 20 of 20 | not run |
| RTL coverage | 90% of lines and branches | pass (98.9% lines, 98.6% branches in run r12) | not run |
| Power, TT, workload | none set | 77.2 mW (estimate: typical-only macros) | not run |
| Banned cells of the kit update | none after the ECO | 653 in the base (`make kit-timing`) | not run |

## Open items

- Mutants: 24 of 30 against a bar of 26. Each survivor was studied and none shows at the
  ports without delays (doc/verification.rst, section 6); the row stays in
  signoff/pending.
- Sign-off as a whole: run r13 did not pass because of the bench check that was
  withdrawn afterwards; the corrected bench passed bench, gate-level simulation, power
  and IR on the r13 layout, but no single `make signoff` run has passed yet.
- Kit-update ECO: the ECO stages (flow/eco_1_swap.tcl to flow/eco_5_final.tcl), their
  own checks (banned cells, frozen outline, pins and macros, at most 5% changed cells,
  each with a bad case in tests/cases/eco_bad.py), signoff/mfs_eco.toml and the ECO
  part of `make signoff` and `make handoff` are in the landing commit, but no run of
  them on the r13 base is recorded. On the earlier r11 base (run r14) every sign-off
  group of signoff/mfs_eco.toml, run with `--only`, passed on the updated kit: 0 banned
  instances, setup +19.0 ps at SS, hold +7.4 ps at FF, 28 cells changed beside the
  replacements. No whole ECO sign-off has run. Release 1.0 is not made.
- Electrical: the three pins over the slew limit in run r11 are gone with the new pin
  plan and chain order, but their cause is not fixed in the base flow: the router's
  timer read 148 ps at a pin where OpenSTA reads 352 ps on the same wires (run r13
  record). The ECO's slew stage reads OpenSTA's figures instead.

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
Open tools (OpenROAD, Yosys, Verilator, KLayout, rumur) do the rest.

## Use

    make bench        # sign-off checks lock, design and bench on the RTL
    make bench-cases  # the bench against the broken RTL of tests/cases/
    make place        # synthesis, floorplan, macros, pins, grid, placement
    make flow-check   # floorplan and scan targets on the placed design
    make equivalence  # placed netlist against the RTL
    make flow-early   # signoff --early on the placed design, both modes
    make final gds    # clock tree, routing, repair, final netlist and GDS
    make handoff      # GDS, netlist, SPEF, abstract, timing models by corner, SDC
    make signoff      # clean build to GDS, the signoff command, the own checks
    make kit-update   # the updated kit under build/kit (kit-banned, kit-timing)
    make eco-gds      # the kit-update ECO on the routed base, to build/eco/final
    make eco-checks   # the ECO's own checks and the base's checks on its outputs
    make flow-image   # layout pictures, among them the README's (units.png)
    make pin-table    # doc/pins.rst from the placed pins
    make reset-mtbf   # failure rate of the single reset step flop (specification 6.3)
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

The test command is `make ci`, which `.ci/run` calls. `make signoff` runs outside CI
(104 minutes at 8 threads for the base in run r13, 79 of them in the `signoff` command);
the project's own checks that it runs after the `signoff` command are the four-state
reset run, the scan shift simulation through every chain, the final layout check (SLVT
share, outline and utilization, reserved M7 tracks, layers, pins, macros), the clock
tree report at SS, TT and FF (slew at every tree pin, macros against the flip-flops'
mean arrival), the hold-buffer count by kind of path, the IR feed points and the timing
at the updated kit's capacitance. It then builds and signs off the kit-update ECO and
runs its checks; that part has not yet been run.
