# ==============================================================================
# mfs_func.sdc : functional mode constraints of mfs
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The clk_mc period in ps is the grade's: the flow takes it from the grade's
# design file, and sign-off from its mode variables.
set mc_period $::env(CLK_MC_PERIOD)

create_clock -name clk_mc  -period $mc_period [get_ports clk_mc]
create_clock -name clk_ref -period 10000      [get_ports clk_ref]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls and the scan inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

source constraints/mfs_common.sdc

# ------------------------------------------------------------------------------
# Reset step 1
# ------------------------------------------------------------------------------

# Step 1 can go metastable when rst_mc_n is asserted, and its failure rate
# rests on the time left to resolve before the next edge. Where
# RESET_RESOLUTION is set (the make include of each configuration), every
# path out of step 1 is held that many ps under the period, so a met bound
# leaves at least that much time at the slow corner.
if {[info exists ::env(RESET_RESOLUTION)] && $::env(RESET_RESOLUTION) ne ""} {
  set step_one_bound [expr {$mc_period - $::env(RESET_RESOLUTION)}]
  # Tightening only: step 1 keeps RESET_RESOLUTION ps of its period for resolution
  set_max_delay $step_one_bound -from [get_cells {rst_ready$_DFF_P_}]
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The scan outputs show the last flop of each chain and are not read in this
# mode, so they are bounded to one clk_mc period and have no hold check.
set_max_delay $mc_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
