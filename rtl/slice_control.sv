// ============================================================================
// slice_control.sv
// Reset, configuration and status of the slice
// ============================================================================

module slice_control (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        rst_n,

  input  logic        cfg_release,
  input  logic [15:0] cfg_timeout,
  output logic [15:0] timeout,
  output logic        release_capture,

  input  logic        capture_start,
  input  logic        capture_end,
  input  logic        capture_error,
  input  logic        ndp_lost,
  input  logic        capture_next,
  input  logic        tracking_next,
  input  logic        delays_done,
  input  logic        pending_early,

  output logic        status_active,
  output logic        status_finished,
  output logic        status_order_error,
  output logic        status_tracking,
  output logic        status_capture_start,
  output logic        status_lost,
  output logic        status_pending
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic release_q;

  always_ff @(posedge clk) begin
    rst_n   <= core_rst_n;
    timeout <= cfg_timeout;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_q <= 1'b0;
    else
      release_q <= cfg_release;
  end

  // A release counts only once the coarse delays are valid.
  assign release_capture = release_q & status_finished;

  // --------------------------------------------------------------------------
  // Coarse delay phase
  // --------------------------------------------------------------------------
  logic computing;
  logic computing_next;

  assign computing_next = (computing | capture_end) & ~delays_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      computing <= 1'b0;
    else
      computing <= computing_next;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_active        <= 1'b0;
      status_finished      <= 1'b0;
      status_order_error   <= 1'b0;
      status_tracking      <= 1'b0;
      status_capture_start <= 1'b0;
      status_lost          <= 1'b0;
      status_pending       <= 1'b0;
    end else begin
      status_active        <= capture_next | computing_next;
      status_finished      <= (status_finished | delays_done) & ~release_capture;
      status_order_error   <= (status_order_error & ~capture_start) | capture_error;
      status_tracking      <= tracking_next;
      status_capture_start <= capture_start;
      status_lost          <= ndp_lost;
      status_pending       <= pending_early;
    end
  end

endmodule
