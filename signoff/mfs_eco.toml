# ------------------------------------------------------------------------------
# mfs_eco.toml : sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------------------

include  = ["signoff/mfs.limits.toml", "signoff/mfs_power.toml"]
design   = "design.json"
patience = 3

# The base flow's and the ECO's build folders; others may be named by -D.
[vars]
flow = "build/flow"
eco  = "build/eco"
kit  = "build/kit"

[files]
synth = "$flow/synth/mfs_synth.v"
def   = "$eco/final/mfs_eco.def"
gds   = "$eco/final/mfs_eco.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# Placement is not kept: each rebuilt cell is wider than the banned one, so
# legalization moves many of them a few sites, by name. make eco-changes holds
# every other cell to the 5% bound of the specification, and make eco-frozen
# the macros with the pins and outline.
[frozen]
start  = "$flow/final/mfs_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO rebuilds the banned cells and repairs timing at the new wire capacitance; ports, pins, outline and clock tree stay"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# The Liberty, LEF and extraction rules come from the run-time copy that
# make kit-update writes. The GDS and netlists of the cells are the kit's.
# The banned cells' own LEF and Liberty views, which the update cut out, are
# loaded beside it, so that the base's DEF (frozen) and its synthesized netlist
# (size, equivalence) can be read: equivalence then proves the ECO's netlist
# equal to the base's. make eco-banned fails on any banned instance in the
# ECO's DEF or netlist.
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
extra_lib = ["$kit/banned/lib/NLDM/*VT_SS_*.lib*"]

[[corner]]
name = "TT"
role = "typical"
rcx  = "$kit/asap7/rcx_patterns.rules"
lib  = ["$kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
extra_lib = ["$kit/banned/lib/NLDM/*VT_TT_*.lib*"]

[[corner]]
name = "FF"
role = "fast"
rcx  = "$kit/asap7/rcx_patterns.rules"
lib  = ["$kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
        "$kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
extra_lib = ["$kit/banned/lib/NLDM/*VT_FF_*.lib*"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the clk_mc period, in ps, from CLK_MC_PERIOD. In the
# functional mode every path out of reset step 1 keeps RESET_RESOLUTION ps of
# the period for resolution.
[[mode]]
name = "func"
sdc  = ["constraints/mfs_func.sdc"]
vars = { CLK_MC_PERIOD = "909", RESET_RESOLUTION = "300" }

[[mode]]
name = "shift"
sdc  = ["constraints/mfs_shift.sdc"]
vars = { CLK_MC_PERIOD = "909" }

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
