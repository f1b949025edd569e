# ==============================================================================
# eco_2_repair.tcl : laypnr's own checks at the end of the ECO repair
# ==============================================================================

# As after the base's repair on extracted wires.
check_run {placement power_grid routed route_violations clocked}
