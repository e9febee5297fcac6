# ============================================================================
# unconstrained_endpoint.sdc
# Slice constraints with one output left unconstrained
# ============================================================================

source constraints/ndps_slice/func.sdc

unset_output_delay -clock core_clk [get_ports status_lost]
