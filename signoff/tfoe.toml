# ----------------------------------------------------------------------------
# tfoe.toml
# Sign-off configuration of the estimator block
# ----------------------------------------------------------------------------

include = "signoff/tfoe.limits.toml"
design  = "design.json"
patience = 3

[vars]
lanes = "2"

[files]
synth = "build/synth/lanes$lanes/tfoe.v"
def   = "build/flow/lanes$lanes/final.def"
gds   = "build/flow/lanes$lanes/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfoe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfoe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram_models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram_models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
