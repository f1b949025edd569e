# ==============================================================================
# route.tcl : routing stage repair of the DDR5-4800 grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Hold on global routes is repaired only where it fails, since the clock tree
# stage has kept its margin already. A margin of 0 or more also pads ends that
# meet hold, and gave most mirror return bits a fifth hold buffer, in their
# setup paths at SS. The value is just under 0 to stop that padding.
set GRT_HOLD_MARGIN -0.001

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The last setup misses end at the mirror's write data room counter, whose
# scan flops repair may not size
set ECO_ENDPOINT_FLAVOUR SL
