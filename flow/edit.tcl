# ==============================================================================
# edit.tcl : database loading and incremental edit helpers
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/checks.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Liberty, layer RC and extraction rules come from PLATFORM_DIR.
proc load_design {odb} {
  read_db $odb
  set ::clock_tree_built 1
  read_constraints $::TREE_SDC_FILE
  set_propagated_clock [all_clocks]
  source $::PLATFORM_DIR/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  dict for {layer share} $::ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $share
  }
}

# ------------------------------------------------------------------------------
# Placement and routing of changed cells
# ------------------------------------------------------------------------------

# Pins of every signal and clock net, with their cells' masters and places;
# a resized cell's pins have other shapes, so its nets count as changed too.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Master of every standard cell, by name
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that kept their master since the snapshot are locked while the
# others are legalized, so that only new and resized cells move.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::report "eco: [llength $locked] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A net whose pins changed or moved loses its wires, and the incremental
# global route and the detailed route that follow route it again.
proc clear_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name list} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  utl::report "eco: $changed nets changed or added, routed again"
  return $changed
}

proc route_changed {report} {
  filler_placement $::FILL_CELLS
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report -droute_end_iter $::DROUTE_END_ITER -verbose 1
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_eco_timing {file title} {
  utl::redirectFileBegin $file
  utl::report $title
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner {slow fast} {
    utl::report [format "worst slack %s max %.1f min %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout}
  report_checks -path_delay min -fields {slew cap fanout}
  utl::redirectFileEnd
}
