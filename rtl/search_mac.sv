// ============================================================================
// search_mac.sv
// Two-term product sum accumulated over a sweep
// ============================================================================

module search_mac (
  input  logic              tree_clk,
  input  logic              sum_clk,
  input  logic [15:0]       sample_a,
  input  logic [4:0][2:0]   digits_a,
  input  logic              negate_a,
  input  logic [15:0]       sample_b,
  input  logic [4:0][2:0]   digits_b,
  input  logic              negate_b,
  input  logic              first,
  output logic [19:0]       amplitude
);

  localparam int TREE_W = 27;
  localparam int SUM_W  = 36;

  // Offsets of the inverted sign bits, 2**16 at each of the five row
  // weights of both products, taken off once per estimate.
  localparam logic [SUM_W-1:0] OFFSET     = SUM_W'(2 * 65536 * 341);
  localparam logic [SUM_W-1:0] CORRECTION = -OFFSET;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [4:0][TREE_W-1:0] rows_a;
  logic [4:0][TREE_W-1:0] rows_b;
  logic [TREE_W-1:0]      ones_a;
  logic [TREE_W-1:0]      ones_b;

  search_booth_rows #(
    .SAMPLE_W (16),
    .DIGITS   (5),
    .WIDTH    (TREE_W)
  ) u_rows_a (
    .sample (sample_a),
    .digits (digits_a),
    .negate (negate_a),
    .rows   (rows_a),
    .ones   (ones_a)
  );

  search_booth_rows #(
    .SAMPLE_W (16),
    .DIGITS   (5),
    .WIDTH    (TREE_W)
  ) u_rows_b (
    .sample (sample_b),
    .digits (digits_b),
    .negate (negate_b),
    .rows   (rows_b),
    .ones   (ones_b)
  );

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  logic [TREE_W-1:0] tree_sum;
  logic [TREE_W-1:0] tree_carry;
  logic [TREE_W-1:0] held_sum;
  logic [TREE_W-1:0] held_carry;

  search_csa_tree #(
    .ROWS  (12),
    .WIDTH (TREE_W)
  ) u_tree (
    .rows  ({ones_b, ones_a, rows_b, rows_a}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge tree_clk) begin
    held_sum   <= tree_sum;
    held_carry <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [SUM_W-1:0] sum;
  logic [SUM_W-1:0] base;
  logic [SUM_W-1:0] total;

  // The sum starts at 32768 instead of 0, so that its top 20 bits are the
  // rounded amplitude (A + 32768) >>> 16 without a further adder.
  assign base  = first ? SUM_W'(32768) : sum;
  assign total = base + SUM_W'(held_sum) + SUM_W'(held_carry) + CORRECTION;

  always_ff @(posedge sum_clk) begin
    sum <= total;
  end

  // a_r or a_i
  assign amplitude = total[SUM_W-1:16];

endmodule
