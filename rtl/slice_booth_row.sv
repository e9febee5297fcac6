// ============================================================================
// slice_booth_row.sv
// Radix-4 Booth partial product row
// ============================================================================

module slice_booth_row #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       bits,
  input  logic             negate,
  output logic [WIDTH:0]   row,
  output logic             increment
);

  // digit
  logic one;
  logic two;
  logic minus;

  assign one   = bits[1] ^ bits[0];
  assign two   = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  assign minus = bits[2] ^ negate;

  // row
  logic [WIDTH:0] single;
  logic [WIDTH:0] double;
  logic [WIDTH:0] partial;

  assign single  = {multiplicand[WIDTH-1], multiplicand};
  assign double  = {multiplicand, 1'b0};
  assign partial = (({(WIDTH+1){one}} & single) | ({(WIDTH+1){two}} & double)) ^ {(WIDTH+1){minus}};

  // The sign bit leaves inverted, and the multiplier adds the constant that
  // restores it, so no row needs sign extension.
  assign row       = {~partial[WIDTH], partial[WIDTH-1:0]};
  assign increment = minus;

endmodule
