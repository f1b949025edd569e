# ==============================================================================
# 9_route.tcl : laypnr's own checks at the end of detailed routing
# ==============================================================================

# The kit's technology LEF holds no antenna rules, which leaves the antenna
# check nothing to judge here.
check_run {placement power_grid routed route_violations}
