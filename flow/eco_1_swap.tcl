# ==============================================================================
# eco_1_swap.tcl : banned cells rebuilt from allowed ones
# ==============================================================================

source flow/eco_common.tcl

load_design $BASE/11_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $OUT/reports

set banned [banned_cells]
set found  [banned_instances $banned]
utl::report "eco: [llength $found] banned instances in the base"

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

proc next_number {name} {
  dict incr ::eco_count $name
  dict get $::eco_count $name
}

# Builds one replacement cell and those behind it, and returns the new cells.
# The first cell takes the banned instance's name, the others a numbered one.
proc build_cell {spec flavour name out_net connections} {
  global db block ECO_SUFFIX
  lassign $spec cell pins
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 922 "replacement cell ${cell}_ASAP7_75t_$flavour is in no library"
  }
  if {![llength [get_lib_cells -quiet */[$master getName]]]} {
    utl::error FLW 923 "replacement cell [$master getName] has no Liberty view in the updated kit"
  }
  set base_name [dict get $connections @name]
  if {$name eq ""} {
    set name $base_name$ECO_SUFFIX[next_number $base_name]
  }
  set inst  [odb::dbInst_create $block $master $name]
  set cells [list $inst]

  set outputs [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
    set mterm
  }]
  if {[llength $outputs] != 1} {
    utl::error FLW 924 "replacement cell [$master getName] has [llength $outputs] outputs"
  }
  if {$out_net ne "NULL"} {
    [$inst findITerm [[lindex $outputs 0] getName]] connect $out_net
  }

  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 925 "replacement cell [$master getName] has no pin $pin"
    }
    if {[llength $source] == 1} {
      if {![dict exists $connections $source]} {
        utl::error FLW 926 "the map connects $pin of [$master getName] to $source, which the banned cell lacks"
      }
      set net [dict get $connections $source]
      if {$net ne "NULL"} { $iterm connect $net }
      continue
    }
    set net_name $base_name$ECO_SUFFIX[next_number $base_name]
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
    lappend cells {*}[build_cell $source $flavour "" $net $connections]
  }
  return $cells
}

set ::eco_count {}
set pins_before [net_pins]
set masters     [cell_masters]
remove_fillers
global_route -start_incremental

set rebuilt 0
set swapped 0
set added   0
foreach inst $found {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$} $master -> cell flavour]} {
    utl::error FLW 927 "banned cell $master of $name has no flavour in its name"
  }

  if {![dict exists $ECO_CELL_MAP $cell]} {
    if {[dict get $banned $master] ne "SLVT_below_x1"} {
      utl::error FLW 928 "banned cell $master of $name is not in the cell map"
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_$ECO_SMALL_SLVT_FLAVOUR]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */[$twin getName]]]} {
      utl::error FLW 929 "banned cell $master of $name has no twin in flavour $ECO_SMALL_SLVT_FLAVOUR"
    }
    $inst swapMaster $twin
    incr swapped
    continue
  }

  # The banned cell's signal pins and their nets, then the cell itself, make
  # way for its replacement, which starts out at its place and orientation.
  set connections [dict create @name $name]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set cells [build_cell [dict get $ECO_CELL_MAP $cell] $flavour $name $output $connections]
  foreach new $cells {
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    incr x [[$new getMaster] getWidth]
  }
  incr rebuilt
  incr added [expr {[llength $cells] - 1}]
}
utl::report "eco: $rebuilt banned instances rebuilt with $added added cells, $swapped swapped to flavour $ECO_SMALL_SLVT_FLAVOUR"

set left [llength [banned_instances $banned]]
if {$left} {
  utl::error FLW 930 "$left banned instances remain after the swap"
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

legalize_changed $masters
clear_changed_nets $pins_before
global_route -end_incremental
route_changed $OUT/reports/eco_swap_drc.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies

extract_routed $OUT/eco_swap.spef
report_eco_timing $OUT/reports/eco_swap_timing.txt \
  "After the swap, updated kit, extracted with the updated rules, corners slow and fast"

run_hook eco_1_swap
write_db $OUT/eco_1_swap.odb
