// ============================================================================
// search_lane.sv
// One delay bin of an engine: phase, twiddle, MAC
// ============================================================================

module search_lane
  import ndps_pkg::*;
(
  input  logic              slot_clk,
  input  logic              sweep_clk,
  input  logic              phase_clk,
  input  logic              twiddle_clk,
  input  logic              tree_clk,
  input  logic              sum_clk,
  input  logic              out_clk,

  // pending job
  input  logic [9:0]        slot_delay_in,
  input  logic [10:0]       slot_phase_in,

  // estimate stage
  input  logic              first,
  input  logic              start_job,
  input  logic              tone_jump,
  input  logic [10:0]       group_k0,

  // multiply stage
  input  logic [15:0]       sample_i,
  input  logic [15:0]       sample_q,

  // accumulate stage
  input  logic              sum_first,

  output logic [19:0]       out_real,
  output logic [19:0]       out_imag
);

  localparam logic [10:0] DELAY_STEP = 11'(BINS_PER_SWEEP);

  // --------------------------------------------------------------------------
  // Pending job
  // --------------------------------------------------------------------------

  logic [9:0]  slot_delay;
  logic [10:0] slot_phase;

  always_ff @(posedge slot_clk) begin
    slot_delay <= slot_delay_in;
    slot_phase <= slot_phase_in;
  end

  // --------------------------------------------------------------------------
  // Sweep start
  // --------------------------------------------------------------------------

  logic [9:0]  next_delay;
  logic [10:0] next_phase;
  logic [9:0]  delay;
  logic [9:0]  delay_start;
  logic [10:0] phase_start;
  logic [10:0] delay_sum;
  logic [10:0] phase_step;
  logic [10:0] phase_next_sweep;

  assign delay_start = start_job ? slot_delay : next_delay;
  assign phase_start = start_job ? slot_phase : next_phase;

  // d_j moves on by b a sweep. Where it wraps past 1023, k0 d_j drops by
  // 1024 k0, which modulo 2048 flips bit 10 for an odd k0.
  assign delay_sum        = {1'b0, delay_start} + DELAY_STEP;
  assign phase_step       = group_k0 << (BINS_PER_SWEEP - 1);
  assign phase_next_sweep = (phase_start + phase_step) ^ {delay_sum[10] & group_k0[0], 10'b0};

  always_ff @(posedge sweep_clk) begin
    next_delay <= delay_sum[9:0];
    next_phase <= phase_next_sweep;
    delay      <= delay_start;
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic [10:0] phase_run;
  logic [9:0]  delay_this;
  logic [10:0] phase_this;
  logic [10:0] phase_next;

  assign delay_this = first ? delay_start : delay;
  assign phase_this = first ? phase_start : phase_run;

  // From tone 510 or 511 to 512 or 513, k(t) drops by 1022 instead of
  // rising by 2, so the phase moves by 2 d - 1024 d.
  assign phase_next = (phase_this + {delay_this, 1'b0}) ^ {tone_jump & delay_this[0], 10'b0};

  always_ff @(posedge phase_clk) begin
    phase_run <= phase_next;
  end

  // --------------------------------------------------------------------------
  // Twiddle
  // --------------------------------------------------------------------------

  logic [4:0][2:0] twiddle_real;
  logic [4:0][2:0] twiddle_imag;
  logic            twiddle_real_negative;
  logic            twiddle_imag_negative;
  logic [4:0][2:0] digits_real;
  logic [4:0][2:0] digits_imag;
  logic            real_negative;
  logic            imag_negative;

  // table index q = p >> 3
  search_twiddle u_twiddle (
    .phase_index (phase_this[10:3]),
    .digits_real (twiddle_real),
    .digits_imag (twiddle_imag),
    .negate_real (twiddle_real_negative),
    .negate_imag (twiddle_imag_negative)
  );

  always_ff @(posedge twiddle_clk) begin
    digits_real   <= twiddle_real;
    digits_imag   <= twiddle_imag;
    real_negative <= twiddle_real_negative;
    imag_negative <= twiddle_imag_negative;
  end

  // --------------------------------------------------------------------------
  // Complex multiply-accumulate
  // --------------------------------------------------------------------------

  logic [19:0] amplitude_real;
  logic [19:0] amplitude_imag;

  // e_I w_r - e_Q w_i
  search_mac u_mac_real (
    .tree_clk  (tree_clk),
    .sum_clk   (sum_clk),
    .sample_a  (sample_i),
    .digits_a  (digits_real),
    .negate_a  (real_negative),
    .sample_b  (sample_q),
    .digits_b  (digits_imag),
    .negate_b  (~imag_negative),
    .first     (sum_first),
    .amplitude (amplitude_real)
  );

  // e_I w_i + e_Q w_r
  search_mac u_mac_imag (
    .tree_clk  (tree_clk),
    .sum_clk   (sum_clk),
    .sample_a  (sample_i),
    .digits_a  (digits_imag),
    .negate_a  (imag_negative),
    .sample_b  (sample_q),
    .digits_b  (digits_real),
    .negate_b  (real_negative),
    .first     (sum_first),
    .amplitude (amplitude_imag)
  );

  // --------------------------------------------------------------------------
  // Sweep result
  // --------------------------------------------------------------------------

  always_ff @(posedge out_clk) begin
    out_real <= amplitude_real;
    out_imag <= amplitude_imag;
  end

endmodule
