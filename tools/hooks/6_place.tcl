# ==============================================================================
# 6_place.tcl : laypnr's own checks at the end of placement
# ==============================================================================

# Before the clock tree the clock pins carry the slew of unbuffered clock
# nets, so the limit checks are left to later stages, and setup misses go to
# the repair after the tree.
check_run {placement power_grid timed}
