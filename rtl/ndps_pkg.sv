// ============================================================================
// ndps_pkg.sv
// Shared sizes and constants of the NDP separator
// ============================================================================

package ndps_pkg;

  // delay bins per sweep (b)
  localparam int BINS_PER_SWEEP = 1;
  localparam int BINS_PER_JOB   = 16;
  localparam int SWEEPS_PER_JOB = BINS_PER_JOB / BINS_PER_SWEEP;

  // array sizes
  localparam int ANTENNAS = 4;
  localparam int ENGINES  = 8;
  localparam int USERS    = 8;
  localparam int JOBS     = 32;
  localparam int BANKS    = 16;

  // field widths
  localparam int SAMPLE_W   = 12;
  localparam int EST_W      = 16;
  localparam int TONE_W     = 10;
  localparam int DELAY_W    = 10;
  localparam int POWER_W    = 40;
  localparam int FRACTION_W = 9;

  // register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_FRACTION     = 8'h02;
  localparam logic [7:0] REG_TONE_FIRST   = 8'h03;
  localparam logic [7:0] REG_TONE_LAST    = 8'h04;
  localparam logic [7:0] REG_TIMEOUT      = 8'h05;
  localparam logic [7:0] REG_STATUS       = 8'h06;
  localparam logic [7:0] REG_NDP_COUNT    = 8'h07;
  localparam logic [7:0] REG_LOST_COUNT   = 8'h08;
  localparam logic [7:0] REG_REPORT_COUNT = 8'h09;

  // register reset values
  localparam logic [15:0] ID_VALUE         = 16'h4E44;
  localparam logic [15:0] FRACTION_RESET   = 16'd128;
  localparam logic [15:0] TONE_FIRST_RESET = 16'd524;
  localparam logic [15:0] TONE_LAST_RESET  = 16'd500;
  localparam logic [15:0] TIMEOUT_RESET    = 16'd1024;

endpackage
