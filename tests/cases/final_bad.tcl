# ==============================================================================
# final_bad.tcl : routed design with SLVT, track, pin and macro faults
# ==============================================================================

set db [$block getDb]

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

# Every third LVT or RVT cell becomes its SLVT twin, about a third of all.
set index 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 3} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# One net rerouted along a reserved M7 track near the west edge, then up to M8.
set m7    [$tech findLayer M7]
set track [expr {round(($M7_OFFSET + $M7_RESERVED * $M7_PITCH) * $dbu) + 30 * round($M7_PITCH * $M7_PERIOD * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[string match $NORTH_PINS [$bterm getName]]} break
}
set net   [$bterm getNet]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $track [expr {20 * $dbu}]
$encoder addPoint $track [expr {40 * $dbu}]
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $m7} {
    $encoder addTechVia $via
    break
  }
}
$encoder addPoint [expr {$track + 2 * $dbu}] [expr {40 * $dbu}]
$encoder end

# ------------------------------------------------------------------------------
# Pins and macros
# ------------------------------------------------------------------------------

# one west pin lifted from its side layer to M5
foreach bterm [$block getBTerms] {
  if {[string match $WEST_PINS [$bterm getName]]} break
}
set old   [lindex [$bterm getBPins] 0]
set box   [lindex [$old getBoxes] 0]
set pin   [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M5] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$pin setPlacementStatus PLACED
odb::dbBPin_destroy $old

# u_rsv moved by one site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $MACRO_RSV [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
  }
}
