# ------------------------------------------------------------------------------
# mfs.toml : sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = "signoff/mfs.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mfs_synth.v"
def   = "build/flow/final/mfs_final.def"
gds   = "build/flow/final/mfs_final.gds"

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
