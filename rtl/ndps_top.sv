// ============================================================================
// ndps_top.sv
// Top level of the NDP separator
// ============================================================================

module ndps_top
  import ndps_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        fft0_valid,
  input  logic [11:0] fft0_i,
  input  logic [11:0] fft0_q,
  input  logic [9:0]  fft0_tone,
  input  logic [1:0]  fft0_symbol,

  input  logic        fft1_valid,
  input  logic [11:0] fft1_i,
  input  logic [11:0] fft1_q,
  input  logic [9:0]  fft1_tone,
  input  logic [1:0]  fft1_symbol,

  input  logic        fft2_valid,
  input  logic [11:0] fft2_i,
  input  logic [11:0] fft2_q,
  input  logic [9:0]  fft2_tone,
  input  logic [1:0]  fft2_symbol,

  input  logic        fft3_valid,
  input  logic [11:0] fft3_i,
  input  logic [11:0] fft3_q,
  input  logic [9:0]  fft3_tone,
  input  logic [1:0]  fft3_symbol,

  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ------------------------------------------------------------------ resets
  logic [3:0] slice_rst_n;
  logic       search_rst_n;
  logic       top_rst_n;
  logic       ring_node_rst_n;

  top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_rst_n     (slice_rst_n),
    .search_rst_n    (search_rst_n),
    .top_rst_n       (top_rst_n),
    .ring_node_rst_n (ring_node_rst_n)
  );

  // ------------------------------------------------------------------ slice nets
  logic [BANKS-1:0]                 rd_req_valid;
  logic [BANKS-1:0][7:0]            rd_req_addr;
  logic [BANKS-1:0][1:0]            rd_req_code;
  logic [BANKS-1:0][31:0]           rd_data;
  logic [2:0]                       coarse_sel;
  logic [ANTENNAS-1:0][DELAY_W-1:0] coarse_delay;
  logic                             cfg_release;
  logic [15:0]                      cfg_timeout;
  logic [ANTENNAS-1:0]              status_active;
  logic [ANTENNAS-1:0]              status_finished;
  logic [ANTENNAS-1:0]              status_order_error;
  logic [ANTENNAS-1:0]              status_tracking;
  logic [ANTENNAS-1:0]              status_capture_start;
  logic [ANTENNAS-1:0]              status_lost;
  logic [ANTENNAS-1:0]              status_pending;

  ndps_slice u_slice0 (
    .core_clk             (core_clk),
    .core_rst_n           (slice_rst_n[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[2:0]),
    .scan_out             (scan_out[2:0]),
    .fft_valid            (fft0_valid),
    .fft_i                (fft0_i),
    .fft_q                (fft0_q),
    .fft_tone             (fft0_tone),
    .fft_symbol           (fft0_symbol),
    .rd_req_valid         (rd_req_valid[3:0]),
    .rd_req_addr          (rd_req_addr[3:0]),
    .rd_req_code          (rd_req_code[3:0]),
    .rd_data              (rd_data[3:0]),
    .coarse_sel           (coarse_sel),
    .coarse_delay         (coarse_delay[0]),
    .cfg_release          (cfg_release),
    .cfg_timeout          (cfg_timeout),
    .status_active        (status_active[0]),
    .status_finished      (status_finished[0]),
    .status_order_error   (status_order_error[0]),
    .status_tracking      (status_tracking[0]),
    .status_capture_start (status_capture_start[0]),
    .status_lost          (status_lost[0]),
    .status_pending       (status_pending[0])
  );

  ndps_slice u_slice1 (
    .core_clk             (core_clk),
    .core_rst_n           (slice_rst_n[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:3]),
    .scan_out             (scan_out[5:3]),
    .fft_valid            (fft1_valid),
    .fft_i                (fft1_i),
    .fft_q                (fft1_q),
    .fft_tone             (fft1_tone),
    .fft_symbol           (fft1_symbol),
    .rd_req_valid         (rd_req_valid[7:4]),
    .rd_req_addr          (rd_req_addr[7:4]),
    .rd_req_code          (rd_req_code[7:4]),
    .rd_data              (rd_data[7:4]),
    .coarse_sel           (coarse_sel),
    .coarse_delay         (coarse_delay[1]),
    .cfg_release          (cfg_release),
    .cfg_timeout          (cfg_timeout),
    .status_active        (status_active[1]),
    .status_finished      (status_finished[1]),
    .status_order_error   (status_order_error[1]),
    .status_tracking      (status_tracking[1]),
    .status_capture_start (status_capture_start[1]),
    .status_lost          (status_lost[1]),
    .status_pending       (status_pending[1])
  );

  ndps_slice u_slice2 (
    .core_clk             (core_clk),
    .core_rst_n           (slice_rst_n[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[8:6]),
    .scan_out             (scan_out[8:6]),
    .fft_valid            (fft2_valid),
    .fft_i                (fft2_i),
    .fft_q                (fft2_q),
    .fft_tone             (fft2_tone),
    .fft_symbol           (fft2_symbol),
    .rd_req_valid         (rd_req_valid[11:8]),
    .rd_req_addr          (rd_req_addr[11:8]),
    .rd_req_code          (rd_req_code[11:8]),
    .rd_data              (rd_data[11:8]),
    .coarse_sel           (coarse_sel),
    .coarse_delay         (coarse_delay[2]),
    .cfg_release          (cfg_release),
    .cfg_timeout          (cfg_timeout),
    .status_active        (status_active[2]),
    .status_finished      (status_finished[2]),
    .status_order_error   (status_order_error[2]),
    .status_tracking      (status_tracking[2]),
    .status_capture_start (status_capture_start[2]),
    .status_lost          (status_lost[2]),
    .status_pending       (status_pending[2])
  );

  ndps_slice u_slice3 (
    .core_clk             (core_clk),
    .core_rst_n           (slice_rst_n[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:9]),
    .scan_out             (scan_out[11:9]),
    .fft_valid            (fft3_valid),
    .fft_i                (fft3_i),
    .fft_q                (fft3_q),
    .fft_tone             (fft3_tone),
    .fft_symbol           (fft3_symbol),
    .rd_req_valid         (rd_req_valid[15:12]),
    .rd_req_addr          (rd_req_addr[15:12]),
    .rd_req_code          (rd_req_code[15:12]),
    .rd_data              (rd_data[15:12]),
    .coarse_sel           (coarse_sel),
    .coarse_delay         (coarse_delay[3]),
    .cfg_release          (cfg_release),
    .cfg_timeout          (cfg_timeout),
    .status_active        (status_active[3]),
    .status_finished      (status_finished[3]),
    .status_order_error   (status_order_error[3]),
    .status_tracking      (status_tracking[3]),
    .status_capture_start (status_capture_start[3]),
    .status_lost          (status_lost[3]),
    .status_pending       (status_pending[3])
  );

  // ------------------------------------------------------------------ search partition
  logic [ENGINES-1:0]        est_valid;
  logic [ENGINES-1:0][31:0]  est_data;
  logic [ENGINES-1:0]        est_first;
  logic [ENGINES-1:0]        est_last;
  logic                      job_valid;
  logic [2:0]                job_engine;
  logic [4:0]                job_id;
  logic [DELAY_W-1:0]        job_coarse;
  logic [ENGINES-1:0]        job_ready;
  logic                      result_valid;
  logic                      result_ready;
  logic [4:0]                result_id;
  logic [3:0]                result_bin;
  logic [POWER_W-1:0]        result_peak;
  logic                      result_nopath;
  logic [FRACTION_W-1:0]     cfg_fraction;
  logic [TONE_W-1:0]         cfg_tone_first;

  ndps_search u_search (
    .core_clk       (core_clk),
    .core_rst_n     (search_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_first      (est_first),
    .est_last       (est_last),
    .job_valid      (job_valid),
    .job_engine     (job_engine),
    .job_id         (job_id),
    .job_coarse     (job_coarse),
    .job_ready      (job_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_id      (result_id),
    .result_bin     (result_bin),
    .result_peak    (result_peak),
    .result_nopath  (result_nopath),
    .cfg_fraction   (cfg_fraction),
    .cfg_tone_first (cfg_tone_first)
  );

  // Scan is inserted after synthesis. Chain 14 takes the core_clk logic of
  // the top and chain 15 its ring_clk logic.
  assign scan_out[15:14] = 2'b00;

  // ------------------------------------------------------------------ registers
  logic                  control_job_order;
  logic [FRACTION_W-1:0] fraction;
  logic [TONE_W-1:0]     tone_first;
  logic [TONE_W-1:0]     tone_last;
  logic [15:0]           status;
  logic [15:0]           ndp_count;
  logic [15:0]           lost_count;
  logic [15:0]           report_count;

  top_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_node_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .test_mode         (test_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .control_job_order (control_job_order),
    .fraction          (fraction),
    .tone_first        (tone_first),
    .tone_last         (tone_last),
    .timeout           (cfg_timeout),
    .status            (status),
    .ndp_count         (ndp_count),
    .lost_count        (lost_count),
    .report_count      (report_count)
  );

  // ------------------------------------------------------------------ jobs
  logic [TONE_W-1:0]   cfg_tone_last;
  logic [ENGINES-1:0]  slot_free;
  logic                load_valid;
  logic [2:0]          load_engine;
  logic [4:0]          load_id;
  logic [ANTENNAS-1:0] slice_active;
  logic [ENGINES-1:0]  read_done;
  logic [4:0]          lookup_id;
  logic [DELAY_W-1:0]  lookup_coarse;
  logic                lookup_overrun;
  logic                flag_order_error;
  logic                flag_lost;
  logic                flag_parity;
  logic                report_taken;

  top_jobs u_jobs (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .test_mode            (test_mode),
    .status_active        (status_active),
    .status_finished      (status_finished),
    .status_order_error   (status_order_error),
    .status_tracking      (status_tracking),
    .status_capture_start (status_capture_start),
    .status_lost          (status_lost),
    .status_pending       (status_pending),
    .coarse_delay         (coarse_delay),
    .coarse_sel           (coarse_sel),
    .cfg_release          (cfg_release),
    .control_job_order    (control_job_order),
    .fraction             (fraction),
    .tone_first           (tone_first),
    .tone_last            (tone_last),
    .cfg_fraction         (cfg_fraction),
    .cfg_tone_first       (cfg_tone_first),
    .cfg_tone_last        (cfg_tone_last),
    .job_ready            (job_ready),
    .job_valid            (job_valid),
    .job_engine           (job_engine),
    .job_id               (job_id),
    .job_coarse           (job_coarse),
    .slot_free            (slot_free),
    .load_valid           (load_valid),
    .load_engine          (load_engine),
    .load_id              (load_id),
    .slice_active         (slice_active),
    .read_done            (read_done),
    .lookup_id            (lookup_id),
    .lookup_coarse        (lookup_coarse),
    .lookup_overrun       (lookup_overrun),
    .flag_order_error     (flag_order_error),
    .flag_lost            (flag_lost),
    .flag_parity          (flag_parity),
    .report_taken         (report_taken),
    .status               (status),
    .ndp_count            (ndp_count),
    .lost_count           (lost_count)
  );

  // ------------------------------------------------------------------ allocator
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [ENGINES-1:0]            engine_grant;
  logic [ENGINES-1:0][7:0]       engine_addr;
  logic [ENGINES-1:0][1:0]       engine_code;
  logic [ENGINES-1:0][3:0]       engine_bank;
  logic [ENGINES-1:0]            engine_first;
  logic [ENGINES-1:0]            engine_last;
  logic [ENGINES-1:0]            engine_final;

  top_alloc u_alloc (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .tone_first   (cfg_tone_first),
    .tone_last    (cfg_tone_last),
    .load_valid   (load_valid),
    .load_engine  (load_engine),
    .load_id      (load_id),
    .slot_free    (slot_free),
    .slice_active (slice_active),
    .bank_grant   (bank_grant),
    .engine_grant (engine_grant),
    .engine_addr  (engine_addr),
    .engine_code  (engine_code),
    .engine_bank  (engine_bank),
    .engine_first (engine_first),
    .engine_last  (engine_last),
    .engine_final (engine_final)
  );

  // ------------------------------------------------------------------ crossbar
  top_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .bank_grant   (bank_grant),
    .engine_grant (engine_grant),
    .engine_addr  (engine_addr),
    .engine_code  (engine_code),
    .engine_bank  (engine_bank),
    .engine_first (engine_first),
    .engine_last  (engine_last),
    .engine_final (engine_final),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_code  (rd_req_code),
    .rd_data      (rd_data),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_first    (est_first),
    .est_last     (est_last),
    .read_done    (read_done)
  );

  // ------------------------------------------------------------------ reports
  top_report u_report (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .test_mode        (test_mode),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_id        (result_id),
    .result_bin       (result_bin),
    .result_peak      (result_peak),
    .result_nopath    (result_nopath),
    .lookup_id        (lookup_id),
    .lookup_coarse    (lookup_coarse),
    .lookup_overrun   (lookup_overrun),
    .flag_order_error (flag_order_error),
    .flag_lost        (flag_lost),
    .flag_parity      (flag_parity),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_ready     (report_ready),
    .report_taken     (report_taken),
    .report_count     (report_count)
  );

endmodule
