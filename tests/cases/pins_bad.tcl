# ==============================================================================
# pins_bad.tcl : placed design with one pin fault on each data edge
# ==============================================================================

# Puts the single pin of a port on a layer and at a box, in database units.
proc move_pin {name layer x_min y_min x_max y_max} {
  set bterm [$::block findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[$::block getDb] getTech] findLayer $layer] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# west: bits 0 and 1 of the primary return data swapped
set bit0 [pin_box {pri_ret_data[0]}]
set bit1 [pin_box {pri_ret_data[1]}]
move_pin {pri_ret_data[0]} {*}$bit1
move_pin {pri_ret_data[1]} {*}$bit0

# north: one write data pin a track east of its place
lassign [pin_box {up_wdat_data[5]}] layer x_min y_min x_max y_max
move_pin {up_wdat_data[5]} $layer [expr {$x_min + 48}] $y_min [expr {$x_max + 48}] $y_max

# east: the mirror command valid on M6 in place of M4
lassign [pin_box mir_cmd_valid] layer x_min y_min x_max y_max
move_pin mir_cmd_valid M6 $x_min $y_min $x_max $y_max
