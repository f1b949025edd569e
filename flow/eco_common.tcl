# ==============================================================================
# eco_common.tcl : updated kit, base database and banned cells
# ==============================================================================

# PLATFORM_DIR is the updated kit: its Liberty, layer RC and extraction rules.
source flow/edit.tcl
source flow/settings/eco.tcl

# The base flow's own output folder
set BASE $::env(ECO_BASE)

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

# Cells that the kit update bans, from the list that it writes
proc banned_cells {} {
  set list $::env(ECO_KIT)/cells.txt
  if {![file exists $list]} {
    utl::error FLW 920 "$list does not exist; make kit-update writes it"
  }
  set banned {}
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line cell state reason
    if {$state eq "banned"} { dict set banned $cell $reason }
  }
  close $stream
  if {![dict size $banned]} {
    utl::error FLW 921 "$list names no banned cell"
  }
  return $banned
}

proc banned_instances {banned} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![dict exists $banned [[$inst getMaster] getName]]} continue
    set inst
  }
}
