// ============================================================================
// ndps_search.sv
// Search partition: engines, profile, first path, results
// ============================================================================

module ndps_search
  import ndps_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out,

  // estimates
  input  logic [ENGINES-1:0]                  est_valid,
  input  logic [ENGINES-1:0][2*EST_W-1:0]     est_data,
  input  logic [ENGINES-1:0]                  est_first,
  input  logic [ENGINES-1:0]                  est_last,

  // jobs
  input  logic                                job_valid,
  input  logic [2:0]                          job_engine,
  input  logic [4:0]                          job_id,
  input  logic [DELAY_W-1:0]                  job_coarse,
  output logic [ENGINES-1:0]                  job_ready,

  // results
  output logic                                result_valid,
  input  logic                                result_ready,
  output logic [4:0]                          result_id,
  output logic [3:0]                          result_bin,
  output logic [POWER_W-1:0]                  result_peak,
  output logic                                result_nopath,

  // configuration of the running search
  input  logic [FRACTION_W-1:0]               cfg_fraction,
  input  logic [TONE_W-1:0]                   cfg_tone_first
);

  localparam int B = BINS_PER_SWEEP;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched at scan insertion.
  assign scan_out = 2'b00;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The pin register is followed by one register for each unit, so that the
  // reset reaches the engines at both edges in one cycle.
  localparam int UNITS = ENGINES + 4;

  logic             pin_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  always_ff @(posedge core_clk) begin
    pin_rst_n  <= core_rst_n;
    unit_rst_n <= {UNITS{pin_rst_n}};
  end

  logic dispatch_rst_n;
  logic profile_rst_n;
  logic firstpath_rst_n;
  logic result_rst_n;

  assign dispatch_rst_n  = unit_rst_n[ENGINES];
  assign profile_rst_n   = unit_rst_n[ENGINES+1];
  assign firstpath_rst_n = unit_rst_n[ENGINES+2];
  assign result_rst_n    = unit_rst_n[ENGINES+3];

  // --------------------------------------------------------------------------
  // Job dispatch
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]         slot_full;
  logic [ENGINES-1:0]         slot_load;
  logic [4:0]                 slot_id;
  logic [B-1:0][9:0]          slot_delay;
  logic [B-1:0][10:0]         slot_phase;
  logic [1:0][TONE_W-1:0]     group_tone;
  logic [FRACTION_W-1:0]      fraction;

  search_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (dispatch_rst_n),
    .job_valid      (job_valid),
    .job_engine     (job_engine),
    .job_id         (job_id),
    .job_coarse     (job_coarse),
    .job_ready      (job_ready),
    .cfg_fraction   (cfg_fraction),
    .cfg_tone_first (cfg_tone_first),
    .slot_full      (slot_full),
    .slot_load      (slot_load),
    .slot_id        (slot_id),
    .slot_delay     (slot_delay),
    .slot_phase     (slot_phase),
    .group_tone     (group_tone),
    .fraction       (fraction)
  );

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]                 write_valid;
  logic [ENGINES-1:0][4:0]            write_id;
  logic [ENGINES-1:0][3:0]            write_bin;
  logic [ENGINES-1:0][B-1:0][19:0]    write_real;
  logic [ENGINES-1:0][B-1:0][19:0]    write_imag;
  logic [ENGINES-1:0]                 write_grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    search_engine u_engine (
      .clk           (core_clk),
      .rst_n         (unit_rst_n[e]),
      .test_mode     (test_mode),
      .est_valid     (est_valid[e]),
      .est_data      (est_data[e]),
      .est_first     (est_first[e]),
      .est_last      (est_last[e]),
      .slot_load     (slot_load[e]),
      .slot_id_in    (slot_id),
      .slot_delay_in (slot_delay),
      .slot_phase_in (slot_phase),
      .slot_full     (slot_full[e]),
      .group_tone    (group_tone[e%2]),
      .write_valid   (write_valid[e]),
      .write_id      (write_id[e]),
      .write_bin     (write_bin[e]),
      .write_real    (write_real[e]),
      .write_imag    (write_imag[e]),
      .write_grant   (write_grant[e])
    );
  end

  // --------------------------------------------------------------------------
  // Profile
  // --------------------------------------------------------------------------

  logic                        done_valid;
  logic [4:0]                  done_id;
  logic                        read_request;
  logic [7:0]                  read_address;
  logic                        read_accept;
  logic                        read_valid;
  logic [1:0][POWER_W-1:0]     read_power;

  search_profile u_profile (
    .clk          (core_clk),
    .rst_n        (profile_rst_n),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .write_id     (write_id),
    .write_bin    (write_bin),
    .write_real   (write_real),
    .write_imag   (write_imag),
    .write_grant  (write_grant),
    .done_valid   (done_valid),
    .done_id      (done_id),
    .read_request (read_request),
    .read_address (read_address),
    .read_accept  (read_accept),
    .read_valid   (read_valid),
    .read_power   (read_power)
  );

  // --------------------------------------------------------------------------
  // First path
  // --------------------------------------------------------------------------

  logic                 path_valid;
  logic [4:0]           path_id;
  logic [3:0]           path_bin;
  logic [POWER_W-1:0]   path_peak;
  logic                 path_nopath;
  logic                 path_ready;

  search_firstpath u_firstpath (
    .clk           (core_clk),
    .rst_n         (firstpath_rst_n),
    .test_mode     (test_mode),
    .fraction      (fraction),
    .done_valid    (done_valid),
    .done_id       (done_id),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_accept   (read_accept),
    .read_valid    (read_valid),
    .read_power    (read_power),
    .result_valid  (path_valid),
    .result_id     (path_id),
    .result_bin    (path_bin),
    .result_peak   (path_peak),
    .result_nopath (path_nopath),
    .result_ready  (path_ready)
  );

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  search_result u_result (
    .clk           (core_clk),
    .rst_n         (result_rst_n),
    .test_mode     (test_mode),
    .in_valid      (path_valid),
    .in_id         (path_id),
    .in_bin        (path_bin),
    .in_peak       (path_peak),
    .in_nopath     (path_nopath),
    .in_ready      (path_ready),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_id     (result_id),
    .result_bin    (result_bin),
    .result_peak   (result_peak),
    .result_nopath (result_nopath)
  );

endmodule
