# ============================================================================
# ndps_top-eco.toml
# Sign-off configuration of the top's ECO revision
# ============================================================================

include  = "signoff/ndps_top.limits.toml"
design   = "eco/ndps_top-eco.json"
patience = 4

[files]
synth = "build/ndps_top-eco/synth.v"
odb   = "build/ndps_top-eco/6_final.odb"
gds   = "build/ndps_top-eco/6_final.gds"

# ---------------------------------------------------------------- macros
# The partitions are the base revision's, unchanged by the ECO.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "ndps_slice"
model = ["rtl/ndps_slice.sv", "rtl/slice_*.sv"]
lef   = "build/ndps_slice/ndps_slice.lef"
gds   = "build/ndps_slice/6_final.gds"
lib   = { slow = "build/ndps_slice/ndps_slice_slow.lib", fast = "build/ndps_slice/ndps_slice_fast.lib", typical = "build/ndps_slice/ndps_slice_typical.lib" }

[[macro]]
name  = "ndps_search"
model = ["rtl/ndps_search.sv", "rtl/search_*.sv"]
lef   = "build/ndps_search/ndps_search.lef"
gds   = "build/ndps_search/6_final.gds"
lib   = { slow = "build/ndps_search/ndps_search_slow.lib", fast = "build/ndps_search/ndps_search_fast.lib", typical = "build/ndps_search/ndps_search_typical.lib" }

# ---------------------------------------------------------------- modes
# Modes, ports and crossings are the base revision's, so that both
# revisions are judged by the same limits.
[[mode]]
name = "func"
sdc  = ["constraints/ndps_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndps_top/shift.sdc"]

# ---------------------------------------------------------------- ports
# drivers and loads of every port; the budgets are the locked ones
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports, not in the specification's limits: the report port's budget
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

# the functional budgets hold in shift mode too
[[timing.port]]
name     = "fft*"
modes    = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = "report_*"
modes     = ["shift"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own clock"


[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.access_req", "u_ring.access_ack", "u_ring.core_ready"]
reason = "four-phase request and acknowledge, and the core's ready flag, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.access_addr", "u_ring.access_write", "u_ring.access_wdata", "u_ring.access_rdata"]
reason = "held stable while the request or acknowledge that the synchronizers carry is up"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ---------------------------------------------------------------- mutants
# Mutants are drawn in the patched allocator and the top's own glue.  The
# other units are the base revision's, whose own configuration draws its
# mutants there.
[[mutants.keep]]
module = "top_reset"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "ndps_slice"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "ndps_search"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "top_ring"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "top_jobs"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "top_xbar"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "top_report"
reason = "unchanged from the base revision"

# ---------------------------------------------------------------- frozen
# The ECO starts from the base revision's routed top.  Its only new
# registers are the allocator's loss counters.
[frozen]
start  = "build/ndps_top/6_final.odb"
keep   = ["clock_tree", "ports", "pins", "outline"]
except = ["*loss*"]
reason = "the 16 loss-counter flip-flops of the starvation priority are the ECO's new registers, joined to existing clock leaf nets"

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 400
