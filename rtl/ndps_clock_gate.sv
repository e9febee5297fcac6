// ============================================================================
// ndps_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module ndps_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_mode,
  output logic gated_clk
);

  // The gate is held open while the local reset is low, so that a
  // synchronous reset reaches every register behind it.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
