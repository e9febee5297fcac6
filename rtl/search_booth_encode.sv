// ============================================================================
// search_booth_encode.sv
// Radix-4 Booth digits of a two's complement multiplier
// ============================================================================

module search_booth_encode #(
  parameter int BITS = 10
) (
  input  logic [BITS-1:0]          multiplier,
  output logic [BITS/2-1:0][2:0]   digits
);

  // digit k = -2 m[2k+1] + m[2k] + m[2k-1], coded as {negative, two, one}
  logic [BITS:0] extended;

  assign extended = {multiplier, 1'b0};

  for (genvar k = 0; k < BITS / 2; k++) begin : g_digit
    logic [2:0] window;

    assign window = extended[2*k +: 3];

    assign digits[k][0] = window[1] ^ window[0];
    assign digits[k][1] = (window[2] & ~window[1] & ~window[0])
                        | (~window[2] & window[1] & window[0]);
    assign digits[k][2] = window[2];
  end

endmodule
