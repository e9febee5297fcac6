// ============================================================================
// slice_input.sv
// FFT input register, order check and capture state
// ============================================================================

module slice_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,
  input  logic [9:0]  fft_tone,
  input  logic [1:0]  fft_symbol,

  input  logic [15:0] timeout,
  input  logic        release_capture,
  input  logic        finished,

  output logic        beat_valid,
  output logic [9:0]  beat_tone,
  output logic [1:0]  beat_symbol,
  output logic [11:0] beat_i,
  output logic [11:0] beat_q,
  output logic        beat_zero,
  output logic        beat_negative,

  output logic        capture_start,
  output logic        capture_end,
  output logic        capture_error,
  output logic        ndp_lost,
  output logic        capture_next,
  output logic        tracking_next,
  output logic        pending_early,
  output logic        beat_cancel
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        valid_q;
  logic [11:0] i_q;
  logic [11:0] q_q;
  logic [9:0]  tone_q;
  logic [1:0]  symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= fft_valid;
  end

  always_ff @(posedge clk) begin
    i_q      <= fft_i;
    q_q      <= fft_q;
    tone_q   <= fft_tone;
    symbol_q <= fft_symbol;
  end

  // --------------------------------------------------------------------------
  // LTF sign
  // --------------------------------------------------------------------------
  slice_ltf_sign u_ltf_sign (
    .tone     (tone_q),
    .zero     (beat_zero),
    .negative (beat_negative)
  );

  // --------------------------------------------------------------------------
  // Order check
  // --------------------------------------------------------------------------
  logic [11:0] expected;
  logic        start_beat;
  logic        successor;
  logic        final_beat;

  assign start_beat = valid_q & (symbol_q == 2'd0) & (tone_q == 10'd0);
  assign successor  = valid_q & ({symbol_q, tone_q} == expected);
  assign final_beat = (symbol_q == 2'd3) & (tone_q == 10'd1023);

  // Every beat sets the expected successor. Only a capture or a followed NDP
  // compares against it, and both begin with a start beat.
  always_ff @(posedge clk) begin
    if (valid_q)
      expected <= {symbol_q, tone_q} + 12'd1;
  end

  // --------------------------------------------------------------------------
  // Time-out
  // --------------------------------------------------------------------------
  // The counter holds the number of cycles without a beat up to and including
  // the current one, so it equals TIMEOUT x 64 in the cycle that ends the wait.
  logic [21:0] quiet;
  logic        counting;
  logic        timeout_due;
  logic        timed_out;

  assign timeout_due = (quiet[5:0] == 6'd0) & (quiet[21:6] >= timeout) & (timeout != 16'd0);
  assign timed_out   = counting & ~valid_q & timeout_due;

  always_ff @(posedge clk) begin
    if (!rst_n || valid_q || !counting)
      quiet <= 22'd1;
    else
      quiet <= quiet + 22'd1;
  end

  // --------------------------------------------------------------------------
  // Capture state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    CAPTURE = 2'd1,
    ENDED   = 2'd2,
    PENDING = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   follow;
  logic   follow_next;
  logic   late;
  logic   late_next;
  logic   held_break;
  logic   held_break_next;

  // A release acts ahead of a beat in the same cycle, so a start beat that
  // meets it begins a capture.
  logic idle;
  logic capturing;
  logic confirm;
  logic waiting;
  logic reject;
  logic ended;
  logic following;
  logic hold;

  // The top decides a search start on status two edges old, and its
  // release reaches the slice two edges later. A start beat at a finished
  // antenna is therefore held for two cycles, with its beats going on into
  // the despread pipeline, in case a release sent before the top saw it is
  // on its way. A release in that time confirms the capture. Without one,
  // the held beats are cancelled in the pipeline before they reach a bank
  // or the coarse correlation, and the NDP is rejected and followed.
  assign confirm   = (state == PENDING) & release_capture;
  assign waiting   = (state == PENDING) & ~release_capture & ~late;
  assign reject    = (state == PENDING) & ~release_capture & late;
  assign idle      = (state == IDLE) | ((state == ENDED) & release_capture);
  assign capturing = (state == CAPTURE) | confirm;
  assign ended     = (state == ENDED) & ~release_capture;
  assign following = ended & follow;
  assign counting  = capturing | following | (state == PENDING);
  assign hold      = start_beat & ended & ~follow & finished;

  // events
  logic broken;
  logic confirm_broken;

  assign broken         = valid_q & ~start_beat & ~successor;
  assign confirm_broken = confirm & held_break & ~start_beat;
  assign capture_start  = (start_beat & (idle | capturing)) | confirm;
  assign ndp_lost       = start_beat & ((capturing | ended | (state == PENDING)) & ~hold) | (reject & ~start_beat);
  assign capture_end    = capturing & ~held_break & ((successor & final_beat) | broken | timed_out) | confirm_broken;
  assign capture_error  = capturing & ~held_break & (broken | timed_out) | confirm_broken;
  assign beat_cancel    = reject;

  always_comb begin
    state_next = state;
    if (idle && start_beat)
      state_next = CAPTURE;
    else if (idle)
      state_next = IDLE;
    else if (hold || waiting || (reject && start_beat))
      state_next = PENDING;
    else if (confirm_broken)
      state_next = ENDED;
    else if (confirm)
      state_next = capture_end ? ENDED : CAPTURE;
    else if (reject)
      state_next = ENDED;
    else if (capture_end)
      state_next = ENDED;
  end

  // A held NDP that breaks order is no longer captured or followed, and a
  // start beat in the hold replaces it.
  assign held_break_next = (state_next == PENDING) & ~start_beat &
                           (held_break | broken | ((state == PENDING) & timed_out));
  assign late_next       = (state_next == PENDING) & (state == PENDING);

  assign follow_next = (ended & (start_beat & ~hold | (follow & ~timed_out & (~valid_q | (successor & ~final_beat))))) |
                       (reject & ~start_beat & ~held_break & ~timed_out & (~valid_q | (successor & ~final_beat)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      follow     <= 1'b0;
      late       <= 1'b0;
      held_break <= 1'b0;
    end else begin
      state      <= state_next;
      follow     <= follow_next;
      late       <= late_next;
      held_break <= held_break_next;
    end
  end

  assign capture_next  = (state_next == CAPTURE);
  assign tracking_next = follow_next | (state_next == PENDING);

  // start beat at the pins of a finished antenna, one cycle ahead of the
  // input register, so that the top sees it before it could start
  assign pending_early = fft_valid & (fft_symbol == 2'd0) & (fft_tone == 10'd0) & (state == ENDED);

  // --------------------------------------------------------------------------
  // Beat to the despread pipeline
  // --------------------------------------------------------------------------
  assign beat_valid  = (idle & start_beat) | hold | ((capturing | waiting) & ((successor & ~held_break) | start_beat));
  assign beat_tone   = tone_q;
  assign beat_symbol = symbol_q;
  assign beat_i      = i_q;
  assign beat_q      = q_q;

endmodule
