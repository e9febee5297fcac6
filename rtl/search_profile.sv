// ============================================================================
// search_profile.sv
// Profile macros, write arbitration, bin power, reads
// ============================================================================

module search_profile
  import ndps_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_mode,

  // engine writes
  input  logic [ENGINES-1:0]                              write_valid,
  input  logic [ENGINES-1:0][4:0]                         write_id,
  input  logic [ENGINES-1:0][3:0]                         write_bin,
  input  logic [ENGINES-1:0][BINS_PER_SWEEP-1:0][19:0]    write_real,
  input  logic [ENGINES-1:0][BINS_PER_SWEEP-1:0][19:0]    write_imag,
  output logic [ENGINES-1:0]                              write_grant,

  // last bins of a job written
  output logic                                            done_valid,
  output logic [4:0]                                      done_id,

  // first-path reads of one even and one odd bin
  input  logic                                            read_request,
  input  logic [7:0]                                      read_address,
  output logic                                            read_accept,
  output logic                                            read_valid,
  output logic [1:0][POWER_W-1:0]                         read_power
);

  localparam int         B        = BINS_PER_SWEEP;
  localparam logic [3:0] LAST_BIN = 4'(BINS_PER_JOB - B);

  // --------------------------------------------------------------------------
  // Write arbiter
  // --------------------------------------------------------------------------

  // Round robin, one grant every other cycle, because the power unit takes
  // two cycles for a set of sums. A granted engine drops its request in the
  // cycle after the grant.
  logic [2:0]         winner;
  logic [2:0]         choice;
  logic               choice_found;
  logic               grant_any;

  always_comb begin
    choice       = winner;
    choice_found = 1'b0;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      if (!choice_found && write_valid[3'(winner + 3'(offset))]) begin
        choice       = 3'(winner + 3'(offset));
        choice_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner      <= 3'd7;
      write_grant <= '0;
      grant_any   <= 1'b0;
    end else begin
      write_grant <= '0;
      grant_any   <= 1'b0;
      if (choice_found && !grant_any) begin
        winner              <= choice;
        write_grant[choice] <= 1'b1;
        grant_any           <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write capture
  // --------------------------------------------------------------------------

  logic                 capture_clk;
  logic [4:0]           captured_id;
  logic [3:0]           captured_bin;
  logic [B-1:0][19:0]   captured_real;
  logic [B-1:0][19:0]   captured_imag;
  logic [4:0]           selected_id;
  logic [3:0]           selected_bin;
  logic [B-1:0][19:0]   selected_real;
  logic [B-1:0][19:0]   selected_imag;

  ndps_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (grant_any),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_comb begin
    selected_id   = '0;
    selected_bin  = '0;
    selected_real = '0;
    selected_imag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      selected_id   = selected_id   | (write_id[e]   & {5{write_grant[e]}});
      selected_bin  = selected_bin  | (write_bin[e]  & {4{write_grant[e]}});
      selected_real = selected_real | (write_real[e] & {(B*20){write_grant[e]}});
      selected_imag = selected_imag | (write_imag[e] & {(B*20){write_grant[e]}});
    end
  end

  always_ff @(posedge capture_clk) begin
    captured_id   <= selected_id;
    captured_bin  <= selected_bin;
    captured_real <= selected_real;
    captured_imag <= selected_imag;
  end

  // --------------------------------------------------------------------------
  // Bin power
  // --------------------------------------------------------------------------

  logic                     square_real;
  logic                     square_imag;
  logic                     sum_real;
  logic                     sum_imag;
  logic                     tree_clk;
  logic                     sum_clk;
  logic [B-1:0][POWER_W-1:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_real <= 1'b0;
      square_imag <= 1'b0;
      sum_real    <= 1'b0;
      sum_imag    <= 1'b0;
    end else begin
      square_real <= grant_any;
      square_imag <= square_real;
      sum_real    <= square_real;
      sum_imag    <= square_imag;
    end
  end

  ndps_clock_gate u_gate_tree (
    .clk       (clk),
    .enable    (square_real | square_imag),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  ndps_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (sum_real | sum_imag),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  for (genvar lane = 0; lane < B; lane++) begin : g_power
    search_power u_power (
      .tree_clk       (tree_clk),
      .sum_clk        (sum_clk),
      .amplitude_real (captured_real[lane]),
      .amplitude_imag (captured_imag[lane]),
      .select_imag    (square_imag),
      .accumulate     (sum_imag),
      .power          (power[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  logic       address_clk;
  logic [4:0] power_id;
  logic [3:0] power_bin;

  ndps_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (square_imag),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    power_id  <= captured_id;
    power_bin <= captured_bin;
  end

  assign done_valid = sum_imag & (power_bin == LAST_BIN);
  assign done_id    = power_id;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  // Bin j of job n lies in macro j[0] at address {n, j[3:1]}. A write takes
  // the ports in the cycle after its power is complete, and reads take the
  // cycles in between.
  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_address;
  logic [1:0][63:0]  macro_data;
  logic [1:0][63:0]  macro_out;
  logic [1:0]        macro_hit;

  assign read_accept = read_request & ~sum_imag;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    if (B == 2) begin : g_pair
      assign macro_hit[m]  = 1'b1;
      assign macro_data[m] = {{(64-POWER_W){1'b0}}, power[m]};
    end else begin : g_single
      assign macro_hit[m]  = power_bin[0] == 1'(m);
      assign macro_data[m] = {{(64-POWER_W){1'b0}}, power[0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end else begin
        macro_enable[m] <= (sum_imag & macro_hit[m]) | read_accept;
        macro_write[m]  <= sum_imag & macro_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[m] <= sum_imag ? {power_id, power_bin[3:1]} : read_address;
    end

    fakeram_256x64 u_macro (
      .rd_out  (macro_out[m]),
      .addr_in (macro_address[m]),
      .we_in   (macro_write[m]),
      .wd_in   (macro_data[m]),
      .clk     (clk),
      .ce_in   (macro_enable[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic read_issued;
  logic read_done;
  logic return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done   <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_issued <= read_accept;
      read_done   <= read_issued;
      read_valid  <= read_done;
    end
  end

  ndps_clock_gate u_gate_return (
    .clk       (clk),
    .enable    (read_done),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    read_power[0] <= macro_out[0][POWER_W-1:0];
    read_power[1] <= macro_out[1][POWER_W-1:0];
  end

  logic [1:0][63-POWER_W:0] unused_macro_out;

  assign unused_macro_out[0] = macro_out[0][63:POWER_W];
  assign unused_macro_out[1] = macro_out[1][63:POWER_W];

endmodule
