# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/macros.tcl
source flow/settings/pins.tcl
source flow/settings/grid.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl

set FLOW_DIR $::env(FLOW_DIR)
set failures 0

proc pass {check text} { puts "check $check: $text" }
proc fail {check text} { incr ::failures; puts "FAIL $check: $text" }

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

proc load_def {file} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::TECH_LEF
  foreach lef [concat $::SC_LEFS $::MACRO_LEFS] {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $file
  return [[$db getChip] getBlock]
}

set floorplan [load_def $FLOW_DIR/1_floorplan.def]
set block     [load_def $FLOW_DIR/6_place.def]
set tech      [[$block getDb] getTech]
set dbu       [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc box_um {box} { format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# A test case may change the placed design here, to show that the check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_height / $core_width}]
if {abs($aspect - $CORE_ASPECT) > 0.01 || $core_width <= $core_height} {
  fail outline [format "core %.3f x %.3f um, height over width %.3f against %.3f" $core_width $core_height $aspect $CORE_ASPECT]
} else {
  pass outline [format "core %.3f x %.3f um, height over width %.3f" $core_width $core_height $aspect]
}

if {abs($core_width - $CORE_WIDTH) > 0.001 || abs($core_height - $CORE_HEIGHT) > 0.001} {
  fail outline [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height $CORE_WIDTH $CORE_HEIGHT]
} else {
  pass outline [format "core %.3f x %.3f um, the frozen outline" $core_width $core_height]
}

set plan_core [$floorplan getCoreArea]
if {[$plan_core xMin] != [$core xMin] || [$plan_core yMin] != [$core yMin] ||
    [$plan_core xMax] != [$core xMax] || [$plan_core yMax] != [$core yMax]} {
  fail outline "the core moved between floorplan and placement"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set core_area [expr {$core_width * $core_height}]
set planned   [expr {100.0 * [cell_area $floorplan] / $core_area}]
set placed    [expr {100.0 * [cell_area $block] / $core_area}]
# The outline is the frozen one, sized at RTL freeze for this share; a later
# netlist keeps the outline and its share is reported.
pass utilization [format "scan netlist and macros fill %.2f%% of the frozen core, sized at RTL freeze for %d%%" $planned $CORE_UTILIZATION]
if {$placed > $MAX_UTILIZATION} {
  fail utilization [format "the placed design fills %.2f%%, over %d%%" $placed $MAX_UTILIZATION]
} else {
  pass utilization [format "the placed design with taps and repairs fills %.2f%%" $placed]
}

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt  [expr {100.0 * [dict get $flavours SL] / $cells}]
set share [format "LVT %d, RVT %d, SLVT %d of %d cells" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $cells]
if {$slvt > $SLVT_MAX_SHARE} {
  fail vt [format "%s, SLVT %.1f%% over %d%%" $share $slvt $SLVT_MAX_SHARE]
} else {
  pass vt [format "%s, SLVT %.1f%%" $share $slvt]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail macros "$pattern matches [llength $found] macros"
    return ""
  }
  return [lindex $found 0]
}

# The side of the macro that holds its signal pins, as placed.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x < $centre} { incr west } else { incr east }
  }
  if {$west && $east} { return mixed }
  expr {$west ? "west" : "east"}
}

# Free width in front of a pin edge, up to the next macro or the core edge.
proc channel {inst side} {
  set box   [$inst getBBox]
  set limit [expr {$side eq "west" ? [$::core xMin] : [$::core xMax]}]
  foreach other $::macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} { set limit [expr {max($limit, [$other_box xMax])}] }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} { set limit [expr {min($limit, [$other_box xMin])}] }
  }
  um [expr {$side eq "west" ? [$box xMin] - $limit : $limit - [$box xMax]}]
}

