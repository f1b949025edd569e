# ==============================================================================
# kit_timing.tcl : design slack at old or new wire capacitance
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/checks.tcl

set KIT_RC      $::env(KIT_RC)
set KIT_DEF     $::env(KIT_DEF)
set KIT_REPORTS $::env(KIT_REPORTS)
set KIT_BANNED  $::env(KIT_BANNED)
set KIT_SDC     constraints/mfs_func.sdc
file mkdir $KIT_REPORTS

# The new capacitance is the updated kit's, the old one the installed kit's.
# Both runs load the same cell views, so only the wires differ.
if {$KIT_RC eq "new"} {
  set RC_DIR $PLATFORM_DIR
} elseif {$KIT_RC eq "old"} {
  set RC_DIR $::env(KIT_SOURCE)
} else {
  utl::error FLW 901 "KIT_RC is '$KIT_RC', not old or new"
}

# ------------------------------------------------------------------------------
# Views of the banned cells
# ------------------------------------------------------------------------------

# A design from before the update still holds banned cells, which the updated
# kit lacks. Their own views, cut out by the update, let such a design load.
foreach lef $SC_LEFS {
  set banned_lef $KIT_BANNED/lef/[file rootname [file tail $lef]]_banned.lef
  if {[file exists $banned_lef]} {
    read_lef $banned_lef
  }
}
foreach corner $LOAD_CORNERS {
  foreach lib [set [string toupper $corner]_LIB_FILES] {
    set banned_lib $KIT_BANNED/lib/NLDM/[file tail $lib]
    if {[file exists $banned_lib]} {
      read_liberty -corner $corner $banned_lib
    }
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The database only warns of a cell that no LEF defines, and drops it.
utl::teeStringBegin
read_def $KIT_DEF
set messages [utl::teeStringEnd]
if {[regexp {unknown library cell} $messages]} {
  utl::error FLW 902 "$KIT_DEF holds cells that no LEF of the kit defines"
}
set block [ord::get_db_block]

set banned_cells {}
foreach lef [glob -nocomplain $KIT_BANNED/lef/*.lef] {
  set stream [open $lef]
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $stream]] {
    dict set banned_cells $name 1
  }
  close $stream
}

# Every master with signal pins must have a timing view at both corners.
set banned_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[dict exists $banned_cells $master]} {
    incr banned_count
  }
}
foreach master [dict keys $masters] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [llength [get_lib_cells -quiet */$master]] < [llength $LOAD_CORNERS]} {
    utl::error FLW 903 "master $master has no Liberty view at every corner"
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# A routed design is extracted with the rules and has a built tree; a placed
# one gets placement estimates from the layer RC and keeps ideal clocks. The
# SPEF is read again after the constraints, whose port loads it must follow.
if {$routed} {
  set parasitics "extracted with $RC_DIR/rcx_patterns.rules"
  set spef [file dirname $KIT_REPORTS]/mfs_$KIT_RC.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $RC_DIR/rcx_patterns.rules
  write_spef $spef
  foreach corner $LOAD_CORNERS {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $KIT_SDC
  set_propagated_clock [all_clocks]
  foreach corner $LOAD_CORNERS {
    read_spef -corner $corner $spef
  }
} else {
  set parasitics "placement estimate with $RC_DIR/setRC.tcl, ideal clocks"
  read_constraints $KIT_SDC
  source $RC_DIR/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set figures [list \
  setup_wns_slow_ps [sta::worst_slack -scene slow -max] \
  setup_tns_slow_ps [sta::total_negative_slack -scene slow -max] \
  hold_wns_slow_ps  [sta::worst_slack -scene slow -min] \
  hold_wns_fast_ps  [sta::worst_slack -scene fast -min] \
  hold_tns_fast_ps  [sta::total_negative_slack -scene fast -min]]

set stream [open $KIT_REPORTS/timing_$KIT_RC.summary w]
puts $stream [format "%-20s %s" capacitance $KIT_RC]
foreach {name value} $figures {
  puts $stream [format "%-20s %.1f" $name $value]
  puts [format "kit-timing: %-4s capacitance %-20s %8.1f" $KIT_RC $name $value]
}
puts $stream [format "%-20s %d" banned_instances $banned_count]
close $stream

utl::redirectFileBegin $KIT_REPORTS/timing_$KIT_RC.txt
utl::report "Design $KIT_DEF, functional mode ($KIT_SDC), $KIT_RC wire capacitance"
utl::report "Parasitics: $parasitics"
utl::report "Cells: views of $PLATFORM_DIR, with $banned_count instances of banned cells on their own views"
foreach {name value} $figures {
  utl::report [format "%-20s %10.1f" $name $value]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
utl::redirectFileEnd

puts "kit-timing: $KIT_RC capacitance, $banned_count banned instances on their own views, $parasitics"
