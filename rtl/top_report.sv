// ============================================================================
// top_report.sv
// Report assembly and output skid buffer
// ============================================================================

module top_report
  import ndps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               result_valid,
  output logic               result_ready,
  input  logic [4:0]         result_id,
  input  logic [3:0]         result_bin,
  input  logic [POWER_W-1:0] result_peak,
  input  logic               result_nopath,

  output logic [4:0]         lookup_id,
  input  logic [DELAY_W-1:0] lookup_coarse,
  input  logic               lookup_overrun,
  input  logic               flag_order_error,
  input  logic               flag_lost,
  input  logic               flag_parity,

  output logic               report_valid,
  output logic [63:0]        report_data,
  input  logic               report_ready,

  output logic               report_taken,
  output logic [15:0]        report_count
);

  // ------------------------------------------------------------------ result register
  logic               result_take;
  logic               held_valid;
  logic               held_move;
  logic               held_next;
  logic               held_clk;
  logic [4:0]         held_id;
  logic [3:0]         held_bin;
  logic [POWER_W-1:0] held_peak;
  logic               held_nopath;
  logic               skid_valid;

  assign result_take = result_valid & result_ready;
  assign held_move   = held_valid & ~skid_valid;
  assign held_next   = result_take | (held_valid & ~held_move);

  ndps_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (result_take),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id     <= result_id;
    held_bin    <= result_bin;
    held_peak   <= result_peak;
    held_nopath <= result_nopath;
  end

  // result_ready is a register, so it is raised only when the held result
  // is known to have left by the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      held_valid   <= held_next;
      result_ready <= ~held_next;
    end
  end

  // ------------------------------------------------------------------ report word
  logic [DELAY_W-1:0] arrival;
  logic [3:0]         first_bin;
  logic [63:0]        word;

  assign lookup_id = held_id;
  assign first_bin = held_nopath ? 4'd0 : held_bin;
  assign arrival   = held_nopath ? '0 : lookup_coarse + DELAY_W'(held_bin) - DELAY_W'(8);

  assign word = {flag_parity,
                 flag_lost,
                 held_nopath,
                 lookup_overrun,
                 flag_order_error,
                 held_peak,
                 first_bin,
                 arrival,
                 held_id};

  // ------------------------------------------------------------------ skid buffer
  logic        out_take;
  logic        out_load;
  logic        out_clk;
  logic        skid_clk;
  logic [63:0] skid_data;

  assign out_take     = report_valid & report_ready;
  assign out_load     = ~report_valid | out_take;
  assign report_taken = out_take;

  ndps_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load & (skid_valid | held_move)),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  ndps_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~out_load & held_move),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    report_data <= skid_valid ? skid_data : word;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (out_load) begin
      report_valid <= skid_valid | held_move;
      skid_valid   <= 1'b0;
    end else begin
      skid_valid   <= skid_valid | held_move;
    end
  end

  // ------------------------------------------------------------------ report counter
  logic count_clk;

  ndps_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (out_take),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      report_count <= '0;
    else
      report_count <= report_count + 16'd1;
  end

endmodule
