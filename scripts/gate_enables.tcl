# ==============================================================================
# gate_enables.tcl : setup and hold of the macro clock gates' enables
# ==============================================================================

source flow/settings/common.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [corner_lib_files $::env(GATE_CORNER)] {
  read_liberty $lib
}
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
read_sdc constraints/mfs_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

# ------------------------------------------------------------------------------
# Enables of the gates that clock macros
# ------------------------------------------------------------------------------

# A gate's clock arrives a gate delay ahead of its macro's, and its enable is
# timed against it by the gating check of the clock gate cell.
set gates 0
foreach inst [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set name [get_full_name $inst]
  set macro 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"] {
    if {[get_property [$pin instance] ref_name] in [list $RAM_MASTER $RF_MASTER]} { set macro 1 }
  }
  if {!$macro} continue
  puts "gate_enables: $name"
  report_checks -to [get_pins $name/ENA] -path_delay max -format end
  report_checks -to [get_pins $name/ENA] -path_delay min -format end
  incr gates
}
if {!$gates} {
  utl::error FLW 961 "no clock gate drives a macro clock pin"
}
