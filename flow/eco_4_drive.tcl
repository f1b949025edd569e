# ==============================================================================
# eco_4_drive.tcl : stronger drivers for nets near the slew limit
# ==============================================================================

source flow/eco_common.tcl

load_design $OUT/eco_2_repair.odb

# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

# Drive of a kit cell from its name, with p as the decimal point
proc cell_drive {name} {
  if {![regexp {^(\w+?)x(\d+)(?:p(\d+))?([a-z]*)_ASAP7_75t_(\w+)$} $name -> family whole fraction suffix flavour]} {
    return {}
  }
  list $family [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}] $flavour
}

proc allowed {name} {
  foreach pattern $::DONT_USE_CELLS {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# The smallest cell of the same family and flavour with the step's drive, or
# else the strongest one above the present drive
proc stronger_cell {master} {
  lassign [cell_drive $master] family drive flavour
  if {$family eq ""} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    lassign [cell_drive $name] other_family other_drive
    if {$other_family ne $family || $other_drive <= $drive || ![allowed $name]} continue
    set enough      [expr {$other_drive >= $::ECO_DRIVE_STEP * $drive}]
    set best_enough [expr {$best ne "" && $best_drive >= $::ECO_DRIVE_STEP * $drive}]
    if {$best eq "" || ($enough && (!$best_enough || $other_drive < $best_drive)) ||
        (!$enough && !$best_enough && $other_drive > $best_drive)} {
      set best       $name
      set best_drive $other_drive
    }
  }
  return $best
}

set list $OUT/eco_3_slew.txt
if {![file exists $list]} {
  utl::error FLW 932 "$list does not exist; the slew stage writes it"
}
set stream [open $list]
set entries [split [string trim [read $stream]] "\n"]
close $stream

set pins_before [net_pins]
set masters     [cell_masters]
remove_fillers
global_route -start_incremental

set block   [ord::get_db_block]
set resized 0
set left    {}
foreach entry $entries {
  if {$entry eq ""} continue
  lassign $entry name net slew
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "driver $name of the slew list is not in the design"
  }
  set master [[$inst getMaster] getName]
  set cell   [stronger_cell $master]
  if {$cell eq ""} {
    lappend left "$name ($master, net $net, $slew ps)"
    continue
  }
  # Buffer trees of untimed nets, such as scan_en's, are kept from timing
  # repair by dont_touch, which is lifted for the resize alone.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $cell
  $inst setDoNotTouch $kept
  utl::report "eco: $name $master -> $cell, net $net at $slew ps"
  incr resized
}
utl::report "eco: $resized drivers resized, [llength $left] without a stronger cell"
foreach item $left {
  utl::report "eco: no stronger cell for $item"
}

legalize_changed $masters
clear_changed_nets $pins_before
global_route -end_incremental
route_changed $OUT/reports/eco_drive_drc.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies

extract_routed $OUT/eco_drive.spef
report_eco_timing $OUT/reports/eco_drive_timing.txt \
  "After the driver resize, updated kit, extracted with the updated rules, corners slow and fast"

run_hook eco_4_drive
write_db $OUT/eco_4_drive.odb
