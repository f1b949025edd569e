# ==============================================================================
# 12_views.tcl : hand-off abstract, timing model and constraints
# ==============================================================================

# One corner a session: with several corners loaded, a timing model takes the
# slow corner's delays for every corner.
set VIEW_CORNER $::env(VIEW_CORNER)

source flow/settings/common.tcl
set_thread_count $::env(THREADS)
source $PLATFORM_DIR/liberty_suppressions.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [corner_lib_files $VIEW_CORNER] {
  read_liberty $lib
}

set OUT   $::env(FLOW_DIR)
set VIEWS $OUT/views/handoff
file mkdir $VIEWS

read_db $OUT/11_final.odb
set ::clock_tree_built       1
set ::views_without_drivers 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $OUT/final/mfs_final.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name mfs_$VIEW_CORNER $VIEWS/mfs_$VIEW_CORNER.lib
if {$VIEW_CORNER eq "TT"} {
  write_abstract_lef $VIEWS/mfs.lef
  write_sdc $VIEWS/mfs.sdc
}
