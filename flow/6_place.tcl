# ==============================================================================
# 6_place.tcl : port buffers, repair and detailed placement
# ==============================================================================

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/pins.tcl
source flow/settings/scan.tcl
source flow/checks.tcl

read_db $OUT/5_gplace.odb
read_constraints $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each load of a constant gets a tie cell of its own beside it, rather than a
# net buffered across the block from one tie cell. Synthesis buffers some
# constants (the scan outputs that the RTL ties low, whose nets other constant
# loads share), so those buffers go first.
set block [ord::get_db_block]

proc tie_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set removed 0
while {[llength [set buffers [tie_buffers $block]]]} {
  remove_buffers {*}$buffers
  incr removed [llength $buffers]
}
puts "place: $removed buffers of constants removed"

set ties  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(H|L)} $master -> pin]} continue
  if {"$master/$pin" ni $ties} { lappend ties "$master/$pin" }
}
foreach tie $ties {
  repair_tie_fanout -separation $TIE_SEPARATION $tie
}

estimate_parasitics -placement
buffer_ports

# The test inputs stand under case analysis, which buffer_ports passes over,
# so each gets its port buffer here.
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $TEST_PINS && ![string match "$SCAN_IN_PORT\\\[*" $name]} continue
  insert_buffer -buffer_cell $PORT_BUFFER -net [[$bterm getNet] getName] \
    -buffer_name test_input$index -net_name test_input$index
  incr index
}

# Each port keeps its buffer: repair would take out those on paths with slack.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}

# A net inside the block may still carry the name of the port whose buffer now
# stands between them, which would read as the port's net in a netlist.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename "port_[regsub -all {[\[\]]} [$bterm getName] _]inner"
  incr renamed
}
puts "place: $renamed inner nets renamed off their port names"

set_max_fanout $MAX_FANOUT [current_design]
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# Timing repair takes buffers out of nets it does not time, such as scan_en,
# so the fan-out limit is repaired once more.
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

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
file mkdir $OUT/reports
utl::redirectFileBegin $OUT/reports/place_timing.txt
utl::report "Setup at the slow corner after placement, ideal clocks, placement parasitics"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
utl::redirectFileEnd

run_hook 6_place
write_db      $OUT/6_place.odb
write_def     $OUT/6_place.def
write_verilog -remove_cells [list $TAP_CELL] $OUT/6_place.v
