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
# Stages up to placement time the slow corner alone; from the clock tree on,
# a stage sets LOAD_CORNERS so that hold is also repaired at the fast corner.
# A library is read once a session, so each corner after the first gets a
# run-time copy of the macros' typical views under a library name of its own.
proc corner_copy {lib corner} {
  set name [file rootname [file tail $lib]]
  set copy $::env(FLOW_DIR)/views/${name}_${corner}.lib
  file mkdir [file dirname $copy]
  set in [open $lib]
  set text [read $in]
  close $in
  set out [open $copy w]
  puts -nonewline $out [regsub "library *\\( *$name *\\)" $text "library (${name}_${corner})"]
  close $out
  return $copy
}

if {[info exists LOAD_CORNERS]} {
  define_corners {*}$LOAD_CORNERS
  set first 1
  foreach corner $LOAD_CORNERS {
    foreach lib [set [string toupper $corner]_LIB_FILES] {
      if {!$first && [string match fake* [file tail $lib]]} {
        set lib [corner_copy $lib $corner]
      }
      read_liberty -corner $corner $lib
    }
    set first 0
  }
} else {
  foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
  }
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
