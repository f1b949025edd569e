# ==============================================================================
# common.tcl : constraint reading of the DDR5-4800 grade
# ==============================================================================

# Read before any wire exists, the port budgets took a reference pin that
# timed the input ports about 8 ps more kindly than sign-off.
set PORTS_ON_WIRES 1
