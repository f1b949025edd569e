# ==============================================================================
# 3_pins.tcl : fixed pin plan on every edge
# ==============================================================================

source flow/load.tcl
source flow/settings/pins.tcl
source flow/settings/macros.tcl
source flow/settings/scan.tcl

read_db $OUT/2_macros.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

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

# Track origin and step of a layer across an edge, in database units.
proc edge_tracks {layer edge} {
  set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
  if {$edge eq "north"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list $origin $step
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# South pins in a row from x on the layer's tracks, a few tracks apart.
proc south_pins {names x} {
  lassign [edge_tracks $::SOUTH_LAYER north] origin step
  set origin [expr {double($origin) / $::dbu}]
  set pitch  [expr {double($step) / $::dbu}]
  set x [expr {ceil(($x - $origin) / $pitch) * $pitch + $origin}]
  foreach name $names {
    place_pin -pin_name $name -layer $::SOUTH_LAYER -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $::SOUTH_PIN_STEP * $pitch}]
  }
}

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
# Pin order
# ------------------------------------------------------------------------------

proc bus_of {name} {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { return $bus }
  return $name
}

proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} { return $bit }
  return 0
}

# The ports of one group, bus by bus in BUS_ORDER, each bus from bit 0.
proc group_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  if {![llength $names]} { utl::error FLW 21 "no port matches $patterns" }
  set ordered {}
  foreach word $::BUS_ORDER {
    set buses [lsort -unique [lmap name $names {
      if {[lindex [split [bus_of $name] _] end] ne $word} continue
      bus_of $name
    }]]
    foreach bus $buses {
      set bits [lmap name $names { if {[bus_of $name] ne $bus} continue; set name }]
      lappend ordered {*}[lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $bits]
    }
  }
  foreach name $names {
    if {$name ni $ordered} { utl::error FLW 22 "bus [bus_of $name] has no place in BUS_ORDER" }
  }
  return $ordered
}

# The groups of one edge in order; every port of the edge must be in one.
proc edge_order {groups edge_pattern} {
  set order [lmap patterns $groups { group_ports $patterns }]
  set placed [concat {*}$order]
  foreach name [port_names $edge_pattern] {
    if {$name ni $placed} { utl::error FLW 23 "$name belongs to no group of its edge" }
  }
  if {[llength $placed] != [llength [lsort -unique $placed]]} { utl::error FLW 25 "a port is in two groups" }
  return $order
}

# ------------------------------------------------------------------------------
# North, west and east edges
# ------------------------------------------------------------------------------

# Places the groups of one edge from its start corner at one pitch, with the
# spare length shared out as gaps between groups. All figures are database
# units on the layer's tracks.
proc edge_pins {edge layer start groups pattern} {
  set order [edge_order $groups $pattern]
  set count [llength [concat {*}$order]]
  set gaps  [expr {[llength $order] - 1}]
  lassign [edge_tracks $layer $edge] origin step
  set length [expr {$edge eq "north" ? [$::die dx] : [$::die dy]}]
  set avoid  [expr {round($::CORNER_AVOIDANCE * $::dbu)}]

  set low   [expr {$origin + (($avoid - $origin + $step - 1) / $step) * $step}]
  set high  [expr {$origin + (($length - $avoid - $origin) / $step) * $step}]
  set pitch [expr {(($high - $low) / ($count - 1) / $step) * $step}]
  set spare [expr {$high - $low - ($count - 1) * $pitch}]
  set gap   [expr {$gaps ? ($spare / $gaps / $step) * $step : 0}]
  if {$pitch < $step} { utl::error FLW 24 "$count pins do not fit on the $edge edge in $layer" }

  set offset 0
  foreach ports $order {
    foreach name $ports {
      set along [expr {$start in {west south} ? $low + $offset : $high - $offset}]
      set at [expr {double($along) / $::dbu}]
      switch $edge {
        north { set location [list $at [expr {double([$::die yMax]) / $::dbu}]] }
        west  { set location [list 0 $at] }
        east  { set location [list [expr {double([$::die xMax]) / $::dbu}] $at] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr offset $pitch
    }
    incr offset $gap
  }
  puts [format "pins: %s edge, %d pins on %s from the %s corner, pitch %.3f um (%d tracks), gaps %.3f um" \
    $edge $count $layer $start [expr {double($pitch) / $::dbu}] [expr {$pitch / $step}] \
    [expr {double($gap + $pitch) / $::dbu}]]
}

edge_pins north $NORTH_LAYER $NORTH_START $NORTH_GROUPS $NORTH_PINS
edge_pins west  $SIDE_LAYER  $SIDE_START  $WEST_GROUPS  $WEST_PINS
edge_pins east  $SIDE_LAYER  $SIDE_START  $EAST_GROUPS  $EAST_PINS

run_hook 3_pins
write_db $OUT/3_pins.odb
