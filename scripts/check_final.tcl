# ==============================================================================
# check_final.tcl : routed design against layout targets
# ==============================================================================

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/macros.tcl
source flow/settings/pins.tcl
source flow/settings/place.tcl

set FLOW_DIR      $::env(FLOW_DIR)
set FINAL_DEF     $FLOW_DIR/final/mfs_final.def
set REFERENCE_DEF $FLOW_DIR/6_place.def
if {[info exists ::env(FINAL_DEF)]}     { set FINAL_DEF $::env(FINAL_DEF) }
if {[info exists ::env(REFERENCE_DEF)]} { set REFERENCE_DEF $::env(REFERENCE_DEF) }

set failures 0

proc verdict {check ok text} {
  if {$ok} {
    puts "check $check: $text pass"
  } else {
    incr ::failures
    puts "check $check: $text FAIL"
  }
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

proc load_def {file} {
  if {![file exists $file]} {
    puts "check_final: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::TECH_LEF
  foreach lef [concat $::SC_LEFS $::MACRO_LEFS] {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $file
  return [[$db getChip] getBlock]
}

set reference [load_def $REFERENCE_DEF]
set block     [load_def $FINAL_DEF]
set tech      [[$block getDb] getTech]
set dbu       [$block getDbUnitsPerMicron]
puts "check_final: $FINAL_DEF against the placement in $REFERENCE_DEF"

proc um {value} { expr {double($value) / $::dbu} }

# A test case may change the routed design here, to show that the check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

# Taps, fill and decap are left out of the count: they carry no logic, their
# number follows the free area, and all of them are LVT or RVT, so counting
# them would lower the SLVT share.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set flavours {L 0 R 0 SL 0}
set left_out 0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $flavours]] + [llength $unknown]}]
set slvt  [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
verdict slvt [expr {$cells > 0 && ![llength $unknown] && $slvt <= $SLVT_MAX_SHARE}] \
  [format "SLVT %d of %d logic, flop, buffer and clock tree cells (LVT %d, RVT %d, unknown %d; %d taps, fill and decap left out), %.2f%% against %d%%" \
    [dict get $flavours SL] $cells [dict get $flavours L] [dict get $flavours R] [llength $unknown] $left_out $slvt $SLVT_MAX_SHARE]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Heights come in whole rows, so 4:3 is met when the height is within one row
# of three quarters of the width.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach {name box} [list die $die core $core] {
  set width  [um [$box dx]]
  set height [um [$box dy]]
  set error  [expr {$height - 0.75 * $width}]
  verdict outline [expr {$width > $height && abs($error) <= $row_height}] \
    [format "%s %.3f x %.3f um, %.1f um2, height %+.3f um from 3/4 of the width, within %.3f um" \
      $name $width $height [expr {$width * $height}] $error $row_height]
}
puts [format "die_area_um2 %.1f" [expr {[um [$die dx]] * [um [$die dy]]}]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni $physical} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $MAX_UTILIZATION}] \
  [format "cells %.1f um2 and macros %.1f um2 fill %.2f%% of %.1f um2 (%.2f%% with %.1f um2 of taps), against %d%%" \
    $cell_area $macro_area $utilization $core_area \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $tap_area $MAX_UTILIZATION]

# ------------------------------------------------------------------------------
# Reserved M7 tracks and supply layers
# ------------------------------------------------------------------------------

set m7       [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]
set m7_pitch [expr {round($M7_PITCH * $dbu)}]
set m7_first [expr {round($M7_OFFSET * $dbu)}]
set m7_half  [expr {[$m7 getWidth] / 2}]
set m7_space [$m7 getSpacing]

# True when an M7 shape from low to high in x comes within spacing of the
# metal of a reserved track.
proc crowds_reserved {low high} {
  set low   [expr {$low - $::m7_space}]
  set high  [expr {$high + $::m7_space}]
  set index [expr {int(floor(double($low - $::m7_first - $::m7_half) / $::m7_pitch))}]
  for {} {$::m7_first + $index * $::m7_pitch - $::m7_half < $high} {incr index} {
    set track [expr {$::m7_first + $index * $::m7_pitch}]
    if {$index % $::M7_PERIOD == $::M7_RESERVED && $track + $::m7_half > $low && $track - $::m7_half < $high} {
      return 1
    }
  }
  return 0
}

# M7 boxes of a via placed with its bounding box at box.
proc via_m7_boxes {via box} {
  set boxes [$via getBoxes]
  set x [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap part $boxes { $part xMin }]]}]
  lmap part $boxes {
    if {[$part getTechLayer] ne $::m7} continue
    list [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}]
  }
}

proc top_level {via} { [$via getTopLayer] getRoutingLevel }

# track grid: two tracks in three
set grid   [$block findTrackGrid $m7]
set tracks 0
set taken  0
for {set pattern 0} {$grid ne "NULL" && $pattern < [$grid getNumGridPatternsX]} {incr pattern} {
  lassign [$grid getGridPatternX $pattern] origin count step
  for {set index 0} {$index < $count} {incr index} {
    incr tracks
    if {[crowds_reserved [expr {$origin + $index * $step - $m7_half}] [expr {$origin + $index * $step + $m7_half}]]} { incr taken }
  }
}
set all_tracks [expr {int(([$die xMax] - $m7_first) / $m7_pitch) + 1}]
set free       [expr {$all_tracks - $all_tracks / $M7_PERIOD}]
verdict tracks [expr {!$taken && abs($tracks - $free) <= 1}] "M7 grid holds $tracks of $all_tracks tracks, $taken of them reserved, against $free free"

