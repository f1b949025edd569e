# ------------------------------------------------------------------------------
# mfs_4800.toml : sign-off configuration of the DDR5-4800 grade
# ------------------------------------------------------------------------------

include  = ["signoff/mfs_4800.limits.toml", "signoff/mfs_4800_power.toml"]
design   = "designs/mfs_4800.json"
patience = 3

# The grade's, the base's and the updated kit's build folders; others may be
# named by -D.
[vars]
flow = "build/mfs_4800"
base = "build/flow"
kit  = "build/kit"

[files]
synth = "$flow/synth/mfs_synth.v"
def   = "$flow/final/mfs_final.def"
gds   = "$flow/final/mfs_final.gds"

# ------------------------------------------------------------------------------
# Slot of the base
# ------------------------------------------------------------------------------

# The grade is a layout of its own, so placement and clock tree are free; the
# top places either grade in one slot, so ports, pins, their order and the
# outline are those of the base's final layout.
[frozen]
start  = "$base/final/mfs_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "either grade fits the same slot of the top, with the base's outline and pin plan"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# The Liberty, LEF and extraction rules come from the run-time copy that
# make kit-update writes; the GDS and netlists of the cells are the kit's. The
# banned cells' LEF, which the update cut out, is loaded beside it only so
# that the base's DEF can be read for the frozen slot. make grade-banned fails
# on any banned instance in the grade's DEF or netlist.
[platform]
lef = ["$kit/asap7/lef/asap7_tech_1x_201209.lef",
       "$kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$kit/banned/lef/asap7sc7p5t_28_L_1x_220121a_banned.lef",
       "$kit/banned/lef/asap7sc7p5t_28_R_1x_220121a_banned.lef",
       "$kit/banned/lef/asap7sc7p5t_28_SL_1x_220121a_banned.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx  = "$kit/asap7/rcx_patterns.rules"
lib  = ["$kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
rcx  = "$kit/asap7/rcx_patterns.rules"
lib  = ["$kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
rcx  = "$kit/asap7/rcx_patterns.rules"
lib  = ["$kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the clk_mc period, in ps, from CLK_MC_PERIOD, and hold
# every pin to the flow's slew target of 320 ps, DESIGN_MAX_TRANSITION. In
# the functional mode every path out of reset step 1 keeps RESET_RESOLUTION
# ps of the period for resolution.
[[mode]]
name = "func"
sdc  = ["constraints/mfs_func.sdc"]
vars = { CLK_MC_PERIOD = "833", DESIGN_MAX_TRANSITION = "320", RESET_RESOLUTION = "300" }

[[mode]]
name = "shift"
sdc  = ["constraints/mfs_shift.sdc"]
vars = { CLK_MC_PERIOD = "833", DESIGN_MAX_TRANSITION = "320" }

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
# Allowed structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "up_req_data[33]", "up_req_data[34]", "up_req_data[35]", "up_req_data[36]", "up_req_data[37]", "up_req_data[38]",
  "up_req_data[39]", "up_req_data[40]", "up_req_data[41]", "up_req_data[42]", "up_req_data[43]", "up_req_data[44]",
  "up_req_data[45]", "up_req_data[46]", "up_req_data[47]", "up_req_data[48]", "up_req_data[49]", "up_req_data[50]",
  "up_req_data[51]", "up_req_data[52]", "up_req_data[53]", "up_req_data[54]", "up_req_data[55]", "up_req_data[56]",
  "up_req_data[57]", "up_req_data[58]", "up_req_data[59]", "up_req_data[60]", "up_req_data[61]", "up_req_data[62]",
  "up_req_data[63]"
]
reason = "no writable register field lies above bit 32 (interface, section 5), so bits 63 to 33 of the 64-bit configuration write data are not read"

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
