# ==============================================================================
# route.tcl : global and detailed routing, fillers
# ==============================================================================

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing, for the detailed
# router's vias and pin access. M7 has lost its reserved tracks already.
set ROUTE_ADJUSTMENTS {
  M2 0.35
  M3 0.30
  M4 0.25
  M5 0.20
  M6 0.20
  M7 0.20
}
set ROUTE_ITERATIONS 60

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set GRT_SETUP_MARGIN 5
set GRT_HOLD_MARGIN  8

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Decaps first, then plain fillers for the gaps that remain, in each
# threshold, since a gap takes the implant of the cells beside it.
set FILL_CELLS {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
  }
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set DROUTE_END_ITER  64

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN  2
set ECO_SLEW_MARGIN  20
set ECO_CAP_MARGIN   10

# Flavour that a flop at the end of a failing setup path takes before the
# repair, a faster cell of the same footprint; empty leaves flops as they are.
set ECO_ENDPOINT_FLAVOUR ""

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Resistance of one cut, in ohms, as the kit's layer RC gives it. The
# technology LEF has none, so extraction would take every via as ideal.
set CUT_RESISTANCE {
  V1 17.2
  V2 17.2
  V3 17.2
  V4 11.8
  V5 11.8
  V6 8.2
  V7 8.2
  V8 6.3
}

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings route
