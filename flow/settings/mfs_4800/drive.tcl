# ==============================================================================
# drive.tcl : driver resize settings of the grade
# ==============================================================================

# Every pin of the grade is held to 320 ps, and a long net at 430 ps still read
# 339 ps after a driver of twice the drive (run r36).
set DRIVE_STEP_BY_SLEW 1
