# ==============================================================================
# scan.tcl : scan flop swap and chain stitching
# ==============================================================================

# Each plain flop becomes its scan twin of the same drive and threshold.
set SCAN_SWAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# The reset synchronizers' stages stay off the chains.
set SCAN_EXCLUDE       {*u_reset_sync_mc.* *u_reset_sync_ref.*}
set SCAN_MAX_LENGTH    600
set SCAN_ENABLE_PORT   scan_en
set SCAN_ENABLE_FANOUT 64
set SCAN_IN_PORT       scan_in
set SCAN_OUT_PORT      scan_out

# Chain 0 takes the clk_ref registers, the other chains share clk_mc's.
set SCAN_CLOCK_CHAINS  {clk_ref 1}

# First stages of the synchronizers, which their second stages must follow in
# a chain.
set SCAN_SYNC_FIRST    {*u_pace_sync.stage_first*}

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings scan
