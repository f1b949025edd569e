# ==============================================================================
# common.tcl : kit views and design inputs of every stage
# ==============================================================================

set PLATFORM_DIR $::env(PLATFORM_DIR)
set DESIGN_NAME  mfs

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set TECH_LEF  $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS   [list $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_LEFS [list $PLATFORM_DIR/lef/fakeram_256x128.lef \
                     $PLATFORM_DIR/lef/fakeregfile_64x64.lef]

# Liberty of one corner (SS, TT or FF) in every threshold; the macros have
# typical views only, which every corner takes.
proc corner_lib_files {corner} {
  set dir   $::PLATFORM_DIR/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                  $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                  $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                  $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $dir/fakeram_256x128.lib \
                $dir/fakeregfile_64x64.lib
  return $files
}

set SLOW_LIB_FILES [corner_lib_files SS]
set FAST_LIB_FILES [corner_lib_files FF]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set SITE           asap7sc7p5t
set TAP_CELL       TAPCELL_ASAP7_75t_L
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set RAM_MASTER     fakeram_256x128
set RF_MASTER      fakeregfile_64x64

# ------------------------------------------------------------------------------
# Constraints and layers
# ------------------------------------------------------------------------------

set SDC_FILE          constraints/mfs_func.sdc

# From the clock tree on, the stages also time the scan inputs for hold.
set TREE_SDC_FILE     constraints/mfs_flow.sdc
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# With 1, a stage reads the constraints again once it has wires, after the
# clock tree and after each extraction, so that the port budgets take their
# reference pin at the mean clock arrival on those wires.
set PORTS_ON_WIRES 0

# With 1, each output delay read on wires is set again against the clock
# edge, with its reference pin's arrival as sign-off's timer takes it.
set OUTPUTS_AT_SIGNOFF_ARRIVAL 0

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

source flow/settings/grade.tcl
grade_settings common
