# ==============================================================================
# 8_groute.tcl : global routing and repair on global routes
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/checks.tcl

read_db $OUT/7_cts.odb
set ::clock_tree_built 1
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

dict for {layer share} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $ROUTE_ITERATIONS \
  -congestion_report_file $OUT/reports/groute_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
read_ports_on_wires $TREE_SDC_FILE estimate_parasitics -global_routing
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $GRT_SETUP_MARGIN
repair_timing -hold -hold_margin $GRT_HOLD_MARGIN

# Cells that the repair added or moved are legalized and their nets routed
# again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $OUT/reports/groute_congestion_after.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
check_constraints

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
utl::redirectFileBegin $OUT/reports/groute_timing.txt
utl::report "After global routing, propagated clocks, global route parasitics, corners slow and fast"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
utl::redirectFileEnd

run_hook 8_groute
write_db  $OUT/8_groute.odb
write_def $OUT/8_groute.def
