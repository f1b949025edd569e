# ==============================================================================
# floorplan_bad.tcl : turned macro, cut chain, outline off the frozen one
# ==============================================================================

# u_fmap1 turned so that its pins face away from the map channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_fmap1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# one scan flop cut off its chain
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a frozen outline 2.16 um wider than the core
set CORE_WIDTH [expr {$CORE_WIDTH + 2.16}]
