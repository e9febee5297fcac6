// ============================================================================
// top_regfile.sv
// Register file and core side of the ring handshake
// ============================================================================

module top_regfile
  import ndps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  access_req,
  input  logic                  access_write,
  input  logic [7:0]            access_addr,
  input  logic [15:0]           access_wdata,
  output logic                  access_ack,
  output logic [15:0]           access_rdata,
  output logic                  core_ready,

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

  // ------------------------------------------------------------------ handshake
  logic req_sync;
  logic armed;
  logic access;

  ndps_sync u_req_sync (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (req_sync)
  );

  // After a core reset a request is taken only once it has been seen low,
  // so a write accepted before the reset is never repeated after it.
  assign access = armed & req_sync & ~access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      armed      <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!req_sync)
        armed <= 1'b1;
      if (access)
        access_ack <= 1'b1;
      else if (!req_sync)
        access_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ writes
  logic       write;
  logic [4:0] write_reg;
  logic [4:0] reg_clk;

  assign write = access & access_write;

  assign write_reg[0] = write & (access_addr == REG_CONTROL);
  assign write_reg[1] = write & (access_addr == REG_FRACTION);
  assign write_reg[2] = write & (access_addr == REG_TONE_FIRST);
  assign write_reg[3] = write & (access_addr == REG_TONE_LAST);
  assign write_reg[4] = write & (access_addr == REG_TIMEOUT);

  for (genvar r = 0; r < 5; r++) begin : g_gate
    ndps_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_reg[r]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (reg_clk[r])
    );
  end

  always_ff @(posedge reg_clk[0]) begin
    if (!rst_n)
      control_job_order <= 1'b0;
    else
      control_job_order <= access_wdata[0];
  end

  always_ff @(posedge reg_clk[1]) begin
    if (!rst_n)
      fraction <= FRACTION_RESET[FRACTION_W-1:0];
    else
      fraction <= access_wdata[FRACTION_W-1:0];
  end

  always_ff @(posedge reg_clk[2]) begin
    if (!rst_n)
      tone_first <= TONE_FIRST_RESET[TONE_W-1:0];
    else
      tone_first <= access_wdata[TONE_W-1:0];
  end

  always_ff @(posedge reg_clk[3]) begin
    if (!rst_n)
      tone_last <= TONE_LAST_RESET[TONE_W-1:0];
    else
      tone_last <= access_wdata[TONE_W-1:0];
  end

  always_ff @(posedge reg_clk[4]) begin
    if (!rst_n)
      timeout <= TIMEOUT_RESET;
    else
      timeout <= access_wdata;
  end

  // ------------------------------------------------------------------ reads
  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_addr)
      REG_ID:           read_value = ID_VALUE;
      REG_CONTROL:      read_value = 16'(control_job_order);
      REG_FRACTION:     read_value = 16'(fraction);
      REG_TONE_FIRST:   read_value = 16'(tone_first);
      REG_TONE_LAST:    read_value = 16'(tone_last);
      REG_TIMEOUT:      read_value = timeout;
      REG_STATUS:       read_value = status;
      REG_NDP_COUNT:    read_value = ndp_count;
      REG_LOST_COUNT:   read_value = lost_count;
      REG_REPORT_COUNT: read_value = report_count;
      default:          read_value = '0;
    endcase
  end

  // The read data is held through a core reset, because the ring side may
  // still be sampling it when the reset arrives.
  ndps_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access & ~access_write),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

endmodule
