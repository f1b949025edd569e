# ==============================================================================
# 11_final.tcl : extraction, final reports and the final netlist
# ==============================================================================

set LOAD_CORNERS {slow fast}
source flow/load.tcl
source flow/settings/route.tcl
source flow/checks.tcl

read_db $OUT/10_drive.odb
set ::clock_tree_built 1
read_constraints $TREE_SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners.
file mkdir $OUT/final
write_def $OUT/final/mfs_final.def
write_verilog -remove_cells [list $TAP_CELL FILLER* DECAP*] $OUT/final/mfs_final.v
extract_routed $OUT/final/mfs_final.spef
utl::redirectFileBegin $OUT/reports/final_ports.txt
report_port_slack "Ports on extracted wires, setup at the slow corner and hold at the fast, constraints as the stage read them first"
read_ports_on_wires $TREE_SDC_FILE read_spef $OUT/final/mfs_final.spef
report_port_slack "Ports on extracted wires, setup at the slow corner and hold at the fast, after the constraints are read on the wires"
utl::redirectFileEnd

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

utl::redirectFileBegin $OUT/reports/final_timing.txt
utl::report "After detailed routing, propagated clocks, extracted parasitics, corners slow and fast"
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

run_hook 11_final
write_db $OUT/11_final.odb
