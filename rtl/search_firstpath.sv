// ============================================================================
// search_firstpath.sv
// Peak and first path of each finished job
// ============================================================================

module search_firstpath
  import ndps_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [FRACTION_W-1:0]         fraction,

  // last bins of a job written
  input  logic                          done_valid,
  input  logic [4:0]                    done_id,

  // profile reads
  output logic                          read_request,
  output logic [7:0]                    read_address,
  input  logic                          read_accept,
  input  logic                          read_valid,
  input  logic [1:0][POWER_W-1:0]       read_power,

  // result
  output logic                          result_valid,
  output logic [4:0]                    result_id,
  output logic [3:0]                    result_bin,
  output logic [POWER_W-1:0]            result_peak,
  output logic                          result_nopath,
  input  logic                          result_ready
);

  localparam int PRODUCT_W = POWER_W + 8;

  // The peak pass reads all eight bin pairs of a job and the threshold pass
  // reads them again up to the pair of the peak. The two passes work on
  // different jobs at the same time, and the threshold pass has the first
  // claim on the read port.

  // --------------------------------------------------------------------------
  // Finished jobs
  // --------------------------------------------------------------------------

  logic [JOBS-1:0] waiting;
  logic [4:0]      lowest;
  logic            pick;
  logic            peak_busy;

  always_comb begin
    lowest = '0;
    for (int j = JOBS - 1; j >= 0; j--) begin
      if (waiting[j]) begin
        lowest = 5'(j);
      end
    end
  end

  assign pick = ~peak_busy & (|waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (done_valid && done_id == 5'(j)) begin
          waiting[j] <= 1'b1;
        end else if (pick && lowest == 5'(j)) begin
          waiting[j] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port and return tags
  // --------------------------------------------------------------------------

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] MULTIPLY = 2'd1;
  localparam logic [1:0] SCAN     = 2'd2;
  localparam logic [1:0] RESULT   = 2'd3;

  logic [1:0] state;

  logic [4:0] peak_id;
  logic [3:0] peak_issued;
  logic [4:0] threshold_id;
  logic [3:0] threshold_issued;
  logic [3:0] threshold_pairs;
  logic       threshold_found;
  logic [1:0] step;
  logic       peak_request;
  logic       threshold_request;
  logic [2:0] tag_owner;
  logic [2:0][2:0] tag_pair;

  // Reads of the threshold pass may start in the second multiply step,
  // because their data returns after the last one.
  assign threshold_request = ((state == SCAN) | ((state == MULTIPLY) & (step != 2'd0)))
                           & ~threshold_found
                           & (threshold_issued != threshold_pairs);
  assign peak_request      = peak_busy & ~peak_issued[3];

  assign read_request = threshold_request | peak_request;
  assign read_address = threshold_request ? {threshold_id, threshold_issued[2:0]}
                      :                     {peak_id, peak_issued[2:0]};

  // tags line up with read_valid three cycles after the accept
  always_ff @(posedge clk) begin
    tag_owner   <= {tag_owner[1:0], threshold_request};
    tag_pair[0] <= threshold_request ? threshold_issued[2:0] : peak_issued[2:0];
    tag_pair[1] <= tag_pair[0];
    tag_pair[2] <= tag_pair[1];
  end

  logic       return_peak;
  logic       return_threshold;
  logic [2:0] return_pair;

  assign return_peak      = read_valid & ~tag_owner[2];
  assign return_threshold = read_valid & tag_owner[2];
  assign return_pair      = tag_pair[2];

  // --------------------------------------------------------------------------
  // Peak pass
  // --------------------------------------------------------------------------

  logic               peak_clk;
  logic [3:0]         peak_returned;
  logic [POWER_W-1:0] peak_max;
  logic [2:0]         peak_pair;
  logic               peak_complete;
  logic               peak_accept;
  logic               handoff;
  logic               odd_wins;
  logic               even_over;
  logic               odd_over;

  assign peak_complete = peak_busy & peak_returned[3];
  assign peak_accept   = read_accept & ~threshold_request;
  assign handoff       = peak_complete & ((state == IDLE) | ((state == RESULT) & result_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_busy     <= 1'b0;
      peak_issued   <= '0;
      peak_returned <= '0;
    end else if (pick) begin
      peak_busy     <= 1'b1;
      peak_issued   <= '0;
      peak_returned <= '0;
    end else begin
      peak_busy     <= peak_busy & ~handoff;
      peak_issued   <= peak_issued + {3'd0, peak_accept};
      peak_returned <= peak_returned + {3'd0, return_peak};
    end
  end

  ndps_clock_gate u_gate_peak (
    .clk       (clk),
    .enable    (pick | return_peak),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (peak_clk)
  );

  // the first of equal powers wins, so the pair of the earliest peak bin
  // is kept
  assign odd_wins  = read_power[1] > read_power[0];
  assign even_over = read_power[0] > peak_max;
  assign odd_over  = read_power[1] > peak_max;

  always_ff @(posedge peak_clk) begin
    if (pick) begin
      peak_id  <= lowest;
      peak_max  <= '0;
      peak_pair <= '0;
    end else if (odd_wins && odd_over) begin
      peak_max  <= read_power[1];
      peak_pair <= return_pair;
    end else if (!odd_wins && even_over) begin
      peak_max  <= read_power[0];
      peak_pair <= return_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold F M / 256
  // --------------------------------------------------------------------------

  logic                 hold_clk;
  logic                 product_clk;
  logic [POWER_W-1:0]   threshold_peak;
  logic                 threshold_nopath;
  logic [PRODUCT_W-1:0] product;
  logic [1:0]           digit;
  logic [POWER_W-1:0]   threshold;
  logic                 nopath_now;

  // no bin passes for F >= 256 or a zero peak
  assign nopath_now = fraction[8] | (peak_max == '0);

  ndps_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (handoff),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    threshold_id     <= peak_id;
    threshold_peak   <= peak_max;
    threshold_pairs  <= {1'b0, peak_pair} + 4'd1;
    threshold_nopath <= nopath_now;
  end

  ndps_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (handoff | (state == MULTIPLY)),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  // two bits of F a cycle, most significant first
  assign digit = (step == 2'd0) ? fraction[7:6]
               : (step == 2'd1) ? fraction[5:4]
               : (step == 2'd2) ? fraction[3:2]
               :                  fraction[1:0];

  always_ff @(posedge product_clk) begin
    if (handoff) begin
      product <= '0;
    end else begin
      product <= (product << 2)
               + (digit[1] ? PRODUCT_W'({threshold_peak, 1'b0}) : '0)
               + (digit[0] ? PRODUCT_W'(threshold_peak)         : '0);
    end
  end

  assign threshold = product[PRODUCT_W-1:8];

  // --------------------------------------------------------------------------
  // Threshold pass
  // --------------------------------------------------------------------------

  logic [3:0] threshold_returned;
  logic [3:0] threshold_bin;
  logic       even_passes;
  logic       odd_passes;
  logic       scan_done;

  // P_j > floor(F M / 256) is exactly 256 P_j > F M for integer P_j
  assign even_passes = read_power[0] > threshold;
  assign odd_passes  = read_power[1] > threshold;

  assign scan_done = (threshold_returned == threshold_issued)
                   & (threshold_found | (threshold_issued == threshold_pairs));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     state <= !handoff      ? IDLE
                         : nopath_now    ? RESULT
                         :                 MULTIPLY;
        MULTIPLY: state <= (step == 2'd3) ? SCAN : MULTIPLY;
        SCAN:     state <= scan_done      ? RESULT : SCAN;
        RESULT:   state <= !result_ready ? RESULT
                         : !handoff      ? IDLE
                         : nopath_now    ? RESULT
                         :                 MULTIPLY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      step               <= '0;
      threshold_issued   <= '0;
      threshold_returned <= '0;
      threshold_found    <= 1'b0;
      threshold_bin      <= '0;
    end else begin
      step               <= step + {1'b0, state == MULTIPLY};
      threshold_issued   <= threshold_issued + {3'd0, read_accept & threshold_request};
      threshold_returned <= threshold_returned + {3'd0, return_threshold};
      if (return_threshold && !threshold_found && even_passes) begin
        threshold_found <= 1'b1;
        threshold_bin   <= {return_pair, 1'b0};
      end else if (return_threshold && !threshold_found && odd_passes) begin
        threshold_found <= 1'b1;
        threshold_bin   <= {return_pair, 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign result_valid  = state == RESULT;
  assign result_id     = threshold_id;
  assign result_bin    = threshold_bin;
  assign result_peak   = threshold_peak;
  assign result_nopath = threshold_nopath;

endmodule
