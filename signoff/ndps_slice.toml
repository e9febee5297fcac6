# ============================================================================
# ndps_slice.toml
# Sign-off configuration of the antenna slice
# ============================================================================

include = "signoff/ndps_slice.limits.toml"
design  = "designs/ndps_slice.json"

[files]
synth = "build/ndps_slice/synth.v"
odb   = "build/ndps_slice/6_final.odb"
gds   = "build/ndps_slice/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the search partition's profile macro, simulated by the top-level bench around this level
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ndps_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndps_slice/shift.sdc"]

# ---------------------------------------------------------------- ports
# Every partition port is registered at its pin; the top keeps 390 ps of
# each 1,010.7 ps cycle for its register-to-register hop.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
