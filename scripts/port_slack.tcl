# ==============================================================================
# port_slack.tcl : worst port slack by edge at one corner
# ==============================================================================

source flow/settings/common.tcl
set PORT_CORNER $::env(PORT_CORNER)
set PORT_PATH   $::env(PORT_PATH)

source $PLATFORM_DIR/liberty_suppressions.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [corner_lib_files $PORT_CORNER] {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
set ::clock_tree_built 1

# The port budgets take their reference pin as the constraints are read, so
# the wires are read first, as sign-off reads them, and again after the
# constraints, which set the port loads.
read_spef $::env(PORT_SPEF)
read_sdc constraints/mfs_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# ------------------------------------------------------------------------------
# Worst slack by edge
# ------------------------------------------------------------------------------

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay $::PORT_PATH -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "none" }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set pin   [get_full_name [get_property $path [expr {[lindex $args 0] eq "-from" ? "startpoint" : "endpoint"}]]]
  return [format "%+.1f ps (%s)" $slack $pin]
}

set missing 0
foreach {edge prefix} {north up_ west pri_ east mir_} {
  set inputs  [get_ports -quiet ${prefix}* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  set input  [worst -from $inputs]
  set output [worst -to $outputs]
  if {"none" in [list $input $output]} { incr missing }
  puts [format "port_slack: %-5s %s %s input %s, output %s" $edge $PORT_CORNER $PORT_PATH $input $output]
}
if {$missing} {
  utl::error FLW 960 "$missing edges without a timed port path"
}
