# ==============================================================================
# 1_floorplan.tcl : outline, rows, tracks and the scan flop swap
# ==============================================================================

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/scan.tcl
source flow/checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The core is the frozen one; the cells are counted as after the scan swap
# to report the utilization that the netlist gives it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin $inst]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width  $CORE_WIDTH
set core_height $CORE_HEIGHT
puts [format "floorplan: cells and macros %.1f um2, %.2f%% of the core %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}] $core_width $core_height]

# The outline is 4:3 too: the north and south margins are fixed, and the east
# and west margins take up the difference, on the core grid.
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
set margin_x   [expr {max($CORE_MARGIN, round(($die_height / $CORE_ASPECT - $core_width) / 2 / $CORE_GRID_X) * $CORE_GRID_X)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: die %.3f x %.3f um, margins %.3f east and west, %.3f north and south" \
  $die_width $die_height $margin_x $CORE_MARGIN]
initialize_floorplan -site $SITE \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $CORE_MARGIN [expr {$margin_x + $core_width}] [expr {$CORE_MARGIN + $core_height}]]

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

source $PLATFORM_DIR/openRoad/make_tracks.tcl

# M7 keeps two tracks in every three; the third is reserved for the top level.
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid  [odb::dbTrackGrid_create $block $m7]
set m7_step  [expr {round($M7_PITCH * $M7_PERIOD * $dbu)}]
set m7_count [expr {int(($die_width - $M7_OFFSET) / ($M7_PITCH * $M7_PERIOD)) + 1}]
for {set track 0} {$track < $M7_PERIOD} {incr track} {
  if {$track == $M7_RESERVED} continue
  $m7_grid addGridPatternX [expr {round(($M7_OFFSET + $track * $M7_PITCH) * $dbu)}] $m7_count $m7_step
}
$m7_grid addGridPatternY [expr {round($M7_OFFSET * $dbu)}] \
  [expr {int(($die_height - $M7_OFFSET) / $M7_PITCH) + 1}] [expr {round($M7_PITCH * $dbu)}]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap

# The constraints are read once the swap is done, as it renews the flops.
read_constraints $SDC_FILE

run_hook 1_floorplan
write_db  $OUT/1_floorplan.odb
write_def $OUT/1_floorplan.def
