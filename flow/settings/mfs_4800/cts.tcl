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

# The mirror's write data output gate moves some 40 um at the tree, and its
# enable comes from the east ready input (run r39)
set CTS_GATE_ENABLE_FOLLOW 1

# The SLVT gate takes the enable some 7 ps later at SS, and its own delay
# puts its clock pin later in the tree
set CTS_REGISTER_GATE_CELL ICGx1_ASAP7_75t_SL
