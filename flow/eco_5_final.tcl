# ==============================================================================
# eco_5_final.tcl : ECO extraction, netlist, DEF and reports
# ==============================================================================

source flow/eco_common.tcl

load_design $OUT/eco_4_drive.odb

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# DEF and netlist are written before extraction, which drops the router's
# patches from the database.
file mkdir $OUT/final $OUT/reports
write_def $OUT/final/mfs_eco.def
write_verilog -remove_cells [list $TAP_CELL FILLER* DECAP*] $OUT/final/mfs_eco.v
extract_routed $OUT/final/mfs_eco.spef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

set left [llength [banned_instances [banned_cells]]]
if {$left} {
  utl::error FLW 931 "$left banned instances in the final design"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_eco_timing $OUT/reports/eco_final_timing.txt \
  "ECO final, updated kit, extracted with the updated rules, propagated clocks, corners slow and fast"

run_hook eco_5_final
write_db $OUT/eco_5_final.odb
