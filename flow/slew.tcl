# ==============================================================================
# slew.tcl : slew on extracted wires, drivers to upsize
# ==============================================================================

# The router's timer reads wire slew on long nets as half of what the sign-off
# timer reads, so a routed design is read again here, from its DEF and its
# extracted parasitics, and the drivers of every net near the slew limit are
# listed for the driver stage.
set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/drive.tcl
source flow/checks.tcl

set SLEW_DEF  $::env(SLEW_DEF)
set SLEW_SPEF $::env(SLEW_SPEF)
set SLEW_LIST $::env(SLEW_LIST)

read_def $SLEW_DEF
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]
foreach corner $LOAD_CORNERS {
  read_spef -corner $corner $SLEW_SPEF
}

# ------------------------------------------------------------------------------
# Pins near the limit
# ------------------------------------------------------------------------------

# The limit is tightened to the margin's share of Liberty's, which then names
# every pin within the margin as a violator.
set limit [expr {$DRIVE_SLEW_LIMIT * (100 - $DRIVE_SLEW_MARGIN) / 100.0}]
set_max_transition $limit [current_design]

utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]

set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name pin_limit slew slack]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set instance [get_property [get_cells -of_objects $driver] full_name]
  set previous 0
  if {[dict exists $drivers $instance]} { set previous [lindex [dict get $drivers $instance] 1] }
  dict set drivers $instance [list [get_full_name $net] [expr {max($previous, $slew)}]]
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

set stream [open $SLEW_LIST w]
dict for {instance entry} $drivers {
  puts $stream [list $instance {*}$entry]
}
close $stream
utl::report [format "slew: %d drivers of nets with a pin over %.0f ps, list in %s" \
  [dict size $drivers] $limit $SLEW_LIST]
