# ==============================================================================
# place.tcl : global placement, repair and detailed placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set PLACE_DENSITY        0.62
set GPL_TIMING_DRIVEN    1
set GPL_ROUTABILITY      1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set PORT_BUFFER          BUFx2_ASAP7_75t_L

# Gap from a tie cell to its load, in um
set TIE_SEPARATION       0.5

# Wide nets such as scan_en and the resets are built into trees of this fan-out.
set MAX_FANOUT           32

# Share of Liberty's slew and capacitance limits kept in hand, in percent, for
# the wires that routing adds to the estimate
set SLEW_MARGIN          10
set CAP_MARGIN           10
set SETUP_SLACK_MARGIN   0
set MAX_UTILIZATION      70

# Share of SLVT among the standard cell instances, in percent
set SLVT_MAX_SHARE       28

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings place
