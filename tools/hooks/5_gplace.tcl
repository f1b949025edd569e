# ==============================================================================
# 5_gplace.tcl : laypnr's own checks at the end of global placement
# ==============================================================================

# Before the clock tree the clock pins carry the slew of unbuffered clock
# nets, so the limit checks are left to later stages.
check_run timed
