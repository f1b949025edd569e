# ==============================================================================
# cts.tcl : clock tree and repair after it
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------

# LVT is the base threshold; flops and the tree share it.
set CTS_BUFFERS      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_ROOT_BUFFER  BUFx16f_ASAP7_75t_L

# Buffer of a clock too small for the tree builder to buffer
set CTS_SMALL_BUFFER BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Targets, in ps
# ------------------------------------------------------------------------------

# The limit is 60 ps at every tree pin at the typical corner. The tree is
# built at the slow corner, where edges are about a third slower, and the aim
# holds only at register pins, so it is set well below the limit.
set CTS_MAX_SLEW     40
set CTS_MAX_SKEW     30

# Longest trunk wire between two tree cells, in um
set CTS_BUFFER_DISTANCE 60

# Clock wires are estimated on M5, where most of the tree runs.
set CTS_WIRE_LAYER   M5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro clock pins are taken off the clock before the tree is built and hung
# on a buffer of their own beside the nearest leaf buffer of the register tree
# after it, so that the macros are clocked with the flops around them rather
# than on a tree of their own.
set MACRO_CLOCK_PINS        {clk wclk rclk}
set CTS_MACRO_BUFFER        BUFx12_ASAP7_75t_L
set CTS_MACRO_BUFFER_OFFSET -2.0

# The macros' buffers are balanced to the mean arrival at the flops of this
# clock, on a tree net at most this far from them, in um.
set CTS_MACRO_CLOCK         clk_mc
set CTS_MACRO_REACH         30.0

# With 1, each macro's buffer then moves beside the tree net that it was hung
# on, so that the buffer drives the wire to the macro, not the tree net.
set CTS_MACRO_BUFFER_AT_TREE 0

# With 1, each macro clock pin stays behind the clock gate that drives it, and
# the gate's clock pin is hung on the tree in the macro pin's place. The gate
# then takes the cell below, which drives the 25 fF of a macro clock pin
# within the slew limit, and stands this far from the pin, in um.
set CTS_MACRO_GATES       0
set CTS_MACRO_GATE_CELL   ICGx5_ASAP7_75t_L
set CTS_MACRO_GATE_OFFSET -1.0

# With 1, the driver of a clock gate's enable is moved beside the gate when
# the tree has moved the gate and the driver feeds nothing else.
set CTS_GATE_ENABLE_FOLLOW 0

# Cell that the register clock gates, as synthesis maps them
# (CTS_REGISTER_GATE_FROM), take before the tree; empty keeps them.
set CTS_REGISTER_GATE_FROM ICGx1_ASAP7_75t_L
set CTS_REGISTER_GATE_CELL ""

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set CTS_SETUP_MARGIN 10
set CTS_HOLD_MARGIN  10

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings cts
