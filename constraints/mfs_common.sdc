# ==============================================================================
# mfs_common.sdc : variation, ports and exceptions of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Uncertainty and variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical timing views only, so they take twice the derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late  1.10 -cell_check $macros

# ------------------------------------------------------------------------------
# Transition
# ------------------------------------------------------------------------------

# Some of the kit's libraries give no pin a transition limit and default to
# 4000 ps. Where DESIGN_MAX_TRANSITION is set (the DDR5-4800 grade), every
# pin is held to the flow's own slew target instead.
if {[info exists ::env(DESIGN_MAX_TRANSITION)]} {
  set_max_transition $::env(DESIGN_MAX_TRANSITION) [current_design]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The hand-off timing models leave the driver out of their arcs, as the top
# drives the inputs with its own cells; their session sets views_without_drivers.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 10 [get_ports -filter "direction == output" up_*]
set_load 5  [get_ports -filter "direction == output" pri_*]
set_load 20 [get_ports -filter "direction == output" mir_*]
set_load 5  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Channel budgets against the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_mc]

# north, upstream
set_input_delay  {*}$outside -max 360 [get_ports -filter "direction == input"  up_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input"  up_*]
set_output_delay {*}$outside -max 360 [get_ports -filter "direction == output" up_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" up_*]

# west, primary channel scheduler
set_input_delay  {*}$outside -max 320 [get_ports -filter "direction == input"  pri_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input"  pri_*]
set_output_delay {*}$outside -max 320 [get_ports -filter "direction == output" pri_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" pri_*]

# east, mirror channel scheduler
set_input_delay  {*}$outside -max 500 [get_ports -filter "direction == input"  mir_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input"  mir_*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" mir_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" mir_*]

# ------------------------------------------------------------------------------
# Resets and the pacing crossing
# ------------------------------------------------------------------------------

# The reset inputs are asynchronous and only clear their synchronizers, so they
# are bounded to one clk_mc period and have no hold check.
set_max_delay $mc_period -ignore_clock_latency -from [get_ports {rst_mc_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_mc_n rst_ref_n}]

# The pacing toggle is the only signal from clk_ref to clk_mc. Its first
# synchronizer stage is bounded to one clk_mc period and has no hold check.
set_max_delay $mc_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_pins u_pace_sync.stage_first*/D]
set_false_path -hold -from [get_clocks clk_ref] -to [get_pins u_pace_sync.stage_first*/D]
