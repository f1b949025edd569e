# ==============================================================================
# 4_grid.tcl : taps and power grid
# ==============================================================================

source flow/load.tcl
source flow/settings/macros.tcl
source flow/settings/grid.tcl
source flow/settings/floorplan.tcl
source flow/checks.tcl

read_db $OUT/3_pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_xmin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_ymin [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Strap offsets count from the core's corner to the first VDD strap's centre,
# and VSS runs half a pitch further.
proc strap {layer width pitch first corner} {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$first - $corner}] \
    -spacing [expr {$pitch / 2 - $width}] -starts_with POWER
}

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
strap M5 $M5_WIDTH $M5_PITCH $M5_FIRST $core_xmin
strap M6 $M6_WIDTH $M6_PITCH $M6_FIRST $core_ymin
strap M8 $M8_WIDTH $M8_PITCH $M8_FIRST $core_ymin
strap M9 $M9_WIDTH $M9_PITCH $M9_FIRST $core_xmin

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# One column of cuts keeps each M7 landing on a single track, and a few rows
# keep the M6 pad of the stack under M6's largest width; the cut pitch keeps
# V6 cuts at their spacing.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows $M5_M8_ROWS -cut_pitch $M5_M8_CUT_PITCH
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run on M4. Each macro draws its current through M5
# straps of its own, denser than the core's, which join the core's M6 straps
# and stack up to its M8 straps. A grid for each macro puts its straps on M7
# tracks that are not reserved, so that the stacks land beside them.
set m7_step [expr {$M7_PITCH * $M7_PERIOD}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name  [$inst getName]
  set xmin  [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set track [expr {ceil(($xmin + $MACRO_M5_FIRST - $M7_OFFSET) / $m7_step)}]
  set first [expr {$M7_OFFSET + $track * $m7_step - $xmin}]
  define_pdn_grid -name macro_$name -macro -instances $name \
    -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
  add_pdn_stripe -grid macro_$name -layer M5 -width $MACRO_M5_WIDTH -pitch $MACRO_M5_PITCH \
    -offset $first -spacing [expr {$MACRO_M5_PITCH / 2 - $MACRO_M5_WIDTH}] -starts_with POWER
  add_pdn_connect -grid macro_$name -layers {M4 M5}
  add_pdn_connect -grid macro_$name -layers {M5 M6}
  add_pdn_connect -grid macro_$name -layers {M5 M8} -max_columns 1 -max_rows $M5_M8_ROWS -cut_pitch $M5_M8_CUT_PITCH
}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

run_hook 4_grid
write_db $OUT/4_grid.odb
