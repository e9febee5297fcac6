// ============================================================================
// slice_coarse.sv
// Coarse correlation and CORDIC coarse delay
// ============================================================================

module slice_coarse (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               estimate_valid,
  input  logic [9:0]         estimate_tone,
  input  logic [1:0]         estimate_symbol,
  input  logic               estimate_end,
  input  logic [127:0]       estimates,

  output logic [7:0][9:0]    delays,
  output logic               delays_done
);

  // ==========================================================================
  // Beat classes
  // ==========================================================================
  logic last_symbol;
  logic accumulate;
  logic first_term;
  logic capture_begin;

  assign last_symbol   = estimate_valid & (estimate_symbol == 2'd3);
  assign accumulate    = last_symbol & (estimate_tone[9:1] != 9'd0);
  assign first_term    = last_symbol & (estimate_tone[9:1] == 9'd1);
  assign capture_begin = estimate_valid & (estimate_symbol == 2'd0) & (estimate_tone == 10'd0);

  // ==========================================================================
  // Rounded estimates of tones t, t - 1 and t - 2
  // ==========================================================================
  // The operand is min((E + 8) >>> 4, 511), taken as ((E >>> 3) + 1) >>> 1.
  // An estimate never exceeds 8,191 in magnitude, so bits 13:3 hold E >>> 3,
  // and only its largest value 1,023 rounds past 511.
  logic [3:0][9:0] rounded_i;
  logic [3:0][9:0] rounded_q;

  for (genvar c = 0; c < 4; c++) begin : g_round
    logic [10:0] scaled_i;
    logic [10:0] scaled_q;
    logic [10:0] sum_i;
    logic [10:0] sum_q;

    assign scaled_i = estimates[32*c+3+:11];
    assign scaled_q = estimates[32*c+19+:11];

    slice_adder #(.WIDTH(11)) u_round_i (
      .first    (scaled_i),
      .second   (11'd0),
      .carry_in (1'b1),
      .sum      (sum_i)
    );

    slice_adder #(.WIDTH(11)) u_round_q (
      .first    (scaled_q),
      .second   (11'd0),
      .carry_in (1'b1),
      .sum      (sum_q)
    );

    assign rounded_i[c] = (scaled_i == 11'd1023) ? 10'd511 : sum_i[10:1];
    assign rounded_q[c] = (scaled_q == 11'd1023) ? 10'd511 : sum_q[10:1];
  end

  // The products of tone t are formed one beat after its estimate, from the
  // first and third stages of this chain.
  logic [3:0][9:0] lag1_i;
  logic [3:0][9:0] lag1_q;
  logic [3:0][9:0] lag2_i;
  logic [3:0][9:0] lag2_q;
  logic [3:0][9:0] lag3_i;
  logic [3:0][9:0] lag3_q;
  logic            clk_lag;

  ndps_clock_gate u_gate_lag (
    .clk       (clk),
    .enable    (last_symbol),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_lag)
  );

  always_ff @(posedge clk_lag) begin
    lag1_i <= rounded_i;
    lag1_q <= rounded_q;
    lag2_i <= lag1_i;
    lag2_q <= lag1_q;
    lag3_i <= lag2_i;
    lag3_q <= lag2_q;
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  logic lagged_valid;
  logic lagged_first;
  logic lagged_group;
  logic lagged_clear;
  logic lagged_end;
  logic rows_valid;
  logic rows_first;
  logic rows_group;
  logic rows_clear;
  logic rows_end;
  logic product_valid;
  logic product_first;
  logic product_group;
  logic product_clear;
  logic product_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lagged_valid  <= 1'b0;
      lagged_first  <= 1'b0;
      lagged_group  <= 1'b0;
      lagged_clear  <= 1'b0;
      lagged_end    <= 1'b0;
      rows_valid    <= 1'b0;
      rows_first    <= 1'b0;
      rows_group    <= 1'b0;
      rows_clear    <= 1'b0;
      rows_end      <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_group <= 1'b0;
      product_clear <= 1'b0;
      product_end   <= 1'b0;
    end else begin
      lagged_valid  <= accumulate;
      lagged_first  <= first_term;
      lagged_group  <= estimate_tone[0];
      lagged_clear  <= capture_begin;
      lagged_end    <= estimate_end;
      rows_valid    <= lagged_valid;
      rows_first    <= lagged_first;
      rows_group    <= lagged_group;
      rows_clear    <= lagged_clear;
      rows_end      <= lagged_end;
      product_valid <= rows_valid;
      product_first <= rows_first;
      product_group <= rows_group;
      product_clear <= rows_clear;
      product_end   <= rows_end;
    end
  end

  logic clk_rows;
  logic clk_product;

  ndps_clock_gate u_gate_rows (
    .clk       (clk),
    .enable    (lagged_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_rows)
  );

  ndps_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (rows_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_product)
  );

  // e conj(p), real part e_I p_I + e_Q p_Q, imaginary part e_Q p_I - e_I p_Q
  logic [3:0][20:0] product_re;
  logic [3:0][20:0] product_im;

  for (genvar c = 0; c < 4; c++) begin : g_code
    slice_multiplier #(.NEGATE_SECOND(1'b0)) u_real (
      .clk_rows            (clk_rows),
      .clk_product         (clk_product),
      .multiplicand_first  (lag1_i[c]),
      .multiplier_first    (lag3_i[c]),
      .multiplicand_second (lag1_q[c]),
      .multiplier_second   (lag3_q[c]),
      .product             (product_re[c])
    );

    slice_multiplier #(.NEGATE_SECOND(1'b1)) u_imaginary (
      .clk_rows            (clk_rows),
      .clk_product         (clk_product),
      .multiplicand_first  (lag1_q[c]),
      .multiplier_first    (lag3_i[c]),
      .multiplicand_second (lag1_i[c]),
      .multiplier_second   (lag3_q[c]),
      .product             (product_im[c])
    );
  end

  // ==========================================================================
  // Sums
  // ==========================================================================
  // Beats alternate between the two tone groups, so each code keeps the sum
  // of the group updated last in latest and the other group's in other, and
  // every update swaps them. No group select sits in front of the adder. The
  // first term of each group (tones 2 and 3) drops the old value instead of
  // clearing it at the capture start.
  logic [3:0][31:0] latest_re;
  logic [3:0][31:0] latest_im;
  logic [3:0][31:0] other_re;
  logic [3:0][31:0] other_im;
  logic             clk_sum;

  ndps_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (product_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_sum)
  );

  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic [31:0] next_re;
    logic [31:0] next_im;

    slice_adder #(.WIDTH(32)) u_next_re (
      .first    (product_first ? 32'd0 : other_re[c]),
      .second   ({{11{product_re[c][20]}}, product_re[c]}),
      .carry_in (1'b0),
      .sum      (next_re)
    );

    slice_adder #(.WIDTH(32)) u_next_im (
      .first    (product_first ? 32'd0 : other_im[c]),
      .second   ({{11{product_im[c][20]}}, product_im[c]}),
      .carry_in (1'b0),
      .sum      (next_im)
    );

    always_ff @(posedge clk_sum) begin
      latest_re[c] <= next_re;
      latest_im[c] <= next_im;
      other_re[c]  <= latest_re[c];
      other_im[c]  <= latest_im[c];
    end
  end

  // which group is in latest, and which groups have a term
  logic       latest_group;
  logic [1:0] has_terms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_group <= 1'b0;
      has_terms    <= 2'd0;
    end else if (product_clear) begin
      has_terms    <= 2'd0;
    end else if (product_valid) begin
      latest_group <= product_group;
      if (product_first)
        has_terms[product_group] <= 1'b1;
    end
  end

  // ==========================================================================
  // CORDIC sequence
  // ==========================================================================
  logic       busy;
  logic       loading;
  logic [2:0] user;
  logic [3:0] iteration;
  logic       user_done;

  assign user_done   = busy & ~loading & (iteration == 4'd13);
  assign delays_done = user_done & (user == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      loading   <= 1'b0;
      user      <= 3'd0;
      iteration <= 4'd0;
    end else if (product_end) begin
      busy      <= 1'b1;
      loading   <= 1'b1;
      user      <= 3'd0;
    end else if (loading) begin
      loading   <= 1'b0;
      iteration <= 4'd0;
    end else if (delays_done) begin
      busy      <= 1'b0;
    end else if (user_done) begin
      loading   <= 1'b1;
      user      <= user + 3'd1;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  // ==========================================================================
  // CORDIC start values
  // ==========================================================================
  logic [1:0]  code;
  logic        group;
  logic        pick_latest;
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  assign code        = user[2:1];
  assign group       = user[0];
  assign pick_latest = (group == latest_group);

  always_comb begin
    sum_re = 32'd0;
    sum_im = 32'd0;
    for (int c = 0; c < 4; c++) begin
      if (code == 2'(c) && has_terms[group]) begin
        sum_re = pick_latest ? latest_re[c] : other_re[c];
        sum_im = pick_latest ? latest_im[c] : other_im[c];
      end
    end
  end

  // half-plane fold
  logic        fold;
  logic [33:0] start_x;
  logic [33:0] start_y;

  assign fold = sum_re[31];

  slice_adder #(.WIDTH(34)) u_start_x (
    .first    ({{2{sum_re[31]}}, sum_re} ^ {34{fold}}),
    .second   (34'd0),
    .carry_in (fold),
    .sum      (start_x)
  );

  slice_adder #(.WIDTH(34)) u_start_y (
    .first    ({{2{sum_im[31]}}, sum_im} ^ {34{fold}}),
    .second   (34'd0),
    .carry_in (fold),
    .sum      (start_y)
  );

  // ==========================================================================
  // CORDIC iteration
  // ==========================================================================
  // The angle is kept as w = 32 - z, so the rounded delay is its top ten
  // bits.
  logic [33:0] x;
  logic [33:0] y;
  logic [15:0] w;
  logic [15:0] angle;

  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  logic        negative;
  logic [33:0] x_shift;
  logic [33:0] y_shift;
  logic [33:0] x_next;
  logic [33:0] y_next;
  logic [15:0] w_next;

  assign negative = y[33];
  assign x_shift  = $signed(x) >>> iteration;
  assign y_shift  = $signed(y) >>> iteration;

  slice_adder #(.WIDTH(34)) u_x (
    .first    (x),
    .second   (y_shift ^ {34{negative}}),
    .carry_in (negative),
    .sum      (x_next)
  );

  slice_adder #(.WIDTH(34)) u_y (
    .first    (y),
    .second   (x_shift ^ {34{~negative}}),
    .carry_in (~negative),
    .sum      (y_next)
  );

  slice_adder #(.WIDTH(16)) u_w (
    .first    (w),
    .second   (angle ^ {16{~negative}}),
    .carry_in (~negative),
    .sum      (w_next)
  );

  logic clk_cordic;

  ndps_clock_gate u_gate_cordic (
    .clk       (clk),
    .enable    (busy),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_cordic)
  );

  always_ff @(posedge clk_cordic) begin
    if (loading) begin
      x <= start_x;
      y <= start_y;
      w <= {fold, 15'd32};
    end else begin
      x <= x_next;
      y <= y_next;
      w <= w_next;
    end
  end

  // ==========================================================================
  // Coarse delays
  // ==========================================================================
  // A capture's delays stay until the next capture's CORDIC writes them.
  for (genvar u = 0; u < 8; u++) begin : g_delay
    logic       clk_delay;
    logic [9:0] delay;

    ndps_clock_gate u_gate_delay (
      .clk       (clk),
      .enable    (user_done & (user == 3'(u))),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (clk_delay)
    );

    always_ff @(posedge clk_delay) begin
      delay <= w_next[15:6];
    end

    assign delays[u] = delay;
  end

endmodule
