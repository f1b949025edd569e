# ==============================================================================
# grid.tcl : the grade's power grid over the macros
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------

# At 1.2 GHz the repair data and retry macros draw 2.2 mW each, and the base's
# grid leaves 2.08% of drop on VSS at u_rdat0, about 5 mV of it between the
# macro and the grid around it. Each macro's M5 straps stand at half the
# base's pitch, the least width of wide M5 at the least spacing, so that the
# macro's M4 supply pins reach a strap and a stack to M8 within half as far.
# The pitch and its half stay whole periods of the reserved M7 tracks.
set MACRO_M5_WIDTH   0.12
set MACRO_M5_PITCH   0.384
