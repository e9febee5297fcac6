# ============================================================================
# unmatched_constraint.sdc
# Slice constraints with an exception on a missing port
# ============================================================================

source constraints/ndps_slice/func.sdc

set_false_path -to [get_ports status_done]
