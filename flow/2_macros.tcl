# ==============================================================================
# 2_macros.tcl : macro row along the south edge
# ==============================================================================

source flow/load.tcl
source flow/settings/macros.tcl
source flow/checks.tcl

read_db $OUT/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_xmin [expr {double([$core xMin]) / $dbu}]
set core_xmax [expr {double([$core xMax]) / $dbu}]
set core_ymin [expr {double([$core yMin]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 10 "$pattern matches [llength $found] macros" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Places a macro with its lower left corner on the site grid nearest to x.
proc put_macro {inst x y orientation} {
  set step $::site_width
  set x [expr {$::core_xmin + round(($x - $::core_xmin) / $step) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $x
}

set fmap0 [find_macro $MACRO_FMAP0]
set fmap1 [find_macro $MACRO_FMAP1]
set rsv   [find_macro $MACRO_RSV]
set rtry  [find_macro $MACRO_RTRY]
set rdat  [lmap pattern $MACRO_RDAT { find_macro $pattern }]

lassign [macro_size $fmap0] ram_width ram_height
lassign [macro_size $rtry]  rf_width rf_height

# Upper macros of the repair data group stand on the next M4 pin step.
set rf_step [expr {ceil($rf_height / 2.16) * 2.16}]

# ------------------------------------------------------------------------------
# Map pair
# ------------------------------------------------------------------------------

# The fakeram pins lie on its west edge, so u_fmap0 is mirrored and both pin
# edges face the map channel.
set centre [expr {($core_xmin + $core_xmax) / 2}]
set fmap0_x [put_macro $fmap0 [expr {$centre - $MAP_CHANNEL / 2 - $ram_width}] $core_ymin MY]
set fmap1_x [put_macro $fmap1 [expr {$centre + $MAP_CHANNEL / 2}] $core_ymin R0]

# ------------------------------------------------------------------------------
# Repair data group and retry table, west of the map pair
# ------------------------------------------------------------------------------

# Both columns face the repair channel between them.
set east_x [put_macro [lindex $rdat 2] [expr {$fmap0_x - $MACRO_GAP - $rf_width}] $core_ymin R0]
put_macro [lindex $rdat 3] $east_x [expr {$core_ymin + $rf_step}] R0
set west_x [put_macro [lindex $rdat 0] [expr {$east_x - $REPAIR_CHANNEL - $rf_width}] $core_ymin MY]
put_macro [lindex $rdat 1] $west_x [expr {$core_ymin + $rf_step}] MY

# The retry table faces the west end of the row.
set rtry_x [put_macro $rtry [expr {$west_x - $MACRO_GAP - $rf_width}] $core_ymin R0]

# ------------------------------------------------------------------------------
# Resilver map, east of the map pair
# ------------------------------------------------------------------------------

# It is mirrored to face the east end of the row.
set rsv_x [put_macro $rsv [expr {$fmap1_x + $ram_width + $MACRO_GAP}] $core_ymin MY]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set west_channel [expr {$rtry_x - $core_xmin}]
set east_channel [expr {$core_xmax - $rsv_x - $ram_width}]
puts [format "macros: west channel %.2f um, east channel %.2f um" $west_channel $east_channel]
foreach {name width} [list west $west_channel east $east_channel map $MAP_CHANNEL repair $REPAIR_CHANNEL] {
  if {$width < $MIN_PIN_CHANNEL} { utl::error FLW 11 "the $name channel is $width um wide" }
}
check_macros

run_hook 2_macros
write_db $OUT/2_macros.odb
