// ============================================================================
// slice_ltf_sign.sv
// LTF sign of a tone
// ============================================================================

module slice_ltf_sign (
  input  logic [9:0] tone,
  output logic       zero,
  output logic       negative
);

  // unused tones
  logic near_dc;
  logic band_edge;

  assign near_dc   = (tone <= 10'd2) | (tone >= 10'd1022);
  assign band_edge = (tone >= 10'd501) & (tone <= 10'd523);
  assign zero      = near_dc | band_edge;

  // sign pattern
  assign negative = ^(tone & 10'h2D3);

endmodule
