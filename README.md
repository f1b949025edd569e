# mfs

`mfs` is the mirrored-memory patrol scrubber and failover block of one DDR5-4400 channel
pair. It replicates demand writes inside eight mirrored ranges to both channels with
(72,64) SEC-DED check bits, steers each demand read to a healthy copy, reissues a read
returned uncorrectable to the other copy, patrols both copies in idle slots and repairs
the bad one, and resilvers a swapped DIMM one 2 MB granule at a time. It is implemented
flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Placed layout](runs/img/place.png)

**Status: not signed off.** The block has reached a placed trial netlist at full size.
Clock tree, routing, GDS and a full sign-off run have not been done yet, and the RTL is
not frozen. Figures below come from commit d820ae5 (flow, run r02) and commit eff0cd9
(bench, run r03), recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

The following table holds the specification's targets against the latest measured
results.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | +49.7 ps after placement, ideal clocks (estimate) | r02 |
| Hold at SS and FF | WNS >= 0 | not measured, no clock tree | none |
| Read request to channel command | <= 4 cycles | 4 | r03, bench `workload` |
| Sustained demand writes | <= 2.0 cycles a line | 2.000 | r03, bench `workload` |
| Sustained demand reads | <= 2.0 cycles a line | 2.000 | r03, bench `workload` |
| SLVT share | <= 28% of instances | 3.1% after placement | r02 |
| Static IR drop | <= 2% per rail | not measured | none |
| Logic cells | about 48,000 | 43,190 without buffers, 52,081 in all (REPAIR_DEPTH 32) | r01 |
| Utilization at the outline | 52% | 51.94% (core 201.5 x 151.2 um) | r02 |
| Scan chains | <= 600 flops each | 36 chains, at most 536 | r02 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 22 of 30, and 20 of 20 | r06 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | r05 |

Open items, each with its figure, stand in [signoff/pending](signoff/pending). Known
weaknesses: the return valid inputs pass logic before their first flip-flop
(run r02), directed_patrol fails from random start values
(signoff/pending, gatesim), several model counterexamples have no bench case yet
(doc/design_review.rst, section 3), and DR-10 runs at depth 32 only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, placement and scan scripts, settings by stage |
| `tools/` | everything specific to the team's EDA tools: synthesis script, make include, versions |
| `scripts/` | CI driver and the floorplan and scan check |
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
    make model        # Murphi models (outside CI)
    make ci           # the CI steps; the test command

The test command is `make ci`, which `.ci/run` calls.
