# ==============================================================================
# floorplan.tcl : outline, rows and routing tracks
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Standard cells of the scan netlist plus macros over the core area, in percent.
# Core and die are both 4:3; the margin is that of the north and south edges
# and the least of the east and west ones.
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
