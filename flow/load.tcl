# ==============================================================================
# load.tcl : kit views and settings for every layout stage
# ==============================================================================

source flow/settings/common.tcl

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

source $PLATFORM_DIR/liberty_suppressions.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}

set OUT $::env(FLOW_DIR)

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# The tool set may add a script of its own at the end of a stage.
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook $::env(FLOW_HOOKS)/$stage.tcl
  if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
