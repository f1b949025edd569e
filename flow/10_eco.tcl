# ==============================================================================
# 10_eco.tcl : repair on extracted wires of the routed design
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/checks.tcl

read_db $OUT/9_route.odb
set ::clock_tree_built 1
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
file mkdir $OUT/eco

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

proc report_limits {title} {
  utl::report $title
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_routed $OUT/eco/before.spef
read_ports_on_wires $TREE_SDC_FILE read_spef $OUT/eco/before.spef
utl::redirectFileBegin $OUT/reports/eco_before.txt
report_limits "Routed design before the repair, extracted parasitics, corners slow and fast"
utl::redirectFileEnd

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pins of every signal net before the repair: a net whose pins change or move
# loses its wires and is routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Repair leaves flip-flops as they are, so a flop that ends a failing setup
# path may take a faster flavour of its own cell, of the same footprint.
proc swap_endpoint_flavour {flavour} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin eq "NULL"} continue
    set inst   [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem own] || $own eq $flavour} continue
    set faster [[ord::get_db] findMaster $stem$flavour]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    puts "eco: [$inst getName] $name -> [$faster getName]"
    incr swapped
  }
  return $swapped
}

set pins_before [net_pins]
remove_fillers
global_route -start_incremental
if {$ECO_ENDPOINT_FLAVOUR ne ""} {
  puts "eco: [swap_endpoint_flavour $ECO_ENDPOINT_FLAVOUR] flops at failing setup ends take the $ECO_ENDPOINT_FLAVOUR flavour"
}
# Each repair runs only where its check fails, so that a design that meets
# timing keeps its cells.
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
if {[sta::worst_slack -max] < $ECO_SETUP_MARGIN} {
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
}
detailed_placement
set pins_after [net_pins]

set changed 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts "eco: $changed nets changed or added, routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement -verbose
detailed_route -output_drc $OUT/reports/eco_drc.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $OUT/10_eco.def
extract_routed $OUT/eco/after.spef
read_ports_on_wires $TREE_SDC_FILE read_spef $OUT/eco/after.spef
utl::redirectFileBegin $OUT/reports/eco_after.txt
report_limits "Routed design after the repair, extracted parasitics, corners slow and fast"
utl::redirectFileEnd

run_hook 10_eco
write_db $OUT/10_eco.odb
