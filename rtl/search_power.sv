// ============================================================================
// search_power.sv
// Bin power from the two sweep sums, one square a cycle
// ============================================================================

module search_power (
  input  logic          tree_clk,
  input  logic          sum_clk,
  input  logic [19:0]   amplitude_real,
  input  logic [19:0]   amplitude_imag,
  input  logic          select_imag,
  input  logic          accumulate,
  output logic [39:0]   power
);

  localparam int POWER_W = 40;

  // Offsets of the inverted sign bits, 2**20 at each of the ten row
  // weights, taken off once per square.
  localparam logic [POWER_W-1:0] OFFSET     = POWER_W'(64'd1048576 * 64'd349525);
  localparam logic [POWER_W-1:0] CORRECTION = -OFFSET;

  // --------------------------------------------------------------------------
  // Booth square
  // --------------------------------------------------------------------------

  logic [19:0]             amplitude;
  logic [9:0][2:0]         digits;
  logic [9:0][POWER_W-1:0] rows;
  logic [POWER_W-1:0]      ones;
  logic [POWER_W-1:0]      tree_sum;
  logic [POWER_W-1:0]      tree_carry;
  logic [POWER_W-1:0]      held_sum;
  logic [POWER_W-1:0]      held_carry;

  assign amplitude = select_imag ? amplitude_imag : amplitude_real;

  search_booth_encode #(
    .BITS (20)
  ) u_encode (
    .multiplier (amplitude),
    .digits     (digits)
  );

  search_booth_rows #(
    .SAMPLE_W (20),
    .DIGITS   (10),
    .WIDTH    (POWER_W)
  ) u_rows (
    .sample (amplitude),
    .digits (digits),
    .negate (1'b0),
    .rows   (rows),
    .ones   (ones)
  );

  search_csa_tree #(
    .ROWS  (11),
    .WIDTH (POWER_W)
  ) u_tree (
    .rows  ({ones, rows}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge tree_clk) begin
    held_sum   <= tree_sum;
    held_carry <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // a_r^2 + a_i^2
  // --------------------------------------------------------------------------

  logic [POWER_W-1:0] base;

  assign base = accumulate ? power : '0;

  always_ff @(posedge sum_clk) begin
    power <= base + held_sum + held_carry + CORRECTION;
  end

endmodule
