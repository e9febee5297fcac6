// ============================================================================
// search_twiddle.sv
// Quarter-wave twiddle table and Booth digits
// ============================================================================

module search_twiddle (
  input  logic [7:0]      phase_index,
  output logic [4:0][2:0] digits_real,
  output logic [4:0][2:0] digits_imag,
  output logic            negate_real,
  output logic            negate_imag
);

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  // round(511 sin(2 pi (i + 0.5) / 256))
  localparam logic [0:63][8:0] QUARTER = {
      9'd6,   9'd19,  9'd31,  9'd44,  9'd56,  9'd69,  9'd81,  9'd94,
    9'd106, 9'd118, 9'd130, 9'd142, 9'd154, 9'd166, 9'd178, 9'd190,
    9'd201, 9'd213, 9'd224, 9'd235, 9'd246, 9'd257, 9'd268, 9'd279,
    9'd289, 9'd299, 9'd309, 9'd319, 9'd329, 9'd338, 9'd348, 9'd357,
    9'd366, 9'd374, 9'd383, 9'd391, 9'd399, 9'd407, 9'd414, 9'd421,
    9'd428, 9'd435, 9'd441, 9'd448, 9'd454, 9'd459, 9'd465, 9'd470,
    9'd474, 9'd479, 9'd483, 9'd487, 9'd491, 9'd494, 9'd497, 9'd500,
    9'd502, 9'd505, 9'd506, 9'd508, 9'd509, 9'd510, 9'd511, 9'd511
  };

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic [5:0] index;
  logic [1:0] quadrant;
  logic [5:0] index_real;
  logic [5:0] index_imag;
  logic [8:0] magnitude_real;
  logic [8:0] magnitude_imag;

  assign index    = phase_index[5:0];
  assign quadrant = phase_index[7:6];

  // |w_r| is the cosine entry T[63 - i] in quadrants 0 and 2 and the sine
  // entry T[i] in quadrants 1 and 3, and |w_i| the other one
  assign index_real = index ^ {6{~quadrant[0]}};
  assign index_imag = index ^ {6{quadrant[0]}};

  assign magnitude_real = QUARTER[index_real];
  assign magnitude_imag = QUARTER[index_imag];

  // w_r < 0 in quadrants 1 and 2, w_i < 0 in quadrants 2 and 3
  assign negate_real = quadrant[1] ^ quadrant[0];
  assign negate_imag = quadrant[1];

  // --------------------------------------------------------------------------
  // Booth digits
  // --------------------------------------------------------------------------

  search_booth_encode #(
    .BITS (10)
  ) u_encode_real (
    .multiplier ({1'b0, magnitude_real}),
    .digits     (digits_real)
  );

  search_booth_encode #(
    .BITS (10)
  ) u_encode_imag (
    .multiplier ({1'b0, magnitude_imag}),
    .digits     (digits_imag)
  );

endmodule
