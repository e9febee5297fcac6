// ============================================================================
// slice_adder.sv
// Brent-Kung adder for paths off the critical timing
// ============================================================================

module slice_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Position 0 holds the carry in, position i + 1 holds bit i, so the prefix
  // at position i is the carry into bit i.
  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS    = $clog2(POSITIONS);

  logic [WIDTH-1:0] propagate;

  assign propagate = first ^ second;

  // --------------------------------------------------------------------------
  // Up-sweep
  // --------------------------------------------------------------------------
  logic [POSITIONS-1:0] group_generate  [LEVELS+1];
  logic [POSITIONS-1:0] group_propagate [LEVELS+1];

  assign group_generate[0]  = {first & second, carry_in};
  assign group_propagate[0] = {propagate, 1'b0};

  for (genvar l = 1; l <= LEVELS; l++) begin : g_up
    for (genvar i = 0; i < POSITIONS; i++) begin : g_position
      if ((i + 1) % (1 << l) == 0) begin : g_node
        assign group_generate[l][i]  = group_generate[l-1][i] |
                                       (group_propagate[l-1][i] & group_generate[l-1][i-(1<<(l-1))]);
        assign group_propagate[l][i] = group_propagate[l-1][i] & group_propagate[l-1][i-(1<<(l-1))];
      end else begin : g_pass
        assign group_generate[l][i]  = group_generate[l-1][i];
        assign group_propagate[l][i] = group_propagate[l-1][i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Down-sweep
  // --------------------------------------------------------------------------
  logic [POSITIONS-1:0] carry [LEVELS];

  assign carry[0] = group_generate[LEVELS];

  for (genvar s = 1; s < LEVELS; s++) begin : g_down
    localparam int SPAN = 1 << (LEVELS - s - 1);

    for (genvar i = 0; i < POSITIONS; i++) begin : g_position
      if (i >= 3 * SPAN - 1 && (i + 1) % (2 * SPAN) == SPAN) begin : g_node
        assign carry[s][i] = carry[s-1][i] | (group_propagate[LEVELS][i] & carry[s-1][i-SPAN]);
      end else begin : g_pass
        assign carry[s][i] = carry[s-1][i];
      end
    end
  end

  assign sum = propagate ^ carry[LEVELS-1][WIDTH-1:0];

endmodule
