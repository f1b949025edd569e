# ==============================================================================
# 5_gplace.tcl : global placement and scan stitching by location
# ==============================================================================

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/scan.tcl
source flow/checks.tcl

read_db $OUT/4_grid.odb
read_constraints $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The scan inputs are still open, so the first pass goes by wire length alone.
global_placement -density $PLACE_DENSITY

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch
check_constraints

# ------------------------------------------------------------------------------
# Second placement
# ------------------------------------------------------------------------------

set options {}
if {$GPL_TIMING_DRIVEN} { lappend options -timing_driven }
if {$GPL_ROUTABILITY}   { lappend options -routability_driven }
global_placement -incremental -density $PLACE_DENSITY {*}$options

run_hook 5_gplace
write_db $OUT/5_gplace.odb
