# ==============================================================================
# drive.tcl : stronger drivers for nets near the slew limit
# ==============================================================================

source flow/edit.tcl
source flow/settings/drive.tcl

set DRIVE_STAGE $::env(DRIVE_STAGE)
set DRIVE_LIST  $::env(DRIVE_LIST)
load_design $::env(DRIVE_DB)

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
proc stronger_cell {master step} {
  lassign [cell_drive $master] family drive flavour
  if {$family eq ""} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    lassign [cell_drive $name] other_family other_drive
    if {$other_family ne $family || $other_drive <= $drive || ![allowed $name]} continue
    set enough      [expr {$other_drive >= $step * $drive}]
    set best_enough [expr {$best ne "" && $best_drive >= $step * $drive}]
    if {$best eq "" || ($enough && (!$best_enough || $other_drive < $best_drive)) ||
        (!$enough && !$best_enough && $other_drive > $best_drive)} {
      set best       $name
      set best_drive $other_drive
    }
  }
  return $best
}

if {![file exists $DRIVE_LIST]} {
  utl::error FLW 932 "$DRIVE_LIST does not exist; the slew stage writes it"
}
set stream [open $DRIVE_LIST]
set entries [split [string trim [read $stream]] "\n"]
close $stream

# ------------------------------------------------------------------------------
# Resize
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set plan  {}
set left  {}
set buffers {}
foreach entry $entries {
  if {$entry eq ""} continue
  lassign $entry name net slew
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "driver $name of the slew list is not in the design"
  }
  set master [[$inst getMaster] getName]
  set step   $DRIVE_STEP
  if {$DRIVE_STEP_BY_SLEW} {
    set target [expr {$DRIVE_SLEW_LIMIT * (100 - $DRIVE_SLEW_MARGIN) / 100.0}]
    set step   [expr {max($DRIVE_STEP, $DRIVE_STEP * pow($slew / $target, 2))}]
  }
  set cell   [stronger_cell $master $step]
  if {$cell ne ""} {
    lappend plan [list $name $master $cell $net $slew]
    continue
  }
  # A driver that is the strongest of its family gets a buffer beside it,
  # which takes over its loads.
  lassign [cell_drive $master] family drive flavour
  set buffer ${DRIVE_BUFFER}_ASAP7_75t_$flavour
  if {$family eq "" || [get_lib_cells -quiet */$buffer] eq "" || ![allowed $buffer]} {
    lappend left "$name ($master, net $net, $slew ps)"
    continue
  }
  lappend buffers [list $name $master $buffer $net $slew]
}

# With nothing to resize, the routed design is kept as it is.
if {[llength $plan] || [llength $buffers]} {
  set pins_before [net_pins]
  set masters     [cell_masters]
  remove_fillers
  global_route -start_incremental
  foreach item $plan {
    lassign $item name master cell net slew
    # Buffer trees of untimed nets, such as scan_en's, are kept from timing
    # repair by dont_touch, which is lifted for the resize alone.
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $cell
    $inst setDoNotTouch $kept
    utl::report "drive: $name $master -> $cell, net $net at $slew ps"
  }
  set index 0
  foreach item $buffers {
    lassign $item name master buffer net slew
    set location {}
    foreach value [[$block findInst $name] getLocation] {
      lappend location [expr {double($value) / [$block getDbUnitsPerMicron]}]
    }
    insert_buffer -buffer_cell $buffer -net $net -location $location \
      -buffer_name drive_buffer$index -net_name drive_net$index
    utl::report "drive: $buffer after $name ($master), net $net at $slew ps"
    incr index
  }
  legalize_changed $masters
  clear_changed_nets $pins_before
  global_route -end_incremental
  route_changed $OUT/reports/${DRIVE_STAGE}_drc.rpt
}
utl::report "drive: [llength $plan] drivers resized, [llength $buffers] buffered, [llength $left] left as they are"
foreach item $left {
  utl::report "drive: no stronger cell or buffer for $item"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies

extract_routed $OUT/$DRIVE_STAGE.spef
read_ports_on_wires $TREE_SDC_FILE read_spef $OUT/$DRIVE_STAGE.spef
report_eco_timing $OUT/reports/${DRIVE_STAGE}_timing.txt \
  "After the driver resize, extracted parasitics, corners slow and fast"

run_hook $DRIVE_STAGE
write_db $OUT/$DRIVE_STAGE.odb
