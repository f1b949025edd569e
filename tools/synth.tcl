# ==============================================================================
# synth.tcl : gatesyn synthesis of mfs at the slow corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first and sets the units; the macros' views, in ns, come last.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz \
                     $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and scan flops and clock gates come from the RTL
# and the scan swap only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# SLVT is capped at 28% of the instances. The leakier twin of a cell is priced
# as larger, so synthesis takes SLVT only where a path needs it.
set_layout_estimate -figures {leak_price 0.04}

# A speed grade may hold settings of its own, which replace those above.
set grade_file tools/grades/$::env(GRADE).tcl
if {[file exists $grade_file]} {
  source $grade_file
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_mc_n rst_ref_n}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top mfs {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist                $out/mfs_synth.v
report_results               > $out/results.txt
report_cell_usage            > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check            > $out/self_check.txt
