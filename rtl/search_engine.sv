// ============================================================================
// search_engine.sv
// Fine-search engine, b bins of one job a sweep
// ============================================================================

module search_engine
  import ndps_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // estimate pins
  input  logic                                est_valid,
  input  logic [2*EST_W-1:0]                  est_data,
  input  logic                                est_first,
  input  logic                                est_last,

  // pending job
  input  logic                                slot_load,
  input  logic [4:0]                          slot_id_in,
  input  logic [BINS_PER_SWEEP-1:0][9:0]      slot_delay_in,
  input  logic [BINS_PER_SWEEP-1:0][10:0]     slot_phase_in,
  output logic                                slot_full,

  // group of the engine
  input  logic [TONE_W-1:0]                   group_tone,

  // profile write
  output logic                                write_valid,
  output logic [4:0]                          write_id,
  output logic [3:0]                          write_bin,
  output logic [BINS_PER_SWEEP-1:0][19:0]     write_real,
  output logic [BINS_PER_SWEEP-1:0][19:0]     write_imag,
  input  logic                                write_grant
);

  localparam int                B         = BINS_PER_SWEEP;
  localparam logic [3:0]        LAST_BIN  = 4'(BINS_PER_JOB - B);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic               in_valid;
  logic [2*EST_W-1:0] in_data;
  logic               in_first;
  logic               in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= est_data;
    in_first <= est_first;
    in_last  <= est_last;
  end

  // --------------------------------------------------------------------------
  // Job and sweep control
  // --------------------------------------------------------------------------

  logic       busy;
  logic       in_job;
  logic [4:0] slot_id;
  logic [4:0] job_id;
  logic [3:0] bin;
  logic       first;
  logic       last;
  logic       start_job;
  logic       next_sweep;
  logic       sweep_start;
  logic [4:0] id_this;
  logic [3:0] bin_this;
  logic       job_this;
  logic       mac_valid;
  logic       job_end;

  assign first       = in_valid & in_first;
  assign last        = in_valid & in_last;
  assign start_job   = first & ~busy & slot_full;
  assign next_sweep  = first & busy;
  assign sweep_start = start_job | next_sweep;

  assign id_this  = start_job  ? slot_id
                  :              job_id;
  assign bin_this = start_job  ? 4'd0
                  : next_sweep ? bin + 4'(B)
                  :              bin;
  assign job_this = first ? (busy | slot_full) : in_job;

  assign mac_valid = in_valid & job_this;
  assign job_end   = last & job_this & (bin_this == LAST_BIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      in_job    <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      busy      <= (busy | start_job) & ~job_end;
      in_job    <= in_valid ? (job_this & ~last) : in_job;
      slot_full <= slot_load | (slot_full & ~start_job);
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic slot_clk;
  logic sweep_clk;
  logic phase_clk;
  logic multiply_clk;
  logic tree_clk;
  logic sum_clk;
  logic out_clk;
  logic multiply_valid;
  logic sum_valid;
  logic result_load;

  ndps_clock_gate u_gate_slot (
    .clk       (clk),
    .enable    (slot_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  ndps_clock_gate u_gate_sweep (
    .clk       (clk),
    .enable    (sweep_start),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (sweep_clk)
  );

  ndps_clock_gate u_gate_phase (
    .clk       (clk),
    .enable    (in_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  ndps_clock_gate u_gate_multiply (
    .clk       (clk),
    .enable    (mac_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (multiply_clk)
  );

  ndps_clock_gate u_gate_tree (
    .clk       (clk),
    .enable    (multiply_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  ndps_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (sum_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  ndps_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (result_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------

  always_ff @(posedge slot_clk) begin
    slot_id <= slot_id_in;
  end

  always_ff @(posedge sweep_clk) begin
    job_id <= id_this;
    bin    <= bin_this;
  end

  // --------------------------------------------------------------------------
  // Tone tracking
  // --------------------------------------------------------------------------

  logic [TONE_W-1:0] tone_run;
  logic [TONE_W-1:0] tone_this;
  logic              tone_jump;

  assign tone_this = first ? group_tone : tone_run;
  assign tone_jump = tone_this[9:1] == 9'd255;

  always_ff @(posedge phase_clk) begin
    tone_run <= tone_this + 10'd2;
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate stages
  // --------------------------------------------------------------------------

  logic [EST_W-1:0] sample_i;
  logic [EST_W-1:0] sample_q;
  logic             multiply_first;
  logic             multiply_last;
  logic [4:0]       multiply_id;
  logic [3:0]       multiply_bin;
  logic             sum_first;
  logic             sum_last;
  logic [4:0]       sum_id;
  logic [3:0]       sum_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      sum_valid      <= 1'b0;
    end else begin
      multiply_valid <= mac_valid;
      sum_valid      <= multiply_valid;
    end
  end

  always_ff @(posedge multiply_clk) begin
    sample_i       <= in_data[EST_W-1:0];
    sample_q       <= in_data[2*EST_W-1:EST_W];
    multiply_first <= first;
    multiply_last  <= last;
    multiply_id    <= id_this;
    multiply_bin   <= bin_this;
  end

  always_ff @(posedge tree_clk) begin
    sum_first <= multiply_first;
    sum_last  <= multiply_last;
    sum_id    <= multiply_id;
    sum_bin   <= multiply_bin;
  end

  assign result_load = sum_valid & sum_last;

  for (genvar lane = 0; lane < B; lane++) begin : g_lane
    search_lane u_lane (
      .slot_clk      (slot_clk),
      .sweep_clk     (sweep_clk),
      .phase_clk     (phase_clk),
      .twiddle_clk   (multiply_clk),
      .tree_clk      (tree_clk),
      .sum_clk       (sum_clk),
      .out_clk       (out_clk),
      .slot_delay_in (slot_delay_in[lane]),
      .slot_phase_in (slot_phase_in[lane]),
      .first         (first),
      .start_job     (start_job),
      .tone_jump     (tone_jump),
      .group_k0      ({group_tone[TONE_W-1], group_tone}),
      .sample_i      (sample_i),
      .sample_q      (sample_q),
      .sum_first     (sum_first),
      .out_real      (write_real[lane]),
      .out_imag      (write_imag[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Profile write request
  // --------------------------------------------------------------------------

  // A sweep result waits here for its profile write, at most 16 cycles
  // (eight engines, two cycles each). A sweep of fewer estimates than that
  // would overwrite it before it is written.
  always_ff @(posedge out_clk) begin
    write_id  <= sum_id;
    write_bin <= sum_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= result_load | (write_valid & ~write_grant);
    end
  end

endmodule
