# ==============================================================================
# 7_cts.tcl : clock trees and timing repair behind them
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/checks.tcl

read_db $OUT/6_place.odb
read_constraints $TREE_SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CTS_WIRE_LAYER

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW -distance_between_buffers $CTS_BUFFER_DISTANCE

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own at its clock pins, driven from the net
# of the leaf buffer nearest to them, so that the macro is clocked at the leaf
# level of the register tree without loading a leaf net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc clock_leaf_buffers {root} {
  set leaves {}
  set queue  [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        incr flops
        continue
      }
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [string match "BUF*" [$master getName]]} {
        lappend queue [$out getNet]
      }
    }
    set driver [net_driver $net]
    if {$flops && $driver ne "NULL"} { lappend leaves $driver }
  }
  return $leaves
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu        [$block getDbUnitsPerMicron]
set buffer_cell [[ord::get_db] findMaster $CTS_MACRO_BUFFER]
set leaves_of  {}
set index      0
set macros {}
foreach entry $macro_pins {
  set inst [[lindex $entry 0] getInst]
  if {$inst ni $macros} { lappend macros $inst }
}
foreach macro $macros {
  set pins {}
  foreach entry $macro_pins {
    if {[[lindex $entry 0] getInst] eq $macro} { lappend pins $entry }
  }
  set root [lindex $pins 0 1]
  set key  [$root getName]
  if {![dict exists $leaves_of $key]} {
    dict set leaves_of $key [clock_leaf_buffers $root]
  }
  lassign [box_centre [[lindex $pins 0 0] getBBox]] pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves_of $key] {
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 20 "no leaf buffer of $key for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_cell clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr {$pin_x + round($CTS_MACRO_BUFFER_OFFSET * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_macro_%d, beside %s, which is %.1f um from its clock pins" \
    [$macro getName] $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# ------------------------------------------------------------------------------
# Small clocks
# ------------------------------------------------------------------------------

# A clock with a handful of registers may be left without a tree; it gets one
# buffer so that its registers are clocked through a tree cell like the rest.
set small 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_property $source name]] getNet]
    set driven_by_port 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        set driven_by_port 1
      }
    }
    if {!$driven_by_port} continue
    insert_buffer -buffer_cell $CTS_SMALL_BUFFER -net [$net getName] \
      -buffer_name clock_buffer$small -net_name clock_net$small
    incr small
  }
}
puts "cts: $small small clocks given a buffer"

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
optimize_mirroring
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
check_constraints

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
utl::redirectFileBegin $OUT/reports/cts_timing.txt
utl::report "After the clock tree, propagated clocks, placement parasitics, corners slow and fast"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
utl::redirectFileEnd

run_hook 7_cts
write_db  $OUT/7_cts.odb
write_def $OUT/7_cts.def
write_verilog -remove_cells [list $TAP_CELL] $OUT/7_cts.v