# signal wires and vias
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed     0
set signal_m7  0
set on_track   0
set above      0
set examples   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[top_level $via] > $m7_level} {
            incr above
            lappend examples "[$net getName] has via [$via getName]"
            continue
          }
          set spans [via_m7_boxes $via $shape]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          if {$level > $m7_level} {
            incr above
            lappend examples "[$net getName] has a wire on [[$shape getTechLayer] getName]"
            continue
          }
          if {$level != $m7_level} continue
          set spans [list [list [$shape xMin] [$shape xMax]]]
        }
        foreach span $spans {
          incr signal_m7
          if {[crowds_reserved {*}$span]} {
            incr on_track
            lappend examples [format "%s on M7 at x %.3f to %.3f um" [$net getName] [um [lindex $span 0]] [um [lindex $span 1]]]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set level [top_level $via]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
      }
      if {$level > $m7_level} {
        incr above
        lappend examples "[$net getName] has special wiring up to routing level $level"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
        incr above
        lappend examples "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach example [lrange $examples 0 9] { puts "  $example" }
verdict tracks [expr {$routed && !$on_track}] "$on_track of $signal_m7 signal shapes on M7, in $routed routed nets, on or beside a reserved track"
verdict layers [expr {!$above}] "$above signal shapes or pins above M7"

# supply metal on M7: via landings alone, clear of the reserved tracks; the
# grid generator may join two landings by a short patch (DRCFILL), which counts
# with them
set landings 0
set patches  0
set strays   0
set crowding 0
set supply_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {$layer eq $m7 && [$sbox getWireShapeType] eq "DRCFILL"} {
          incr patches
          if {[crowds_reserved [$sbox xMin] [$sbox xMax]]} { incr crowding }
        } elseif {$layer eq $m7} {
          incr strays
        }
        if {[$layer getRoutingLevel] > $m7_level} { incr supply_high }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      foreach span [via_m7_boxes $via $sbox] {
        incr landings
        if {[crowds_reserved {*}$span]} { incr crowding }
      }
    }
  }
}
verdict tracks [expr {$landings && !$strays && !$crowding}] \
  "$landings supply landings and $patches patches between them on M7, $crowding of them beside a reserved track, $strays supply wires on M7"
verdict layers [expr {$supply_high > 0}] "$supply_high supply wires on M8 and M9"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_of {box} {
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

proc pin_shape {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} { return "" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set wrong 0
set moved 0
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name  [$bterm getName]
  set shape [pin_shape $bterm]
  if {$shape eq ""} {
    incr wrong
    puts "  $name has no single pin shape"
    continue
  }
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [edge_of $box]
  if {[string match $NORTH_PINS $name]} {
    set want [list north $NORTH_LAYER]
  } elseif {[string match $WEST_PINS $name]} {
    set want [list west $SIDE_LAYER]
  } elseif {[string match $EAST_PINS $name]} {
    set want [list east $SIDE_LAYER]
  } else {
    set want [list south $SOUTH_LAYER]
  }
  if {$edge ne [lindex $want 0] || [lindex $shape 0] ni [lindex $want 1] ||
      ([lindex $shape 0] eq "M7" && [crowds_reserved [$box xMin] [$box xMax]])} {
    incr wrong
    if {$wrong <= 10} { puts "  $name is on the $edge edge in [lindex $shape 0], not [lindex $want 0] in [lindex $want 1]" }
  }
  set placed [$reference findBTerm $name]
  if {$placed eq "NULL" || [pin_shape $placed] ne $shape} {
    incr moved
    if {$moved <= 10} { puts "  $name differs from the placement" }
  }
}
if {$count != [llength [lmap bterm [$reference getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]} {
  incr moved
  puts "  the placement has another number of signal pins"
}
verdict pins [expr {!$wrong}] "$wrong of $count pins off their edge, layer or free M7 tracks"
verdict pins [expr {!$moved}] "$moved of $count pins differ from the placement"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {block} {
  lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

set patterns [concat [list $MACRO_FMAP0 $MACRO_FMAP1 $MACRO_RSV $MACRO_RTRY] $MACRO_RDAT]
set matched 0
foreach pattern $patterns {
  set found [lmap inst [macros_of $block] { if {![string match $pattern [$inst getName]]} continue; set inst }]
  if {[llength $found] == 1} { incr matched } else { puts "  $pattern matches [llength $found] macros" }
}
set changed 0
foreach inst [macros_of $block] {
  set name   [$inst getName]
  set placed [$reference findInst $name]
  if {$placed eq "NULL"} {
    incr changed
    puts "  $name is not in the placement"
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$placed getLocation] placed_x placed_y
  if {$x != $placed_x || $y != $placed_y || [$inst getOrient] ne [$placed getOrient] ||
      [[$inst getMaster] getName] ne [[$placed getMaster] getName] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr changed
    puts [format "  %s at (%.3f %.3f) %s %s, placed at (%.3f %.3f) %s" $name [um $x] [um $y] [$inst getOrient] \
      [$inst getPlacementStatus] [um $placed_x] [um $placed_y] [$placed getOrient]]
  }
}
set total [llength [macros_of $block]]
verdict macros [expr {$matched == [llength $patterns] && $total == [llength $patterns] && $total == [llength [macros_of $reference]] && !$changed}] \
  "$total macros, $matched of [llength $patterns] named ones found, $changed moved, turned or unfixed since placement"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_final: $failures checks failed"
  exit 1
}
puts "check_final: all checks passed"
