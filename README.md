# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5-4400 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Routed layout](runs/img/final.png)

**Status: not signed off.** The RTL is frozen (doc/specification.rst, section 9), and
`make signoff` builds the block from a clean checkout to GDS and runs the full sign-off
in both modes and the project's own checks. Run r11 (commit 06fd5f1) ended SIGNOFF OPEN:
26 checks pass, and two items stay open, each in [signoff/pending](signoff/pending) with
its figure: three pins over the slew limit by 18 ps, and the mutant score. Figures
below come from run r11; all runs are in [runs/runs.rst](runs/runs.rst).

## Targets and results

The following table holds the specification's targets against the latest measured
results; the macros have typical views only, so timing and power that rest on them are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +41.3 ps (func), +757.7 ps (shift), extracted | r11 |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +25.3 ps at SS, +7.4 ps at FF | r11 |
| Read request to channel command | <= 4 cycles | 4 | r11, bench `workload` |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | r11, bench `workload` |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | r11, bench `workload` |
| SLVT share | <= 28% of instances | 5.7% | r11, `make final-check` |
| Static IR drop at the worst bump offset | <= 2% per rail | VDD 1.06%, VSS 1.89% | r11 |
| Slew, capacitance, fanout | Liberty's limits | 3 pins at 0.338 ns, limit 0.32 (open) | r11 |
| Clock-pin slew at TT | <= 60 ps | 44.7 ps at any tree pin | r11, `make clock-report` |
| Port registers from the mean arrival | 5% of the period or 30 ps | 9.8 ps | r11 |
| Outline, 4:3 at 52% | core and die 4:3 | core 201.744 x 151.200 um, die 207.360 x 155.520 um | r08, r11 |
| Routing | M1 to M7, M7 tracks reserved | 0 router violations, 0 signal shapes on reserved tracks | r11 |
| DRC | no class beyond a stock block's | 0 | r11 |
| LVS, equivalence, crossings, gate simulation | sign-off | pass | r11 |
| Logic cells | about 48,000 | 51,536 (REPAIR_DEPTH 32) | r11 |
| Scan chains | <= 600 flops each | 36 chains, at most 536, all shift | r11, `make scan-sim` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open), and 20 of 20 | r11 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.6% branches | r11 |

The kit update is taken by an ECO on the routed base (flow/eco_*.tcl, `make eco-gds`),
which rebuilds each banned cell from allowed cells by the map of
[doc/eco_table.rst](doc/eco_table.rst) and repairs timing and slew at the new wire
capacitance. In run r12 the base's 655 banned instances were rebuilt with 655 added
cells, and 28 other cells changed (0.04%). Every sign-off group run on the ECO with
signoff/mfs_eco.toml passed, group by group (no whole run yet): setup +19.0 ps at SS,
hold +24.4 ps at SS and +7.4 ps at FF, worst slew 0.272 ns, DRC, LVS and equivalence
with the base's netlist; outline, pins, macros and clock tree are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, placement, scan, clock tree, routing, repair, final and view scripts, settings by stage; GDS merge; kit-update ECO stages |
| `eco/` | RTL and test patches of an ECO (none for the kit update) |
| `tools/` | everything specific to the team's EDA tools: synthesis script, make include, versions |
| `scripts/` | CI and sign-off drivers; floorplan, final layout, clock tree, scan shift, hold count and IR feed point scripts; kit update; ECO checks |
| `tests/cases/` | bad inputs that the project's own checks must fail on |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The project needs the installed `signoff` command, which is the sign-off, and the EDA
tools listed with their versions and the steps they run in [tools/README.rst](tools/README.rst).
Open tools (OpenROAD, Yosys, Verilator, KLayout, rumur) do the rest.

## Use

    make bench        # sign-off checks lock, design and bench on the RTL
    make place        # synthesis, floorplan, macros, pins, grid, placement
    make flow-check   # floorplan and scan targets on the placed design
    make equivalence  # placed netlist against the RTL
    make flow-early   # signoff --early on the placed design, both modes
    make final gds    # clock tree, routing, repair, final netlist and GDS
    make handoff      # base and ECO: GDS, netlist, abstract, Liberty and SPEF by corner, SDC by mode
    make signoff      # clean build to GDS, the signoff command, the own checks
    make kit-update   # the updated kit under build/kit (kit-banned, kit-timing)
    make eco-gds      # kit-update ECO on the routed base, under build/eco
    make eco-checks   # banned cells, frozen outline, pins and macros, changed cells, base checks
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

The test command is `make ci`, which `.ci/run` calls. `make signoff` runs outside CI
(83 minutes at 8 threads in run r10); the project's own checks that it runs after the
`signoff` command are the four-state reset run, the scan shift simulation through every
chain, the final layout check (SLVT share, outline and utilization, reserved M7 tracks,
layers, pins, macros), the clock tree report at SS, TT and FF, the hold-buffer count,
the IR feed points and the timing at the updated kit's capacitance. It then builds the
ECO, runs `signoff` on signoff/mfs_eco.toml and the ECO's own checks, and points the
base's layout, clock, hold, IR feed point and scan checks at the ECO's outputs.
