# ==============================================================================
# view_top.tcl : port slack of the block at one corner, as model or flat
# ==============================================================================

# In the model session the block is its hand-off timing model, instantiated
# in a top (written by scripts/view_top.py) whose ports are the block's pins.
# In the flat session it is the final netlist with its parasitics. Both take
# the same port context: each data input driven from a flip-flop of the kit on
# the block's clock (clock-to-output of the flip-flop as the drive), each data
# output loaded by such a flip-flop's data pin, with zero external delay. The
# setup and hold slack of every data port bit is written to a table.

source flow/settings/common.tcl
set TOP_CORNER $::env(VIEW_TOP_CORNER)
set TOP_KIND   $::env(VIEW_TOP_KIND)
set TOP_DIR    $::env(VIEW_TOP_DIR)
set TOP_VIEWS  $::env(VIEW_TOP_VIEWS)
set TOP_NET    $::env(VIEW_TOP_NETLIST)
set TOP_FLOP   DFFHQNx1_ASAP7_75t_R

# The kit's message suppressions need OpenROAD; this session is OpenSTA alone.
foreach lib [corner_lib_files $TOP_CORNER] {
  read_liberty $lib
}
if {$TOP_KIND eq "model"} {
  read_liberty $TOP_VIEWS/mfs_$TOP_CORNER.lib
  read_verilog $TOP_DIR/view_top.v
  link_design view_top
} else {
  read_verilog $TOP_NET
  link_design mfs
  read_spef $TOP_VIEWS/mfs_$TOP_CORNER.spef
}

create_clock -name clk_mc  -period $::env(CLK_MC_PERIOD) [get_ports clk_mc]
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
# The sign-off's variation: 5% on cells and nets, and 10% on the macros,
# which have typical views only. The model's input checks already hold the
# block's share; its delays take the top's derate like any cell's.
# VIEW_TOP_NO_DERATE leaves all variation out of both sessions, which shows
# where the model holds the block's share.
set derated [expr {![info exists ::env(VIEW_TOP_NO_DERATE)]}]
if {$derated} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}
if {$derated && $TOP_KIND eq "flat"} {
  set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late  1.10 -cell_delay $macros
  set_timing_derate -early 1.10 -cell_check $macros
  set_timing_derate -late  1.10 -cell_check $macros
}

set skipped {^(clk_|rst_|scan_|test_mode$)}
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  if {[regexp $skipped [get_name $port]]} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set d_pin [lindex [get_lib_pins */$TOP_FLOP/D] 0]
set_input_delay 0 -clock clk_mc $inputs
set_driving_cell -lib_cell $TOP_FLOP -from_pin CLK -pin QN \
  -input_transition_rise 0 -input_transition_fall 0 $inputs
set_output_delay 0 -clock clk_mc $outputs
set_load [get_property $d_pin capacitance] $outputs

# ------------------------------------------------------------------------------
# Slack by port bit
# ------------------------------------------------------------------------------

# A port bit that reaches no cell of the block has no slack: "none".
proc port_slack {port kind} {
  set net [get_nets -quiet [get_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} { return none }
  set value [get_property $port $kind]
  if {[string match -nocase *inf* $value]} { return none }
  return $value
}

set out [open $TOP_DIR/${TOP_KIND}_$TOP_CORNER.tsv w]
foreach port [concat $inputs $outputs] {
  puts $out [join [list [get_name $port] [port_slack $port slack_max] [port_slack $port slack_min]] "\t"]
}
close $out
puts "view_top: $TOP_KIND $TOP_CORNER [llength $inputs] input and [llength $outputs] output bits"
