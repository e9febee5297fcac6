// ============================================================================
// search_result.sv
// Result port with registered valid and ready
// ============================================================================

module search_result
  import ndps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // from the first-path unit
  input  logic                  in_valid,
  input  logic [4:0]            in_id,
  input  logic [3:0]            in_bin,
  input  logic [POWER_W-1:0]    in_peak,
  input  logic                  in_nopath,
  output logic                  in_ready,

  // pins
  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [4:0]            result_id,
  output logic [3:0]            result_bin,
  output logic [POWER_W-1:0]    result_peak,
  output logic                  result_nopath
);

  localparam int ITEM_W = 5 + 4 + POWER_W + 1;

  // result_ready is seen one cycle late, so a result shown in a cycle is
  // only known to be taken in the next. The result shown before is kept,
  // and if it was not taken it is shown again in place of a new one. The
  // same result is never shown in two cycles in a row, so none is taken
  // twice, and two waiting results take turns.

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= result_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Shown and previous result
  // --------------------------------------------------------------------------

  logic              previous_valid;
  logic [ITEM_W-1:0] previous_item;
  logic [ITEM_W-1:0] shown_item;
  logic              retry;
  logic              shown_clk;
  logic              previous_clk;

  assign retry    = previous_valid & ~ready;
  assign in_ready = ~retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      result_valid   <= retry | in_valid;
      previous_valid <= result_valid;
    end
  end

  ndps_clock_gate u_gate_shown (
    .clk       (clk),
    .enable    (retry | in_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (shown_clk)
  );

  ndps_clock_gate u_gate_previous (
    .clk       (clk),
    .enable    (result_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge shown_clk) begin
    shown_item <= retry ? previous_item : {in_id, in_bin, in_peak, in_nopath};
  end

  always_ff @(posedge previous_clk) begin
    previous_item <= shown_item;
  end

  assign {result_id, result_bin, result_peak, result_nopath} = shown_item;

endmodule
