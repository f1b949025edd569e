# ==============================================================================
# eco_5_final.tcl : laypnr's own checks at the end of the ECO final stage
# ==============================================================================

# As at the end of the base's final stage.
check_run {routed route_violations clocked}