set fmap0  [find_macro $MACRO_FMAP0]
set fmap1  [find_macro $MACRO_FMAP1]
set rsv    [find_macro $MACRO_RSV]
set rtry   [find_macro $MACRO_RTRY]
set rdat   [lmap pattern $MACRO_RDAT { find_macro $pattern }]
set macros [concat [list $fmap0 $fmap1 $rsv $rtry] $rdat]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr count }
}
if {$count != 8 || "" in $macros} {
  fail macros "$count macros found, 8 expected"
} else {
  set site [[lindex [$block getRows] 0] getSite]
  set seen {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macros "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macros "$name at [box_um $box] is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} { fail macros "$name is off the site grid" }
    foreach other $seen {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail macros "$name overlaps [$other getName]"
      }
    }
    lappend seen $inst

    # south row: on the core edge or stacked on another macro
    set stacked [expr {[$box yMin] == [$core yMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] == [$box xMin] && [$other_box yMax] <= [$box yMin] &&
          [um [expr {[$box yMin] - [$other_box yMax]}]] < 1.0} { set stacked 1 }
    }
    if {!$stacked} { fail macros "$name does not stand in the south row" }

    set side [pin_edge $inst]
    if {$side eq "mixed"} {
      fail macros "$name has pins on both sides"
    } elseif {[channel $inst $side] < $MIN_PIN_CHANNEL} {
      fail macros [format "%s faces a %s channel of %.2f um, under %.1f um" $name $side [channel $inst $side] $MIN_PIN_CHANNEL]
    }
  }

  # map pair in the middle, pin edges facing one channel
  set west_box [$fmap0 getBBox]
  set east_box [$fmap1 getBBox]
  set middle   [um [expr {([$west_box xMax] + [$east_box xMin]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
  if {[pin_edge $fmap0] ne "east" || [pin_edge $fmap1] ne "west" || [$west_box xMax] >= [$east_box xMin]} {
    fail macros "the map macros do not face one channel: [$fmap0 getOrient] [pin_edge $fmap0], [$fmap1 getOrient] [pin_edge $fmap1]"
  } elseif {abs($middle) > 1.0} {
    fail macros [format "the map channel is %.2f um off the core's middle" $middle]
  } else {
    pass macros [format "map pair %s and %s face a %.2f um channel in the middle" \
      [$fmap0 getOrient] [$fmap1 getOrient] [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
  }

  # repair data as two columns facing each other
  set columns [lsort -unique -integer [lmap inst $rdat { [$inst getBBox] xMin }]]
  set west_edges [lsort -unique [lmap inst $rdat { if {[[$inst getBBox] xMin] == [lindex $columns 0]} { pin_edge $inst } else continue }]]
  set east_edges [lsort -unique [lmap inst $rdat { if {[[$inst getBBox] xMin] == [lindex $columns 1]} { pin_edge $inst } else continue }]]
  if {[llength $columns] != 2 || $west_edges ne "east" || $east_edges ne "west"} {
    fail macros "the repair data macros do not stand as two columns facing each other"
  } else {
    pass macros "repair data macros stand as a two-by-two group facing one channel"
  }

  # retry table and resilver map at the ends of the row
  set ends [lmap inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros] { $inst getName }]
  if {[lsort [list [lindex $ends 0] [lindex $ends end]]] ne [lsort [list [$rtry getName] [$rsv getName]]]} {
    fail macros "the row ends with [lindex $ends 0] and [lindex $ends end]"
  } else {
    pass macros "[lindex $ends 0] and [lindex $ends end] take the ends of the row"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq ""} continue
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders} {
  fail keepout "$intruders cells lie within the macro keep-outs"
} else {
  pass keepout "no cell within $MACRO_ROWS_HALO_X x $MACRO_ROWS_HALO_Y um of a macro"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set m7       [$tech findLayer M7]
set m7_dbu   [expr {round($M7_PITCH * $dbu)}]
set m7_first [expr {round($M7_OFFSET * $dbu)}]

proc on_reserved {x} {
  set index [expr {($x - $::m7_first) / double($::m7_dbu)}]
  expr {abs($index - round($index)) < 1e-6 && int(round($index)) % $::M7_PERIOD == $::M7_RESERVED}
}

proc edge_of {box} {
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

set wrong 0
set clock_xs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { incr wrong; puts "  $name has [llength $pins] pins"; continue }
  set boxes [[lindex $pins 0] getBoxes]
  set box   [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge  [edge_of $box]
  if {[string match $NORTH_PINS $name]} {
    set want [list north $NORTH_LAYER]
  } elseif {[string match $WEST_PINS $name]} {
    set want [list west $SIDE_LAYER]
  } elseif {[string match $EAST_PINS $name]} {
    set want [list east $SIDE_LAYER]
  } else {
    set want [list south $SOUTH_LAYER]
  }
  if {$edge ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    incr wrong
    if {$wrong <= 10} { puts "  $name is on the $edge edge in $layer, not [lindex $want 0] in [lindex $want 1]" }
  }
  if {$layer eq "M7" && [on_reserved [expr {([$box xMin] + [$box xMax]) / 2}]]} {
    incr wrong
    puts "  $name lies on a reserved M7 track"
  }
  if {$name in $CLOCK_PINS} { lappend clock_xs [expr {([$box xMin] + [$box xMax]) / 2}] }
}
if {$wrong} {
  fail pins "$wrong pins off their edge, layer or track"
} else {
  pass pins "every pin on its edge and layer, M7 pins off the reserved tracks"
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Each edge runs from its start corner: groups in the set order, buses in
# BUS_ORDER, bits from 0, all on the layer's tracks at one pitch that is the
# largest whole number of tracks to fit between the corner keep-outs, and the
# groups parted by more than that pitch.
proc bus_of {name} { expr {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] ? $bus : $name} }
proc bit_of {name} { expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0} }

proc expected_order {groups} {
  set names [lmap bterm [$::block getBTerms] { $bterm getName }]
  set order {}
  foreach patterns $groups {
    set members {}
    foreach name $names {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend members $name; break }
      }
    }
    set keyed [lmap name $members {
      list [lsearch -exact $::BUS_ORDER [lindex [split [bus_of $name] _] end]] [bus_of $name] [bit_of $name] $name
    }]
    # Tcl sorts are stable, so bits stay in order inside each bus
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend order [lmap entry $keyed { lindex $entry 3 }]
  }
  return $order
}

proc check_edge {edge layer start groups pattern} {
  set order [expected_order $groups]
  set names [concat {*}$order]
  set tech_layer [$::tech findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  if {$edge eq "north"} {
    lassign [$grid getGridPatternX 0] origin count step
    set length [$::die dx]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set length [$::die dy]
  }
  set problems {}

  foreach name [lmap bterm [$::block getBTerms] { $bterm getName }] {
    if {[string match $pattern $name] && $name ni $names} { lappend problems "$name is in no group" }
  }
  foreach name $names {
    if {[lsearch -exact $::BUS_ORDER [lindex [split [bus_of $name] _] end]] < 0} { lappend problems "$name has no place in BUS_ORDER" }
  }

  # position along the edge, counted from the start corner
  set along {}
  foreach name $names {
    set bterm [$::block findBTerm $name]
    set pins  [$bterm getBPins]
    if {[llength $pins] != 1} { lappend problems "$name has [llength $pins] pins"; continue }
    if {[[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [[lindex $pins 0] getPlacementStatus], not fixed"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box getTechLayer] ne $tech_layer} { lappend problems "$name is on [[$box getTechLayer] getName], not $layer" }
    if {[edge_of $box] ne $edge} { lappend problems "$name is on the [edge_of $box] edge" }
    set centre [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step} { lappend problems "$name at [format %.3f [um $centre]] um is off the $layer tracks" }
    if {$centre < round($::CORNER_AVOIDANCE * $::dbu) || $centre > $length - round($::CORNER_AVOIDANCE * $::dbu)} {
      lappend problems "$name at [format %.3f [um $centre]] um is within $::CORNER_AVOIDANCE um of a corner"
    }
    dict set along $name [expr {$start in {west south} ? $centre : $length - $centre}]
  }

  set placed [lmap entry [lsort -integer -index 1 [lmap name [dict keys $along] { list $name [dict get $along $name] }]] { lindex $entry 0 }]
  if {$placed ne $names} {
    foreach want $names got $placed {
      if {$want ne $got} { lappend problems "$got stands where $want belongs"; break }
    }
  }

  # one pitch inside the groups, wider gaps between them
  set low   [expr {$origin + ((round($::CORNER_AVOIDANCE * $::dbu) - $origin + $step - 1) / $step) * $step}]
  set high  [expr {$origin + (($length - round($::CORNER_AVOIDANCE * $::dbu) - $origin) / $step) * $step}]
  set pitch [expr {(($high - $low) / ([llength $names] - 1) / $step) * $step}]
  foreach ports $order {
    foreach a [lrange $ports 0 end-1] b [lrange $ports 1 end] {
      if {![dict exists $along $a] || ![dict exists $along $b]} continue
      set apart [expr {[dict get $along $b] - [dict get $along $a]}]
      if {$apart != $pitch} { lappend problems [format "%s and %s stand %.3f um apart, not %.3f um" $a $b [um $apart] [um $pitch]] }
    }
  }
  foreach first [lrange $order 0 end-1] next [lrange $order 1 end] {
    set a [lindex $first end]
    set b [lindex $next 0]
    if {![dict exists $along $a] || ![dict exists $along $b]} continue
    if {[dict get $along $b] - [dict get $along $a] <= $pitch} { lappend problems "no gap between $a and $b" }
  }

  if {[llength $problems]} {
    foreach line [lrange $problems 0 9] { puts "  $line" }
    fail pin_order "$edge edge: [llength $problems] faults in the order, layer or pitch of [llength $names] pins"
  } else {
    pass pin_order [format "%s edge: %d pins in %d groups from the %s corner on %s, pitch %.3f um (%d tracks)" \
      $edge [llength $names] [llength $order] $start $layer [um $pitch] [expr {$pitch / $step}]]
  }
}

check_edge north $NORTH_LAYER $NORTH_START $NORTH_GROUPS $NORTH_PINS
check_edge west  $SIDE_LAYER  $SIDE_START  $WEST_GROUPS  $WEST_PINS
check_edge east  $SIDE_LAYER  $SIDE_START  $EAST_GROUPS  $EAST_PINS

# clock and reset pins between the west end of the row and the map pair
if {$fmap0 ne "" && $fmap1 ne ""} {
  set row_west [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
  set outside 0
  foreach x $clock_xs {
    if {$x < $row_west || $x > [[$fmap0 getBBox] xMin]} { incr outside }
  }
  if {$outside || [llength $clock_xs] != [llength $CLOCK_PINS]} {
    fail pins "$outside clock and reset pins lie outside the stretch from the row's west end to the map pair"
  } else {
    pass pins "clock and reset pins stand between the row's west end and the map pair"
  }
}

# ------------------------------------------------------------------------------
# Routing layers and reserved M7 tracks
# ------------------------------------------------------------------------------

set top [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
if {$MAX_ROUTING_LAYER ne "M7" || $MIN_ROUTING_LAYER ne "M2"} {
  fail layers "signals route on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, not M2 to M7"
}
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} { incr high }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr high }
}
if {$high} {
  fail layers "$high signal pins above $MAX_ROUTING_LAYER, or wires before routing"
} else {
  pass layers "signal pins on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, M8 and M9 left to the supplies"
}

# track grid: two tracks in three
set grid [$block findTrackGrid $m7]
set tracks {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
  lassign [$grid getGridPatternX $pattern] origin count step
  for {set index 0} {$index < $count} {incr index} { lappend tracks [expr {$origin + $index * $step}] }
}
set reserved 0
foreach x $tracks {
  if {[on_reserved $x]} { incr reserved }
}
set expected [expr {int(([$die xMax] - $m7_first) / $m7_dbu) + 1}]
set kept [expr {$expected - $expected / $M7_PERIOD}]
if {$reserved || abs([llength $tracks] - $kept) > 1} {
  fail tracks "M7 has [llength $tracks] tracks, $reserved of them reserved, against $kept free ones"
} else {
  pass tracks "M7 keeps [llength $tracks] of $expected tracks, none of them reserved"
}

# supply metal on M7: via landings alone, clear of the reserved tracks; the
# grid generator may join two landings by a short patch (DRCFILL), which counts
# with them
set spacing [$m7 getSpacing]
set landings 0
set blocked 0

proc crowds_reserved {low high} {
  set half  [expr {[$::m7 getWidth] / 2}]
  set index [expr {int(floor(($low - $::m7_first - $half) / double($::m7_dbu)))}]
  for {} {$::m7_first + $index * $::m7_dbu - $half < $high} {incr index} {
    set track [expr {$::m7_first + $index * $::m7_dbu}]
    if {$index % $::M7_PERIOD == $::M7_RESERVED && $track + $half > $low && $track - $half < $high} { return 1 }
  }
  return 0
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] ne $m7} continue
        if {[$sbox getWireShapeType] ne "DRCFILL" ||
            [crowds_reserved [expr {[$sbox xMin] - $spacing}] [expr {[$sbox xMax] + $spacing}]]} {
          incr blocked
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        incr landings
        if {[crowds_reserved [expr {$x + [$box xMin] - $spacing}] [expr {$x + [$box xMax] + $spacing}]]} { incr blocked }
      }
    }
  }
}
if {$blocked || !$landings} {
  fail tracks "$blocked supply shapes on M7 are no landings or crowd a reserved track, of $landings landings"
} else {
  pass tracks "$landings supply landings on M7, all clear of the reserved tracks"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

foreach name {VDD VSS} {
  set centres {}
  set width 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set width [$sbox getDX]
    }
  }
  set centres [lsort -integer -unique $centres]
  set widest 0
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { set widest [expr {max($widest, $b - $a)}] }
  if {[llength $centres] < 2 || [um $widest] >= 16.0 - [um $width]} {
    fail grid [format "%s M9 straps %.2f um wide repeat at up to %.2f um" $name [um $width] [um $widest]]
  } else {
    pass grid [format "%s M9 straps %.2f um wide repeat at %.2f um, under %.2f um" $name [um $width] [um $widest] [expr {16.0 - [um $width]}]]
  }
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { fail grid "$open supply pins unconnected" } else { pass grid "every supply pin on its net" }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Loads of a net, through buffers and inverters that repair may have put in.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend found {*}[loads [$out getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}

# The clock port that reaches a clock pin, through buffers, inverters and gates.
# Each net's answer is kept, as clock nets are shared by many flops.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $::clock_of $key]} { return [dict get $::clock_of $key] }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    foreach other [$net getITerms] {
      if {[$other getIoType] ne "OUTPUT"} continue
      foreach pin {CLK A} {
        set input [[$other getInst] findITerm $pin]
        if {$input ne "NULL"} { set port [clock_port $input]; break }
      }
    }
  }
  dict set ::clock_of $key $port
  return $port
}
set clock_of {}

