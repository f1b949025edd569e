# ==============================================================================
# report_cells.tcl : cell counts and area by kind and threshold
# ==============================================================================

source flow/settings/common.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}

set input $::env(CELLS_INPUT)
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_verilog $input
  link_design $DESIGN_NAME
}

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]}                   { return macro }
  if {[string match TAPCELL* $name]}       { return tap }
  if {[string match ICG* $name]}           { return clock_gate }
  if {[regexp {^(SDF|DFF)} $name]}         { return flop }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  if {[string match TIE* $name]}           { return tie }
  return logic
}

set count {}
set area  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind   [kind_of $master]
  set vt     -
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr count $kind
  dict incr count "vt $vt"
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $size : $size}]
  dict set area "vt $vt" [expr {[dict exists $area "vt $vt"] ? [dict get $area "vt $vt"] + $size : $size}]
}

set cells [llength [[ord::get_db_block] getInsts]]
set lines [list [format "%-12s %8s %12s" kind cells "area um2"]]
foreach key [list logic buffer tie flop clock_gate tap macro "vt L" "vt R" "vt SL"] {
  if {![dict exists $count $key]} continue
  lappend lines [format "%-12s %8d %12.1f" $key [dict get $count $key] [dict get $area $key]]
}
set standard [expr {$cells - [dict get $count macro]}]
set slvt     [expr {[dict exists $count "vt SL"] ? [dict get $count "vt SL"] : 0}]
lappend lines [format "%-12s %8d" total $cells]
lappend lines [format "SLVT share of standard cells: %.1f%%" [expr {100.0 * $slvt / $standard}]]

set report [open $::env(CELLS_REPORT) w]
puts $report "Cells of $input"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
