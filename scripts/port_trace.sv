// ============================================================================
// port_trace.sv
// Port tracer of ndps_top, bound into the bench
// ============================================================================

module port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        fft0_valid,
  input logic [11:0] fft0_i,
  input logic [11:0] fft0_q,
  input logic [9:0]  fft0_tone,
  input logic [1:0]  fft0_symbol,
  input logic        fft1_valid,
  input logic [11:0] fft1_i,
  input logic [11:0] fft1_q,
  input logic [9:0]  fft1_tone,
  input logic [1:0]  fft1_symbol,
  input logic        fft2_valid,
  input logic [11:0] fft2_i,
  input logic [11:0] fft2_q,
  input logic [9:0]  fft2_tone,
  input logic [1:0]  fft2_symbol,
  input logic        fft3_valid,
  input logic [11:0] fft3_i,
  input logic [11:0] fft3_q,
  input logic [9:0]  fft3_tone,
  input logic [1:0]  fft3_symbol,
  input logic        report_valid,
  input logic [63:0] report_data,
  input logic        report_ready,
  input logic        ring_in_valid,
  input logic [15:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [15:0] ring_out_data,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int     file;
  string  name;
  longint core_edges = 0;
  longint ring_edges = 0;

  initial begin
    if (!$value$plusargs("trace=%s", name))
      $fatal(1, "port_trace needs +trace=FILE");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "port_trace cannot write %s", name);
    $fwrite(file, "# clock edge time_ps core_rst_n ring_rst_n");
    for (int a = 0; a < 4; a++)
      $fwrite(file, " fft%0d_valid fft%0d_i fft%0d_q fft%0d_tone fft%0d_symbol", a, a, a, a, a);
    $fwrite(file, " report_valid report_data report_ready ring_in_valid ring_in_data");
    $fwrite(file, " ring_out_valid ring_out_data scan_en test_mode scan_in scan_out\n");
  end

  final
    $fclose(file);

  // ------------------------------------------------------------------ samples
  // Values are taken at the edge, before the edge's own updates, in the
  // header's order.
  function automatic string ports();
    return $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
      core_rst_n, ring_rst_n,
      fft0_valid, fft0_i, fft0_q, fft0_tone, fft0_symbol,
      fft1_valid, fft1_i, fft1_q, fft1_tone, fft1_symbol,
      fft2_valid, fft2_i, fft2_q, fft2_tone, fft2_symbol,
      fft3_valid, fft3_i, fft3_q, fft3_tone, fft3_symbol,
      report_valid, report_data, report_ready, ring_in_valid, ring_in_data,
      ring_out_valid, ring_out_data, scan_en, test_mode, scan_in, scan_out);
  endfunction

  always @(posedge core_clk) begin
    $fwrite(file, "core_clk %0d %0d %s\n", core_edges, $time, ports());
    core_edges++;
  end

  always @(posedge ring_clk) begin
    $fwrite(file, "ring_clk %0d %0d %s\n", ring_edges, $time, ports());
    ring_edges++;
  end

endmodule

bind ndps_top port_trace u_port_trace (.*);
