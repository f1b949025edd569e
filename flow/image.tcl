# ==============================================================================
# image.tcl : picture of the placed or routed design
# ==============================================================================

source flow/settings/common.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, and on a routed design the signal wires of M2 to M7;
# the supply straps of M8 and M9 would hide the rest.
set shown {}
if {[info exists ::env(IMAGE_LAYERS)]} { set shown $::env(IMAGE_LAYERS) }
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer in $shown} continue
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(IMAGE)
