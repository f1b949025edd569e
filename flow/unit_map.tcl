# ==============================================================================
# unit_map.tcl : placed cells, macros and pins by unit
# ==============================================================================

source flow/settings/common.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Small units share a colour with their neighbours in the data flow.
set UNITS {
  req     {u_req u_cfg}
  order   {u_order}
  rsp     {u_rsp}
  retry   {u_retry}
  rdec    {u_rdec_pri u_rdec_mir}
  repq    {u_repq}
  patrol  {u_patrol u_pace u_pace_sync}
  steer   {u_steer u_wenc}
}

set unit_of {}
dict for {unit prefixes} $UNITS {
  foreach prefix $prefixes { dict set unit_of $prefix $unit }
}

# Synthesis flattens the logic, so only registers keep their unit's name. Each
# other cell takes the unit of the first named register that it feeds, found
# backwards from the registers through unnamed logic; clock, scan and port
# cells that feed no register stay grey.
set assigned {}
set queue {}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_of $prefix]} continue
  dict set assigned [$inst getName] [dict get $unit_of $prefix]
  lappend queue $inst
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $assigned [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $assigned [$source getName]]} continue
        if {[[$source getMaster] isBlock] || [[$source getMaster] isSequential]} continue
        dict set assigned [$source getName] $unit
        lappend next $source
      }
    }
  }
  set queue $next
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

set out [open $::env(UNIT_MAP) w]
puts $out "die [microns [$block getDieArea]]"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [microns [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set unit other
  if {[dict exists $assigned [$inst getName]]} { set unit [dict get $assigned [$inst getName]] }
  dict incr counts $unit
  puts $out "cell $unit [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [microns $box]"
    }
  }
}
close $out
dict for {unit count} $counts {
  puts [format "unit_map: %-8s %6d cells" $unit $count]
}
