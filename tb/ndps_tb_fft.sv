// ============================================================================
// ndps_tb_fft.sv
// FFT beat driver for the four antennas
// ============================================================================

module ndps_tb_fft (
  input  logic        core_clk,
  output logic        fft_valid  [4],
  output logic [11:0] fft_i      [4],
  output logic [11:0] fft_q      [4],
  output logic [9:0]  fft_tone   [4],
  output logic [1:0]  fft_symbol [4]
);

  import ndps_tb_pkg::*;

  beat_t       pending [4][$];
  beat_t       current [4];
  bit          loaded  [4]   = '{0, 0, 0, 0};
  int unsigned junk          = 32'h2545_F491;

  initial
    for (int a = 0; a < 4; a++) begin
      fft_valid[a]  = 0;
      fft_i[a]      = 0;
      fft_q[a]      = 0;
      fft_tone[a]   = 0;
      fft_symbol[a] = 0;
    end

  // --------------------------------------------------------------------------
  // Queue access
  // --------------------------------------------------------------------------
  function automatic void send(int antenna, beat_list_t beats);
    foreach (beats[k])
      pending[antenna].push_back(beats[k]);
  endfunction

  function automatic bit idle();
    for (int a = 0; a < 4; a++)
      if (loaded[a] || pending[a].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void flush();
    for (int a = 0; a < 4; a++) begin
      pending[a].delete();
      loaded[a] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------
  // Idle cycles carry random tone, symbol and sample values, so that a beat
  // is recognised by fft_valid alone.
  always @(posedge core_clk)
    for (int a = 0; a < 4; a++) begin
      if (!loaded[a] && pending[a].size() != 0) begin
        current[a] = pending[a].pop_front();
        loaded[a]  = 1;
      end
      junk ^= junk << 13;
      junk ^= junk >> 17;
      junk ^= junk << 5;
      if (loaded[a] && current[a].gap == 0) begin
        fft_valid[a]  <= 1;
        fft_symbol[a] <= 2'(current[a].symbol);
        fft_tone[a]   <= 10'(current[a].tone);
        fft_i[a]      <= 12'(current[a].i);
        fft_q[a]      <= 12'(current[a].q);
        loaded[a]      = 0;
      end else begin
        fft_valid[a]  <= 0;
        fft_symbol[a] <= junk[1:0];
        fft_tone[a]   <= junk[11:2];
        fft_i[a]      <= junk[23:12];
        fft_q[a]      <= {junk[31:24], junk[3:0]};
        if (loaded[a])
          current[a].gap--;
      end
    end

endmodule
