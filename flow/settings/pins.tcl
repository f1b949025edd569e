# ==============================================================================
# pins.tcl : pin edges, layers and order
# ==============================================================================

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

set NORTH_PINS       up_*
set WEST_PINS        pri_*
set EAST_PINS        mir_*
set CLOCK_PINS       {clk_mc clk_ref rst_mc_n rst_ref_n}
set TEST_PINS        {test_mode scan_en}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# One layer an edge is enough: every side pin fits on M4 at four tracks and
# every north pin on M5 at six. On M7 a fixed pitch must be whole periods of
# three tracks (0.192 um) to stay off the reserved tracks, and M6 gives the
# same 0.192 um as M4 one via farther from the cells, so both are left to the
# router.
set NORTH_LAYER      M5
set SIDE_LAYER       M4
set SOUTH_LAYER      M5

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Groups of each edge in data-flow order, each a list of port patterns. The
# north pins run from the west corner to the east one and the side pins from
# the south corner to the north one, so on the sides the commands face the
# retry table and the map row, and the returns run out next to the north edge
# that the responses leave by.
set NORTH_START      west
set SIDE_START       south
set NORTH_GROUPS     {up_req_* up_wdat_* {up_rsp_* up_irq}}
set WEST_GROUPS      {pri_cmd_* pri_wdat_* pri_ret_*}
set EAST_GROUPS      {mir_cmd_* mir_wdat_* mir_ret_*}

# Buses inside a group, by the last word of the bus name; each bus runs from
# bit 0.
set BUS_ORDER        {valid ready write last op addr id tag status data irq}

# ------------------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------------------

# The pitch is the largest whole number of tracks at which an edge's pins fit
# between the corner keep-outs; what is left over is shared out as gaps
# between the groups.
set CORNER_AVOIDANCE 3.0

# South pins stand this many M5 tracks apart, in the channels between macros.
set SOUTH_PIN_STEP   4

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings pins
