# ==============================================================================
# mfs_shift.sdc : scan shift mode constraints of mfs
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The functional clk_mc period in ps still bounds the reset inputs and the
# pacing crossing.
set mc_period $::env(CLK_MC_PERIOD)

create_clock -name clk_mc  -period 5000 [get_ports clk_mc]
create_clock -name clk_ref -period 5000 [get_ports clk_ref]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mfs_common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 0 holds the clk_ref registers and every other chain clk_mc registers.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ref_in     [get_ports {scan_in[0]}]
set ref_out    [get_ports {scan_out[0]}]
set mc_in      [get_ports "scan_in\[$last_chain:1\]"]
set mc_out     [get_ports "scan_out\[$last_chain:1\]"]
set inside     [at_mean_arrival clk_ref]

set_input_delay  {*}$inside  -max 1000 $ref_in
set_input_delay  {*}$inside  -min 0    $ref_in
set_output_delay {*}$inside  -max 1000 $ref_out
set_output_delay {*}$inside  -min 0    $ref_out
set_input_delay  {*}$outside -max 1000 $mc_in
set_input_delay  {*}$outside -min 0    $mc_in
set_output_delay {*}$outside -max 1000 $mc_out
set_output_delay {*}$outside -min 0    $mc_out

