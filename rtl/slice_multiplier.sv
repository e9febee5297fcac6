// ============================================================================
// slice_multiplier.sv
// Pipelined sum of two signed 10 x 10 products
// ============================================================================

module slice_multiplier #(
  parameter bit NEGATE_SECOND = 1'b0
) (
  input  logic        clk_rows,
  input  logic        clk_product,
  input  logic [9:0]  multiplicand_first,
  input  logic [9:0]  multiplier_first,
  input  logic [9:0]  multiplicand_second,
  input  logic [9:0]  multiplier_second,
  output logic [20:0] product
);

  // Each product lies within 2^18 in magnitude, so sums modulo 2^21 are exact.
  localparam int WIDTH = 21;

  // Sum of -2^(10 + 2k) over the five rows of both products, modulo 2^21.
  localparam logic [WIDTH-1:0] BIAS = 21'h15_5800;

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------
  logic [1:0][9:0]        multiplicand;
  logic [1:0][10:0]       multiplier;
  logic [9:0][10:0]       booth_row;
  logic [9:0]             increment;
  logic [11:0][WIDTH-1:0] rows;

  assign multiplicand[0] = multiplicand_first;
  assign multiplicand[1] = multiplicand_second;
  assign multiplier[0]   = {multiplier_first, 1'b0};
  assign multiplier[1]   = {multiplier_second, 1'b0};

  for (genvar n = 0; n < 10; n++) begin : g_digit
    localparam int PRODUCT = n / 5;
    localparam int DIGIT   = n % 5;

    slice_booth_row #(.WIDTH(10)) u_row (
      .multiplicand (multiplicand[PRODUCT]),
      .bits         (multiplier[PRODUCT][2*DIGIT+2:2*DIGIT]),
      .negate       ((PRODUCT == 1) && NEGATE_SECOND),
      .row          (booth_row[n]),
      .increment    (increment[n])
    );

    // Each row carries the +1 of the row before it in its two free LSBs.
    if (DIGIT == 0) begin : g_first
      assign rows[n] = WIDTH'(booth_row[n]);
    end else begin : g_next
      assign rows[n] = WIDTH'({10'd0, booth_row[n], 1'b0, increment[n-1]} << (2 * DIGIT - 2));
    end
  end

  assign rows[10] = BIAS | WIDTH'({increment[4], 8'd0});
  assign rows[11] = WIDTH'({increment[9], 8'd0});

  // --------------------------------------------------------------------------
  // Compression, 12 rows to 3
  // --------------------------------------------------------------------------
  logic [7:0][WIDTH-1:0] level1;
  logic [5:0][WIDTH-1:0] level2;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;

  for (genvar n = 0; n < 4; n++) begin : g_level1
    slice_compressor #(.WIDTH(WIDTH)) u_csa (
      .first  (rows[3*n]),
      .second (rows[3*n+1]),
      .third  (rows[3*n+2]),
      .sum    (level1[2*n]),
      .carry  (level1[2*n+1])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_level2
    slice_compressor #(.WIDTH(WIDTH)) u_csa (
      .first  (level1[3*n]),
      .second (level1[3*n+1]),
      .third  (level1[3*n+2]),
      .sum    (level2[2*n]),
      .carry  (level2[2*n+1])
    );
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar n = 0; n < 2; n++) begin : g_level3
    slice_compressor #(.WIDTH(WIDTH)) u_csa (
      .first  (level2[3*n]),
      .second (level2[3*n+1]),
      .third  (level2[3*n+2]),
      .sum    (level3[2*n]),
      .carry  (level3[2*n+1])
    );
  end

  slice_compressor #(.WIDTH(WIDTH)) u_level4 (
    .first  (level3[0]),
    .second (level3[1]),
    .third  (level3[2]),
    .sum    (level4[0]),
    .carry  (level4[1])
  );

  assign level4[2] = level3[3];

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  logic [2:0][WIDTH-1:0] held;

  always_ff @(posedge clk_rows) begin
    held <= level4;
  end

  // --------------------------------------------------------------------------
  // Last compression and final add
  // --------------------------------------------------------------------------
  logic [1:0][WIDTH-1:0] level5;
  logic [WIDTH-1:0]      total;

  slice_compressor #(.WIDTH(WIDTH)) u_level5 (
    .first  (held[0]),
    .second (held[1]),
    .third  (held[2]),
    .sum    (level5[0]),
    .carry  (level5[1])
  );

  slice_adder #(.WIDTH(WIDTH)) u_total (
    .first    (level5[0]),
    .second   (level5[1]),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk_product) begin
    product <= total;
  end

endmodule
