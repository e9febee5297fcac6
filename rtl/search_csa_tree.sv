// ============================================================================
// search_csa_tree.sv
// Carry-save reduction of many rows to two
// ============================================================================

module search_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + REST;

  // The carry out of the top column is dropped. The users size WIDTH so
  // that the true sum of all rows stays below 2**WIDTH, so no carry that
  // matters is ever lost.
  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // one level of full adders
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = rows[3*g];
      assign b        = rows[3*g+1];
      assign c        = rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    // rows left over
    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    search_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
