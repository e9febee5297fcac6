# ============================================================================
# ndps_search.toml
# Sign-off configuration of the search partition
# ============================================================================

include = "signoff/ndps_search.limits.toml"
design  = "designs/ndps_search.json"

[files]
synth = "build/ndps_search/synth.v"
odb   = "build/ndps_search/6_final.odb"
gds   = "build/ndps_search/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the slices' bank macro, simulated by the top-level bench around this level
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ndps_search/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndps_search/shift.sdc"]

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
