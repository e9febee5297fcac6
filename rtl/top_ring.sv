// ============================================================================
// top_ring.sv
// Ring node, handshake and register file
// ============================================================================

module top_ring
  import ndps_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,

  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  output logic                  control_job_order,
  output logic [FRACTION_W-1:0] fraction,
  output logic [TONE_W-1:0]     tone_first,
  output logic [TONE_W-1:0]     tone_last,
  output logic [15:0]           timeout,

  input  logic [15:0]           status,
  input  logic [15:0]           ndp_count,
  input  logic [15:0]           lost_count,
  input  logic [15:0]           report_count
);

  // ring_clk side
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;

  // core_clk side
  logic        access_ack;
  logic [15:0] access_rdata;
  logic        core_ready;

  top_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .core_ready     (core_ready)
  );

  top_regfile u_regfile (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .core_ready        (core_ready),
    .control_job_order (control_job_order),
    .fraction          (fraction),
    .tone_first        (tone_first),
    .tone_last         (tone_last),
    .timeout           (timeout),
    .status            (status),
    .ndp_count         (ndp_count),
    .lost_count        (lost_count),
    .report_count      (report_count)
  );

endmodule
