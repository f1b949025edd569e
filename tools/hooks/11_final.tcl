# ==============================================================================
# 11_final.tcl : laypnr's own checks at the end of the final stage
# ==============================================================================

# Setup, hold and limits are judged at sign-off, whose misses are listed with
# their figures; the final stage must only leave a whole, routed design with
# every register clocked. Timing coverage is the flow's own check, as in the
# clock tree stage.
check_run {routed route_violations clocked}
