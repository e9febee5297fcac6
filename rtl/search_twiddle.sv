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
  function automatic logic [8:0] quarter(input logic [5:0] index);
    case (index)
      6'd0:  quarter = 9'd6;
      6'd1:  quarter = 9'd19;
      6'd2:  quarter = 9'd31;
      6'd3:  quarter = 9'd44;
      6'd4:  quarter = 9'd56;
      6'd5:  quarter = 9'd69;
      6'd6:  quarter = 9'd81;
      6'd7:  quarter = 9'd94;
      6'd8:  quarter = 9'd106;
      6'd9:  quarter = 9'd118;
      6'd10: quarter = 9'd130;
      6'd11: quarter = 9'd142;
      6'd12: quarter = 9'd154;
      6'd13: quarter = 9'd166;
      6'd14: quarter = 9'd178;
      6'd15: quarter = 9'd190;
      6'd16: quarter = 9'd201;
      6'd17: quarter = 9'd213;
      6'd18: quarter = 9'd224;
      6'd19: quarter = 9'd235;
      6'd20: quarter = 9'd246;
      6'd21: quarter = 9'd257;
      6'd22: quarter = 9'd268;
      6'd23: quarter = 9'd279;
      6'd24: quarter = 9'd289;
      6'd25: quarter = 9'd299;
      6'd26: quarter = 9'd309;
      6'd27: quarter = 9'd319;
      6'd28: quarter = 9'd329;
      6'd29: quarter = 9'd338;
      6'd30: quarter = 9'd348;
      6'd31: quarter = 9'd357;
      6'd32: quarter = 9'd366;
      6'd33: quarter = 9'd374;
      6'd34: quarter = 9'd383;
      6'd35: quarter = 9'd391;
      6'd36: quarter = 9'd399;
      6'd37: quarter = 9'd407;
      6'd38: quarter = 9'd414;
      6'd39: quarter = 9'd421;
      6'd40: quarter = 9'd428;
      6'd41: quarter = 9'd435;
      6'd42: quarter = 9'd441;
      6'd43: quarter = 9'd448;
      6'd44: quarter = 9'd454;
      6'd45: quarter = 9'd459;
      6'd46: quarter = 9'd465;
      6'd47: quarter = 9'd470;
      6'd48: quarter = 9'd474;
      6'd49: quarter = 9'd479;
      6'd50: quarter = 9'd483;
      6'd51: quarter = 9'd487;
      6'd52: quarter = 9'd491;
      6'd53: quarter = 9'd494;
      6'd54: quarter = 9'd497;
      6'd55: quarter = 9'd500;
      6'd56: quarter = 9'd502;
      6'd57: quarter = 9'd505;
      6'd58: quarter = 9'd506;
      6'd59: quarter = 9'd508;
      6'd60: quarter = 9'd509;
      6'd61: quarter = 9'd510;
      6'd62: quarter = 9'd511;
      6'd63: quarter = 9'd511;
    endcase
  endfunction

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

  assign magnitude_real = quarter(index_real);
  assign magnitude_imag = quarter(index_imag);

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
