# ==============================================================================
# 10_drive.tcl : laypnr's own checks at the end of the driver resize
# ==============================================================================

# As after the repair on extracted wires.
check_run {placement power_grid routed route_violations clocked}
