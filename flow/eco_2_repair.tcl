# ==============================================================================
# eco_2_repair.tcl : timing repair at the updated kit's capacitance
# ==============================================================================

source flow/eco_common.tcl

load_design $OUT/eco_1_swap.odb
file mkdir $OUT/reports

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

extract_routed $OUT/eco_repair_before.spef
report_eco_timing $OUT/reports/eco_repair_before.txt \
  "Before the repair, updated kit, extracted with the updated rules, corners slow and fast"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set pins_before [net_pins]
set masters     [cell_masters]
remove_fillers
global_route -start_incremental

# Each repair runs only where its check fails, so that cells that meet their
# targets stay as they are.
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
if {[sta::worst_slack -max] < $ECO_SETUP_MARGIN} {
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
}
if {[sta::worst_slack -min] < $ECO_HOLD_MARGIN} {
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
}

legalize_changed $masters
clear_changed_nets $pins_before
global_route -end_incremental
route_changed $OUT/reports/eco_repair_drc.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies

extract_routed $OUT/eco_repair_after.spef
report_eco_timing $OUT/reports/eco_repair_after.txt \
  "After the repair, updated kit, extracted with the updated rules, corners slow and fast"

# The slew stage reads the design in a timer that takes no database of ours.
run_hook eco_2_repair
write_db  $OUT/eco_2_repair.odb
write_def $OUT/eco_2_repair.def
