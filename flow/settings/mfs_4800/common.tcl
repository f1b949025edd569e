# ==============================================================================
# common.tcl : constraint reading of the DDR5-4800 grade
# ==============================================================================

# Read before any wire exists, the port budgets took a reference pin that
# timed the input ports about 8 ps more kindly than sign-off.
set PORTS_ON_WIRES 1

# The router's timer captured the output ports at their reference pin's
# early arrival, 35 to 55 ps more harshly than sign-off (run r30).
set OUTPUTS_AT_SIGNOFF_ARRIVAL 1
