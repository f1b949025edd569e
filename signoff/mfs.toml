# ------------------------------------------------------------------------------
# mfs.toml : sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = ["signoff/mfs.limits.toml", "signoff/mfs_power.toml"]
design  = "design.json"
patience = 3

# The build folder of the flow; another may be named by -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mfs_synth.v"
def   = "$flow/final/mfs_final.def"
gds   = "$flow/final/mfs_final.gds"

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
