# ------------------------------------------------------------------------------
# mfs_eco.toml : sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------------------

include  = "signoff/mfs.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mfs_synth.v"
def   = "build/eco/final/mfs_eco.def"
gds   = "build/eco/final/mfs_eco.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/mfs_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO replaces banned cells and repairs timing at the new wire capacitance; outline, pins and macros stay"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# The Liberty, LEF and extraction rules come from the run-time copy that
# make kit-update writes. The GDS and netlists of the cells are the kit's.
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit/asap7/rcx_patterns.rules"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit/asap7/rcx_patterns.rules"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit/asap7/rcx_patterns.rules"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mfs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfs_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_pace.tick_toggle"]
reason = "pacing tick toggle from clk_ref, the only signal between the clocks"

[[crossing]]
scheme = "reset"
from   = ["rst_mc_n", "rst_ref_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "mfs_reset_sync"
reason = "its asynchronous assertion is its function, and the reset runs time the ready outputs against it edge by edge"
