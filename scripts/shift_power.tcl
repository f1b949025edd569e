# ==============================================================================
# shift_power.tcl : scan shift power from the shift simulation's activity
# ==============================================================================

source flow/settings/common.tcl

set NETLIST      $::env(SHIFT_NETLIST)
set SPEF         $::env(SHIFT_SPEF)
set ACTIVITY     $::env(SHIFT_ACTIVITY)
set POWER_REPORT $::env(SHIFT_REPORT)
set CORNER       TT
set SDC_FILE     constraints/mfs_shift.sdc
set SCOPE        {scan_shift_tb dut}
set MIN_NETS_PCT 95.0

foreach file [list $NETLIST $SPEF $ACTIVITY $SDC_FILE] {
  if {![file readable $file]} {
    puts "shift power: FAILED, cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [corner_lib_files $CORNER] {
  read_liberty $lib
}
read_verilog $NETLIST
link_design $DESIGN_NAME
read_spef $SPEF
read_sdc $SDC_FILE
set_cmd_units -time ns

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The simulator writes one entry for each net of the flat netlist, while the
# timer's own reader looks up pins by these names and so finds only the ports.
# Each net's toggle count is therefore set on every pin of the net here.
set saif     [open $ACTIVITY]
set path     {}
set duration 0
set found    0
set missing  0
set unknown  0
while {[gets $saif line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE 1 ps\)} $line]} {
    set timescale_ok 1
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend path $name
    continue
  }
  if {$path ne $SCOPE} {
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> name low high unknown_ps toggles]} {
    continue
  }
  set net [get_nets -quiet [string map {\\. . \\[ [ \\] ]} $name]]
  if {$net eq ""} {
    incr missing
    continue
  }
  incr found
  if {$unknown_ps > 0} {
    incr unknown
  }
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    continue
  }
  set density [expr {$toggles / ($duration / 1000.0)}]
  set duty    [expr {double($high) / $duration}]
  set_power_activity -pins $pins -density $density -duty $duty
}
close $saif

if {![info exists timescale_ok] || $duration <= 0} {
  puts "shift power: FAILED, $ACTIVITY has no 1 ps timescale or no duration"
  exit 1
}

set nets_total [llength [get_nets *]]
set nets_pct   [expr {100.0 * $found / $nets_total}]
puts [format "shift power: %d of %d nets annotated (%.1f%%), %d not in the netlist, %d partly unknown, window %.1f ns" \
        $found $nets_total $nets_pct $missing $unknown [expr {$duration / 1000.0}]]
if {$nets_pct < $MIN_NETS_PCT} {
  puts [format "shift power: FAILED, %.1f%% of the nets annotated, at least %.1f%% needed" $nets_pct $MIN_NETS_PCT]
  exit 1
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text

set report [open $POWER_REPORT w]
puts $report "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set groups 0
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set values {}
    foreach watts [list $internal $switching $leakage $total] {
      lappend values [format %.4f [expr {$watts * 1000.0}]]
    }
    puts $report [join [concat [string tolower $group] $values] \t]
    incr groups
  }
}
puts $report [format "annotated_nets_pct\t%.2f" $nets_pct]
puts $report [format "window_ns\t%.3f" [expr {$duration / 1000.0}]]
close $report

if {$groups != 6} {
  puts "shift power: FAILED, $groups of 6 groups read from the power report"
  exit 1
}
puts "shift power: written to $POWER_REPORT"
