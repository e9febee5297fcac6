# ============================================================================
# ndps_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/ndps_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ndps_top/synth.v"
odb   = "build/ndps_top/6_final.odb"
gds   = "build/ndps_top/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "ndps_slice"
lef  = "build/ndps_slice/ndps_slice.lef"
gds  = "build/ndps_slice/6_final.gds"
lib  = { slow = "build/ndps_slice/ndps_slice_slow.lib", fast = "build/ndps_slice/ndps_slice_fast.lib", typical = "build/ndps_slice/ndps_slice_typical.lib" }

[[macro]]
name = "ndps_search"
lef  = "build/ndps_search/ndps_search.lef"
gds  = "build/ndps_search/6_final.gds"
lib  = { slow = "build/ndps_search/ndps_search_slow.lib", fast = "build/ndps_search/ndps_search_fast.lib", typical = "build/ndps_search/ndps_search_typical.lib" }

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ndps_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndps_top/shift.sdc"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring*"]
reason = "four-phase request and acknowledge between ring_clk and core_clk, two stages each way"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
