# ==============================================================================
# 12_views.tcl : hand-off abstract, timing model, parasitics and constraints
# ==============================================================================

# One corner a session: with several corners loaded, a timing model takes the
# slow corner's delays for every corner. The shift mode's session writes its
# constraints alone.
set VIEW_CORNER $::env(VIEW_CORNER)
set VIEW_MODE   func
if {[info exists ::env(VIEW_MODE)]} { set VIEW_MODE $::env(VIEW_MODE) }

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
source $PLATFORM_DIR/liberty_suppressions.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [corner_lib_files $VIEW_CORNER] {
  read_liberty $lib
}

# The base's final database by default; the ECO names its own.
set OUT     $::env(FLOW_DIR)
set VIEW_DB $OUT/11_final.odb
set VIEWS   $OUT/views/handoff
if {[info exists ::env(VIEW_DB)]}  { set VIEW_DB $::env(VIEW_DB) }
if {[info exists ::env(VIEW_DIR)]} { set VIEWS $::env(VIEW_DIR) }
file mkdir $VIEWS

read_db $VIEW_DB
set ::clock_tree_built       1
set ::views_without_drivers 1
read_sdc constraints/mfs_$VIEW_MODE.sdc
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {$VIEW_MODE eq "func"} {
  # The kit has one set of extraction rules, so each corner's parasitics are
  # the same extraction, written under that corner's name.
  extract_routed $VIEWS/mfs_$VIEW_CORNER.spef
  write_timing_model -library_name mfs_$VIEW_CORNER $VIEWS/mfs_$VIEW_CORNER.lib
  if {$VIEW_CORNER eq "TT"} {
    write_abstract_lef $VIEWS/mfs.lef
  }
}
if {$VIEW_CORNER eq "TT"} {
  write_sdc $VIEWS/mfs_$VIEW_MODE.sdc
}