set chains   [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$SCAN_IN_PORT\\\[*"]]
set on_chain {}
set problems 0
set longest  0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net    [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last   ""
  while 1 {
    set next [lsearch -all -inline -glob [lmap load [loads $net] {
      if {[string match *dbBTerm* $load]} { list port [$load getName] } elseif {[[$load getMTerm] getName] eq "SI"} { list flop [$load getInst] } else continue
    }] *]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] > 1} { incr problems; puts "  chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"; break }
    if {[llength $flops] == 0} {
      if {[list port "$SCAN_OUT_PORT\[$chain\]"] ni $ports} { incr problems; puts "  chain $chain does not reach $SCAN_OUT_PORT\[$chain\]" }
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} { incr problems; puts "  chain $chain loops at [$inst getName]"; break }
    dict set on_chain [$inst getName] $chain
    if {$last ne "" && [string match $SCAN_SYNC_FIRST [$last getName]] &&
        [lsearch -exact [lmap load [loads [[$last findITerm QN] getNet]] {
          if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "D"} continue
          [$load getInst] getName
        }] [$inst getName]] < 0} {
      incr problems
      puts "  chain $chain leaves the synchronizer stage [$last getName] for [$inst getName]"
    }
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [string match $SCAN_SYNC_FIRST [$last getName]]} {
    incr problems
    puts "  chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$length > $SCAN_MAX_LENGTH} { incr problems; puts "  chain $chain holds $length flops" }
  if {[dict size $clocks] != 1} { incr problems; puts "  chain $chain mixes clocks [dict keys $clocks]" }
  if {[dict exists $SCAN_CLOCK_CHAINS [lindex [dict keys $clocks] 0]] && $chain >= [dict get $SCAN_CLOCK_CHAINS [lindex [dict keys $clocks] 0]]} {
    incr problems
    puts "  chain $chain on [dict keys $clocks] is not one of that clock's own chains"
  }
  set longest [expr {max($longest, $length)}]
}

set missing 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm D] eq "NULL"} continue
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
    if {$missing <= 5} { puts "  [$inst getName] is on no chain" }
  }
}
if {$chains != [string length [string repeat x $chains]] || $chains == 0 || $problems || $missing} {
  fail scan "$chains chains, $problems faults, $missing of $flops flops on no chain"
} else {
  pass scan "$chains chains hold all $flops flops, one clock each, at most $longest flops a chain"
}

# scan enable tree: every scan flop behind buffers of limited fan-out
proc fanout_tree {net} {
  set sinks  0
  set loads  0
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
        lassign [fanout_tree [$out getNet]] below wide
        incr sinks $below
        set widest [expr {max($widest, $wide)}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr sinks
    }
  }
  list $sinks [expr {max($loads, $widest)}]
}
lassign [fanout_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet]] sinks widest
if {$sinks != [dict size $on_chain] || $widest > $SCAN_ENABLE_FANOUT} {
  fail scan "$SCAN_ENABLE_PORT reaches $sinks of [dict size $on_chain] scan flops, with up to $widest loads on one net"
} else {
  pass scan "$SCAN_ENABLE_PORT reaches all $sinks scan flops through a tree of at most $widest loads a net"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
