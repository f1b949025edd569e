# ==============================================================================
# mfs_flow.sdc : layout constraints, functional mode with scan inputs timed
# ==============================================================================

source constraints/mfs_func.sdc

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# The functional mode holds the scan inputs at 0, which would hide from repair
# the hold paths from each scan input to the first flop of its chain. Layout
# times them as the shift mode does, from the mean clock arrival with no delay
# at least; at most they take the west budget, within the functional period.
unset_case_analysis [get_ports scan_in*]

set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ref_in     [get_ports {scan_in[0]}]
set mc_in      [get_ports "scan_in\[$last_chain:1\]"]

set_input_delay {*}[at_mean_arrival clk_ref] -max 320 $ref_in
set_input_delay {*}[at_mean_arrival clk_ref] -min 0   $ref_in
set_input_delay {*}$outside                  -max 320 $mc_in
set_input_delay {*}$outside                  -min 0   $mc_in
