# ==============================================================================
# checks.tcl : stage checks that stop the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints are read with their messages kept, and any name that matches
# nothing stops the flow, since the timer itself only warns of it.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|does nothing).*$} $messages]
  if {$unmatched} {
    utl::error FLW 1 "$file: $unmatched constraints match nothing"
  }
}

# An input port that drives nothing, such as an unused bit of the
# configuration data, is listed as an unconstrained endpoint by some timers
# once input delays follow the clock tree; it has no path to time and is not
# counted.
proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
  set messages [utl::teeStringEnd]
  if {$clean} return
  set block [ord::get_db_block]
  set other 0
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {![regexp {^\S+$} $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
    incr other
  }
  if {$other || ![regexp {unconstrained endpoint} $messages]} {
    utl::error FLW 2 "the constraints leave endpoints or registers untimed"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro is placed and fixed inside the core, on the site grid, and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 3 "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
      utl::error FLW 5 "macro $name is off the site grid"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 6 "macros $name and $other_name overlap"
      }
    }
    lappend placed [list $name $box]
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
      }
    }
  }
  if {$open} {
    utl::error FLW 7 "$open supply pins are not connected"
  }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extracted parasitics of the routed design, written and read back, with the
# cut resistances of the kit's layer RC.
# Worst setup slack of each edge's inputs and outputs, in the stage's own
# timer, to set against the sign-off's (make port-slack)
proc report_port_slack {title} {
  utl::report $title
  foreach {edge prefix} {north up_ west pri_ east mir_} {
    foreach {direction side end} {input -from startpoint output -to endpoint} {
      set ports [get_ports -quiet ${prefix}* -filter "direction == $direction"]
      set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        utl::error FLW 22 "no timed path at the $direction ports of the $edge edge"
      }
      set path [lindex $paths 0]
      utl::report [format "ports: %-5s %-6s %+7.1f ps  %s" $edge $direction [get_property $path slack] \
        [get_full_name [get_property $path $end]]]
    }
  }
}

# The constraints set the port loads anew, so the parasitics are read or
# estimated again after them, by the command that follows the file.
proc read_ports_on_wires {file args} {
  if {!$::PORTS_ON_WIRES} return
  read_constraints $file
  set_propagated_clock [all_clocks]
  {*}$args
}

proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::CUT_RESISTANCE {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef
}
