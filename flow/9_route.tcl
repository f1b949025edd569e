# ==============================================================================
# 9_route.tcl : fillers and detailed routing
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl

read_db $OUT/8_groute.odb
set ::clock_tree_built 1
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Fillers go in before detailed routing, so that the router sees their rails
# and no wire has to move for them afterwards.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $OUT/reports/route_drc.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The kit's technology LEF holds no antenna rules, so the router has none to
# cure and none to check; antennas are judged at sign-off.
check_macros
check_supplies

run_hook 9_route
write_db  $OUT/9_route.odb
write_def $OUT/9_route.def
