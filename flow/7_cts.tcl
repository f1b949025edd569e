# ==============================================================================
# 7_cts.tcl : clock trees and timing repair behind them
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/scan.tcl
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each entry holds the pin taken off the tree, its net, its macro and the
# macro's clock pin. With CTS_MACRO_GATES, a macro clock pin stays behind its
# own gate, whose clock pin leaves the tree in its place; the gate takes the
# stronger cell that a macro clock pin needs and stands beside that pin.
set dbu         [$block getDbUnitsPerMicron]
set gate_cell   [[ord::get_db] findMaster $CTS_MACRO_GATE_CELL]
set macro_pins  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set tree_pin $iterm
    if {$CTS_MACRO_GATES} {
      set gate [net_driver [$iterm getNet]]
      if {$gate eq "NULL" || ![string match "ICG*" [[$gate getMaster] getName]]} {
        utl::error FLW 21 "[$inst getName]/$pin is not driven by a clock gate"
      }
      $gate swapMaster $gate_cell
      lassign [box_centre [$iterm getBBox]] pin_x pin_y
      $gate setLocation [expr {$pin_x + round($CTS_MACRO_GATE_OFFSET * $dbu)}] $pin_y
      $gate setPlacementStatus PLACED
      set tree_pin [$gate findITerm CLK]
    }
    lappend macro_pins [list $tree_pin [$tree_pin getNet] $inst $iterm]
    $tree_pin disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Register clock gates may take another cell before the tree is built
set swapped 0
if {$CTS_REGISTER_GATE_CELL ne ""} {
  set register_gate [[ord::get_db] findMaster $CTS_REGISTER_GATE_CELL]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $CTS_REGISTER_GATE_FROM} continue
    $inst swapMaster $register_gate
    incr swapped
  }
}
puts "cts: $swapped register clock gates take $CTS_REGISTER_GATE_CELL"

set gate_places {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    dict set gate_places [$inst getName] [$inst getLocation]
  }
}

clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW -distance_between_buffers $CTS_BUFFER_DISTANCE

# The tree moves a clock gate towards the registers that it clocks and leaves
# the logic of its enable behind, so an enable path from a port can cross the
# block twice. The enable's driver is moved beside its gate when it drives
# nothing else; legalizing and repair follow below.
set followed 0
if {$CTS_GATE_ENABLE_FOLLOW} {
  dict for {name place} $gate_places {
    set gate [$block findInst $name]
    if {[$gate getLocation] eq $place} continue
    set net [[$gate findITerm ENA] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]} continue
    $driver setLocation {*}[$gate getLocation]
    $driver setPlacementStatus PLACED
    incr followed
  }
}
puts "cts: $followed clock gate enable drivers moved beside their gates"

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own at its clock pins, driven from the net
# of the leaf buffer nearest to them, so that the macro is clocked at the leaf
# level of the register tree without loading a leaf net.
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

set buffer_cell [[ord::get_db] findMaster $CTS_MACRO_BUFFER]
set leaves_of  {}
set macro_buffers {}
set index      0
set macros {}
foreach entry $macro_pins {
  set inst [lindex $entry 2]
  if {$inst ni $macros} { lappend macros $inst }
}
foreach macro $macros {
  set pins {}
  foreach entry $macro_pins {
    if {[lindex $entry 2] eq $macro} { lappend pins $entry }
  }
  set root [lindex $pins 0 1]
  set key  [$root getName]
  if {![dict exists $leaves_of $key]} {
    dict set leaves_of $key [clock_leaf_buffers $root]
  }
  lassign [box_centre [[lindex $pins 0 3] getBBox]] pin_x pin_y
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
  lappend macro_buffers [list $buffer $pins $key]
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

# ------------------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------------------

# The nearest leaf buffer can sit at any level of the tree, so each macro's
# buffer is moved to the tree net near it whose arrival, plus the buffer's own
# delay, comes closest to the mean arrival at the flops.
proc rise_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc tree_nets {root} {
  set nets  [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [[$iterm getInst] getName]
      if {![string match "BUF*" [$master getName]] || ![string match "clkbuf*" $name]} continue
      if {[string match "clkbuf_macro_*" $name]} continue
      set out [[$iterm getInst] getFirstOutput]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend nets  [$out getNet]
      lappend queue [$out getNet]
    }
  }
  return $nets
}

# Place of the pin of a net nearest to a point
proc nearest_pin {net x y} {
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    lassign [box_centre [[$iterm getInst] getBBox]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set place [list $pin_x $pin_y]
    }
  }
  return $place
}

proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [box_centre [[$iterm getInst] getBBox]] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

set flop_arrivals {}
foreach pin [all_registers -clock [get_clocks $CTS_MACRO_CLOCK] -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} continue
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts: mean clock arrival at %d flops of %s %.1f ps" [llength $flop_arrivals] $CTS_MACRO_CLOCK $target]

set tree_of {}
foreach entry $macro_buffers {
  lassign $entry buffer pins key
  if {![dict exists $tree_of $key]} {
    dict set tree_of $key [tree_nets [$block findNet $key]]
  }
  set name     [$buffer getName]
  set clock_pin [[[lindex $pins 0 3] getInst] getName]/[[[lindex $pins 0 3] getMTerm] getName]
  set own_delay [expr {[rise_arrival $clock_pin] - [rise_arrival $name/A]}]
  lassign [$buffer getLocation] x y
  set best ""
  set best_error 1e30
  foreach net [dict get $tree_of $key] {
    if {[net_distance $net $x $y] > $CTS_MACRO_REACH * $dbu} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set error [expr {abs([rise_arrival [$driver getName]/Y] + $own_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne "" && $best ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  if {$CTS_MACRO_BUFFER_AT_TREE && $best ne ""} {
    $buffer setLocation {*}[nearest_pin $best $x $y]
  }
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pins
  foreach pin $pins {
    set clock_pin [[[lindex $pin 3] getInst] getName]/[[[lindex $pin 3] getMTerm] getName]
    puts [format "cts: %-32s on %-20s arrives at %.1f ps, %+.1f ps from the flops' mean" $clock_pin \
      [[[$buffer findITerm A] getNet] getName] [rise_arrival $clock_pin] [expr {[rise_arrival $clock_pin] - $target}]]
  }
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

scan_reorder_by_clock

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
read_ports_on_wires $TREE_SDC_FILE estimate_parasitics -placement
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
