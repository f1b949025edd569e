# ==============================================================================
# image_units.tcl : placed design coloured by unit
# ==============================================================================

source flow/settings/common.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# One highlight group per colour; small units share one.
set UNITS {
  0 {u_req}
  1 {u_order}
  2 {u_rsp}
  3 {u_retry}
  4 {u_rdec_pri u_rdec_mir}
  5 {u_repq}
  6 {u_patrol}
  7 {u_steer u_cfg u_wenc u_pace u_pace_sync}
}

set group_of {}
dict for {group prefixes} $UNITS {
  foreach prefix $prefixes { dict set group_of $prefix $group }
}

proc unit_group {name} {
  set prefix [lindex [split $name .] 0]
  if {[dict exists $::group_of $prefix]} { return [dict get $::group_of $prefix] }
  return ""
}

# Synthesis flattens the logic, so only registers keep their unit's name. Each
# other cell takes the unit of the first named register that it feeds, found
# backwards from the registers through unnamed logic.
set assigned {}
set queue {}
foreach inst [$block getInsts] {
  set group [unit_group [$inst getName]]
  if {$group eq ""} continue
  dict set assigned [$inst getName] $group
  lappend queue $inst
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set group [dict get $assigned [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ni {SIGNAL}} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $assigned [$source getName]]} continue
        if {[[$source getMaster] isBlock] || [[$source getMaster] isSequential]} continue
        dict set assigned [$source getName] $group
        lappend next $source
      }
    }
  }
  set queue $next
}

set counts {}
dict for {name group} $assigned {
  gui::highlight_inst $name $group
  dict incr counts $group
}
dict for {group prefixes} $UNITS {
  puts [format "image: group %d %-40s %6d cells" $group $prefixes [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
