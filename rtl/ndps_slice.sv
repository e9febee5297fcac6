// ============================================================================
// ndps_slice.sv
// Antenna slice of the NDP separator
// ============================================================================

module ndps_slice (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [2:0]        scan_in,
  output logic [2:0]        scan_out,
  input  logic              fft_valid,
  input  logic [11:0]       fft_i,
  input  logic [11:0]       fft_q,
  input  logic [9:0]        fft_tone,
  input  logic [1:0]        fft_symbol,
  input  logic [3:0]        rd_req_valid,
  input  logic [3:0][7:0]   rd_req_addr,
  input  logic [3:0][1:0]   rd_req_code,
  output logic [3:0][31:0]  rd_data,
  input  logic [2:0]        coarse_sel,
  output logic [9:0]        coarse_delay,
  input  logic              cfg_release,
  input  logic [15:0]       cfg_timeout,
  output logic              status_active,
  output logic              status_finished,
  output logic              status_order_error,
  output logic              status_tracking,
  output logic              status_capture_start,
  output logic              status_lost,
  output logic              status_pending
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 3'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic              rst_n;
  logic [15:0]       timeout;
  logic              release_capture;

  logic              beat_valid;
  logic [9:0]        beat_tone;
  logic [1:0]        beat_symbol;
  logic [11:0]       beat_i;
  logic [11:0]       beat_q;
  logic              beat_zero;
  logic              beat_negative;

  logic              capture_start;
  logic              capture_end;
  logic              capture_error;
  logic              ndp_lost;
  logic              capture_next;
  logic              tracking_next;
  logic              pending_early;
  logic              beat_cancel;

  logic [3:0]        bank_read;
  logic [7:0]        read_address;
  logic [3:0]        bank_write;
  logic [7:0]        write_address;
  logic [127:0]      write_data;
  logic [3:0]        search_read;
  logic [3:0][7:0]   search_address;
  logic [3:0][127:0] bank_data;

  logic              estimate_valid;
  logic [9:0]        estimate_tone;
  logic [1:0]        estimate_symbol;
  logic              estimate_end;

  logic [7:0][9:0]   delays;
  logic              delays_done;

  // ==========================================================================
  // Units
  // ==========================================================================
  slice_control u_control (
    .clk                  (core_clk),
    .core_rst_n           (core_rst_n),
    .rst_n                (rst_n),
    .cfg_release          (cfg_release),
    .cfg_timeout          (cfg_timeout),
    .timeout              (timeout),
    .release_capture      (release_capture),
    .capture_start        (capture_start),
    .capture_end          (capture_end),
    .capture_error        (capture_error),
    .ndp_lost             (ndp_lost),
    .capture_next         (capture_next),
    .tracking_next        (tracking_next),
    .delays_done          (delays_done),
    .pending_early        (pending_early),
    .status_active        (status_active),
    .status_finished      (status_finished),
    .status_order_error   (status_order_error),
    .status_tracking      (status_tracking),
    .status_capture_start (status_capture_start),
    .status_lost          (status_lost),
    .status_pending       (status_pending)
  );

  slice_input u_input (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .fft_valid       (fft_valid),
    .fft_i           (fft_i),
    .fft_q           (fft_q),
    .fft_tone        (fft_tone),
    .fft_symbol      (fft_symbol),
    .timeout         (timeout),
    .release_capture (release_capture),
    .finished        (status_finished),
    .beat_valid      (beat_valid),
    .beat_tone       (beat_tone),
    .beat_symbol     (beat_symbol),
    .beat_i          (beat_i),
    .beat_q          (beat_q),
    .beat_zero       (beat_zero),
    .beat_negative   (beat_negative),
    .capture_start   (capture_start),
    .capture_end     (capture_end),
    .capture_error   (capture_error),
    .ndp_lost        (ndp_lost),
    .capture_next    (capture_next),
    .tracking_next   (tracking_next),
    .pending_early   (pending_early),
    .beat_cancel     (beat_cancel)
  );

  slice_despread u_despread (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_tone       (beat_tone),
    .beat_symbol     (beat_symbol),
    .beat_i          (beat_i),
    .beat_q          (beat_q),
    .beat_zero       (beat_zero),
    .beat_negative   (beat_negative),
    .capture_end     (capture_end),
    .beat_cancel     (beat_cancel),
    .bank_read       (bank_read),
    .read_address    (read_address),
    .bank_data       (bank_data),
    .bank_write      (bank_write),
    .write_address   (write_address),
    .write_data      (write_data),
    .estimate_valid  (estimate_valid),
    .estimate_tone   (estimate_tone),
    .estimate_symbol (estimate_symbol),
    .estimate_end    (estimate_end)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    slice_bank u_bank (
      .clk            (core_clk),
      .despread_read  (bank_read[b]),
      .read_address   (read_address),
      .despread_write (bank_write[b]),
      .write_address  (write_address),
      .write_data     (write_data),
      .search_read    (search_read[b]),
      .search_address (search_address[b]),
      .read_data      (bank_data[b])
    );
  end

  slice_coarse u_coarse (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .estimate_valid  (estimate_valid),
    .estimate_tone   (estimate_tone),
    .estimate_symbol (estimate_symbol),
    .estimate_end    (estimate_end),
    .estimates       (write_data),
    .delays          (delays),
    .delays_done     (delays_done)
  );

  slice_readport u_readport (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rd_req_valid    (rd_req_valid),
    .rd_req_addr     (rd_req_addr),
    .rd_req_code     (rd_req_code),
    .rd_data         (rd_data),
    .coarse_sel      (coarse_sel),
    .coarse_delay    (coarse_delay),
    .search_read     (search_read),
    .search_address  (search_address),
    .bank_data       (bank_data),
    .estimate_valid  (estimate_valid),
    .estimate_tone   (estimate_tone),
    .estimate_symbol (estimate_symbol),
    .delays          (delays)
  );

endmodule
