# ==============================================================================
# eco_1_swap.tcl : laypnr's own checks at the end of the banned-cell swap
# ==============================================================================

# As after detailed routing; timing at the new capacitance is repaired in the
# next stage and judged at sign-off.
check_run {placement power_grid routed route_violations clocked}
