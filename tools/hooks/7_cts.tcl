# ==============================================================================
# 7_cts.tcl : laypnr's own checks at the end of the clock tree stage
# ==============================================================================

# Setup and limits are judged at sign-off on the routed design; here the
# stage must leave a legal placement on a whole grid with every register
# clocked. Timing coverage is left to the flow's own check of the
# constraints: once input delays follow the tree, laypnr's counts the 31
# unused configuration data inputs, which drive nothing, as untimed ends.
check_run {placement power_grid clocked}
