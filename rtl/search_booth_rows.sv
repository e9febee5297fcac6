// ============================================================================
// search_booth_rows.sv
// Booth partial-product rows with folded sign extension
// ============================================================================

module search_booth_rows #(
  parameter int SAMPLE_W = 16,
  parameter int DIGITS   = 5,
  parameter int WIDTH    = 27
) (
  input  logic [SAMPLE_W-1:0]            sample,
  input  logic [DIGITS-1:0][2:0]         digits,
  input  logic                           negate,
  output logic [DIGITS-1:0][WIDTH-1:0]   rows,
  output logic [WIDTH-1:0]               ones
);

  // Each row is a (SAMPLE_W + 1)-bit signed multiple with its sign bit
  // inverted, which adds 2**SAMPLE_W at the row's weight. The user takes
  // the sum of these offsets off again as one constant.
  logic [SAMPLE_W:0] single;
  logic [SAMPLE_W:0] double;

  assign single = {sample[SAMPLE_W-1], sample};
  assign double = {sample, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic              invert;
    logic [SAMPLE_W:0] chosen;
    logic [SAMPLE_W:0] flipped;

    assign invert  = digits[k][2] ^ negate;
    assign chosen  = ({(SAMPLE_W+1){digits[k][0]}} & single)
                   | ({(SAMPLE_W+1){digits[k][1]}} & double);
    assign flipped = chosen ^ {~invert, {SAMPLE_W{invert}}};

    assign rows[k] = WIDTH'(flipped) << (2 * k);

    // +1 of the row when inverted
    assign ones[2*k]   = invert;
    assign ones[2*k+1] = 1'b0;
  end

  assign ones[WIDTH-1:2*DIGITS] = '0;

endmodule
