# ==============================================================================
# macros.tcl : macro row along the south edge
# ==============================================================================

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Macros are found by the name of the wrapper instance that holds them.
set MACRO_FMAP0      *u_fmap0*
set MACRO_FMAP1      *u_fmap1*
set MACRO_RSV        *u_rsv*
set MACRO_RTRY       *u_rtry*
set MACRO_RDAT       {*u_rdat0* *u_rdat1* *u_rdat2* *u_rdat3*}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Logic channel between the map macros, centred on the core
set MAP_CHANNEL      18.0
# Logic channel inside the repair data group
set REPAIR_CHANNEL   16.0
# Space between macro edges that carry no pins
set MACRO_GAP        1.08
# Least channel in front of any pin edge
set MIN_PIN_CHANNEL  10.0

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings macros
