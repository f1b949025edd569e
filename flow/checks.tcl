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
  foreach {check delay corner} {setup max slow hold min fast} {
    foreach {edge prefix} {north up_ west pri_ east mir_} {
      foreach {direction side end} {input -from startpoint output -to endpoint} {
        set ports [get_ports -quiet ${prefix}* -filter "direction == $direction"]
        set paths [find_timing_paths $side $ports -path_delay $delay -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          utl::error FLW 22 "no timed path at the $direction ports of the $edge edge"
        }
        set path [lindex $paths 0]
        utl::report [format "ports: %-5s %-5s %-6s %+7.1f ps  %s" $check $edge $direction \
          [get_property $path slack] [get_full_name [get_property $path $end]]]
      }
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
  if {$::OUTPUTS_AT_SIGNOFF_ARRIVAL} {
    set_outputs_at_signoff_arrival
  }
}

# An output delay counts from its reference pin. The router's timer captures
# a setup check at that pin's early arrival, less reconvergence pessimism, and
# a hold check at its late arrival; sign-off's timer takes the late arrival
# for setup and the early one for hold. Each output delay is set again against
# the clock edge itself, with the arrival that sign-off takes folded into its
# value: the late one at the slow corner for -max, the early one at the fast
# corner for -min.
proc set_outputs_at_signoff_arrival {} {
  set written $::env(FLOW_DIR)/logs/outputs_read.sdc
  file mkdir [file dirname $written]
  write_sdc -digits 4 $written
  set stream [open $written]
  set text [read $stream]
  close $stream

  set count 0
  set arrivals {}
  foreach line [split $text \n] {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
            $line -> delay clock side reference port]} continue
    if {![dict exists $arrivals $reference]} {
      dict set arrivals $reference [reference_arrivals [get_pins $reference] $clock]
    }
    lassign [dict get $arrivals $reference] early_fast late_slow
    set arrival [expr {$side eq "max" ? $late_slow : $early_fast}]
    set_output_delay [expr {$delay - $arrival}] -clock $clock -$side [get_ports $port]
    incr count
  }
  if {!$count} {
    utl::error FLW 23 "no output delay with a reference pin in $written"
  }
  dict for {reference times} $arrivals {
    utl::report [format "outputs: %d delays against %s, early %.1f ps at the fast corner, late %.1f ps at the slow corner" \
      $count $reference {*}$times]
  }
}

# Early arrival of the rising clock at the fast corner and late arrival at
# the slow corner, in ps
proc reference_arrivals {pin clock} {
  set times {}
  foreach {corner side} {fast early slow late} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      utl::error FLW 24 "no $corner arrival of $clock at [get_full_name $pin]: $report"
    }
    lappend times [set $side]
  }
  return $times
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
