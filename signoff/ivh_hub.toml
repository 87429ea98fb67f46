# ============================================================================
# ivh_hub.toml  Sign-off configuration of the Gossamer-IVH hub
# ============================================================================

include = "signoff/ivh_hub.limits.toml"
design  = "design.json"

[files]
synth = "build/ivh_hub/synth.v"
def   = "build/ivh_hub/final.def"
gds   = "build/ivh_hub/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ivh_hub_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ivh_hub_shift.sdc"]

# ---------------------------------------------------------------- macros
# Own behavioural models, because the kit's have the wrong ports

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- scan ports, functional mode
# Scan data pins keep the shift budget's share of the fabric period, since
# the specification gives them no functional budget

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
