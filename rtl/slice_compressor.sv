// ============================================================================
// slice_compressor.sv
// Carry-save adder, three rows to two
// ============================================================================

module slice_compressor #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
