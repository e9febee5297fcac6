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

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ndps_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndps_slice/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
