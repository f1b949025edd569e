# ==============================================================================
# drive.tcl : slew check and driver resize on extracted wires
# ==============================================================================

# The router's timer reads about half of the sign-off timer's slew on long
# resistive nets, so routed nets are read again in OpenROAD's timer. A net
# whose slew comes within the margin (in percent) of the kit's limit (in ps)
# gets a driver of its family with at least DRIVE_STEP times the drive.
set DRIVE_SLEW_LIMIT  320
set DRIVE_SLEW_MARGIN 10
set DRIVE_STEP        2

# With this set, the step grows with the square of the slew's overshoot of
# the margin, since the wire's own share of a long net's slew does not fall
# with the drive.
set DRIVE_STEP_BY_SLEW 0

# A driver with no stronger cell in its family drives a buffer of this
# family, in its threshold, which takes over its loads.
set DRIVE_BUFFER      BUFx6f

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings drive
