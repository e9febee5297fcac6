// ============================================================================
// top_reset.sv
// Reset synchronizers and pipelined core reset
// ============================================================================

module top_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       search_rst_n,
  output logic       top_rst_n,
  output logic       ring_node_rst_n
);

  // ------------------------------------------------------------------ core
  logic core_rst_sync;

  ndps_sync u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync)
  );

  // One register per destination, so that each can be placed next to the
  // pin or the logic that it feeds.
  (* keep *) logic [3:0] slice_rst_q;
  (* keep *) logic       search_rst_q;
  (* keep *) logic       top_rst_q;

  always_ff @(posedge core_clk) begin
    slice_rst_q  <= {4{core_rst_sync}};
    search_rst_q <= core_rst_sync;
    top_rst_q    <= core_rst_sync;
  end

  assign slice_rst_n  = slice_rst_q;
  assign search_rst_n = search_rst_q;
  assign top_rst_n    = top_rst_q;

  // ------------------------------------------------------------------ ring
  logic ring_rst_sync;

  ndps_sync u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync)
  );

  // The node's registers take their reset from a falling-edge copy, so the
  // hop from the synchronizer spans half a ring period and needs no delay
  // cells for hold.
  logic ring_rst_fall;

  always_ff @(negedge ring_clk) begin
    ring_rst_fall <= ring_rst_sync;
  end

  assign ring_node_rst_n = ring_rst_fall;

endmodule
