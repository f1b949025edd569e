# ==============================================================================
# floorplan.tcl : outline, rows and routing tracks
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was frozen at RTL freeze, when the cells of the scan netlist and
# the macros filled 52% of the core (specification, section 9). Every grade
# keeps it, so that either fits the same slot, and the netlist's utilization
# is only reported.
set CORE_WIDTH       201.744
set CORE_HEIGHT      151.200
set CORE_UTILIZATION 52
set CORE_ASPECT      0.75
set CORE_MARGIN      2.16

# The core edges snap to this grid: the margin and the size keep the rows, the
# M4 tracks and the macro pins in step.
set CORE_GRID_X      0.216
set CORE_GRID_Y      2.16

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# One M7 track in three, counted from the die's west edge, is left to the top
# level's mesh links and is kept out of the block's track grid.
set M7_PITCH         0.064
set M7_OFFSET        0.016
set M7_PERIOD        3
set M7_RESERVED      2

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings floorplan
