# ==============================================================================
# grid.tcl : taps and power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set TAP_DISTANCE     20

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# Values in um: layer, width, pitch of one rail, first centre from the die edge.
set RAIL_WIDTH       0.018

# M5 strap centres sit on M7 tracks that are not reserved, and the pitch keeps
# them there, so the single via stacks down from M8 land beside the reserved
# tracks.
set M5_WIDTH         0.12
set M5_PITCH         2.688
set M5_FIRST         2.32

# M6 straps stand midway between the M8 strap centres, clear of the M6 pads of
# the other rail's via stacks.
set M6_WIDTH         0.288
set M6_PITCH         5.8
set M6_FIRST         5.95

# Each rail's M9 straps repeat within 16 um less their width, so a 16 um bump
# pad of the top always lands on one; at this pitch it lands on about three.
# The width is just under M8's and M9's largest (2 um), and the 1 um between
# the rails is their spacing for long edges. M9 is the only layer that carries
# the macros' current north from the south edge to the bumps, so it is as
# dense as the rules allow.
set M8_WIDTH         1.9
set M8_PITCH         5.8
set M8_FIRST         4.5

set M9_WIDTH         1.9
set M9_PITCH         5.8
set M9_FIRST         4.5

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

set M8_M9_CUT_PITCH  0.114
set M5_M8_CUT_PITCH  0.078
set M5_M8_ROWS       7

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------

# Over each macro, values in um: the pitch and its half are whole periods of
# the reserved M7 tracks, and the first strap stands at least this far inside
# the macro's west edge.
set MACRO_M5_WIDTH   0.216
set MACRO_M5_PITCH   0.768
set MACRO_M5_FIRST   0.3

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings grid
