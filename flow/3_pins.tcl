# ==============================================================================
# 3_pins.tcl : pins on the edges of their neighbours
# ==============================================================================

source flow/load.tcl
source flow/settings/pins.tcl
source flow/settings/macros.tcl
source flow/settings/scan.tcl

read_db $OUT/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc port_names {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  utl::error FLW 20 "no macro matches $pattern"
}

# South pins in a row from x on the layer's tracks, a few tracks apart.
proc south_pins {names x} {
  set layer [[ord::get_db_tech] findLayer $::SOUTH_LAYER]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] origin count step
  set origin [expr {double($origin) / $::dbu}]
  set pitch  [expr {double($step) / $::dbu}]
  set x [expr {ceil(($x - $origin) / $pitch) * $pitch + $origin}]
  foreach name $names {
    place_pin -pin_name $name -layer $::SOUTH_LAYER -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $::SOUTH_PIN_STEP * $pitch}]
  }
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Clocks and resets enter at the repair channel, west of the map pair and clear
# of the map channel.
set repair_west [macro_box [lindex $MACRO_RDAT 0]]
south_pins $CLOCK_PINS [expr {double([$repair_west xMax]) / $dbu + 2.0}]

# Scan chains are stitched in stripes from west to east: the western half of
# the chains, with the test controls, enter in the west channel, the rest in
# the east channel.
set chains [llength [port_names "$SCAN_IN_PORT\\\[*"]]
set west {}
set east {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pair [list "$SCAN_IN_PORT\[$chain\]" "$SCAN_OUT_PORT\[$chain\]"]
  if {$chain < $chains / 2} { lappend west {*}$pair } else { lappend east {*}$pair }
}
set core_west [expr {double([$core xMin]) / $dbu}]
set rsv_east  [expr {double([[macro_box $MACRO_RSV] xMax]) / $dbu}]
south_pins [concat $TEST_PINS $west] [expr {$core_west + $CORNER_AVOIDANCE}]
south_pins $east [expr {$rsv_east + 2.0}]

# ------------------------------------------------------------------------------
# North, west and east edges
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names $NORTH_PINS] -region top:*
set_io_pin_constraint -pin_names [port_names $WEST_PINS]  -region left:*
set_io_pin_constraint -pin_names [port_names $EAST_PINS]  -region right:*

place_pins -hor_layers $SIDE_LAYERS -ver_layers $NORTH_LAYERS -corner_avoidance $CORNER_AVOIDANCE

run_hook 3_pins
write_db $OUT/3_pins.odb
