# ==============================================================================
# grade.tcl : the speed grade's values over the base's
# ==============================================================================

# A settings file ends by naming itself here. The grade that GRADE names (mfs,
# the base, by default) may keep a file of the same name in its own folder,
# whose values replace the base's.
proc grade_settings {name} {
  set grade mfs
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
  }
  set file flow/settings/$grade/$name.tcl
  if {[file exists $file]} {
    uplevel 1 [list source $file]
  }
}
