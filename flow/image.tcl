# ==============================================================================
# image.tcl : picture of the placed design
# ==============================================================================

source flow/settings/common.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/6_place.def

# Cells, macros and pins; the supply straps would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)
