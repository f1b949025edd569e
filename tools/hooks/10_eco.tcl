# ==============================================================================
# 10_eco.tcl : laypnr's own checks at the end of the repair on extracted wires
# ==============================================================================

# As after detailed routing; timing coverage is the flow's own check, as in the
# clock tree stage.
check_run {placement power_grid routed route_violations clocked}
