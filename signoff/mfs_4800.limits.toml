# ------------------------------------------------------------------------------
# mfs_4800.limits.toml : sign-off limits of the DDR5-4800 grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000                          # ceiling, twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2                        # static drop on each rail

[routing]
top_layer        = "M7"                # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128   = 3.3                # 3.0 mW at 1.1 GHz, scaled to 1.2 GHz
fakeregfile_64x64 = 2.2                # 2.0 mW at 1.1 GHz, scaled to 1.2 GHz

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_mc"
modes          = ["func"]
period_ns      = 0.833                 # 1.2 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_ref"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0                   # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "up_*"                     # north, upstream
modes     = ["func", "shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "pri_*"                    # west, primary channel scheduler, abutted
modes     = ["func", "shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "mir_*"                    # east, mirror channel scheduler
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 20

[[timing.port]]
name      = "scan_*"                   # south, scan chains in shift
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"                        # clocks, resets and test controls
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_read_issue_cycles"     # read acceptance to channel command
max    = 4

[[goal]]
figure = "bench_write_cycles_per_line" # sustained demand writes
max    = 2.0

[[goal]]
figure = "bench_read_cycles_per_line"  # sustained demand reads
max    = 2.0

# Outline of the base at RTL freeze, kept so that either grade fits one slot:
# die 207.360 x 155.520 um, core 201.744 x 151.200 um, 4:3.
[[goal]]
figure = "die_area_um2"                # fixed outline
min    = 32248.0
max    = 32249.0
