# ==============================================================================
# cts.tcl : the grade's macro clock buffers
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# At the grade's wire capacitance one tree net took the buffers of three
# macros up to 30 um away (u_rsv, u_fmap0 and u_fmap1), and the slew at the
# buffers' inputs, at the end of those wires, reached 65 ps at TT. Each
# macro's buffer therefore stands beside its tree net and drives the long wire
# itself.
set CTS_MACRO_BUFFER_AT_TREE 1

# Each macro clock port has a gate of its own in the grade's RTL
set CTS_MACRO_GATES 1
