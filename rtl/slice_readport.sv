// ============================================================================
// slice_readport.sv
// Search read port and coarse delay port
// ============================================================================

module slice_readport (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic [3:0]          rd_req_valid,
  input  logic [3:0][7:0]     rd_req_addr,
  input  logic [3:0][1:0]     rd_req_code,
  output logic [3:0][31:0]    rd_data,

  input  logic [2:0]          coarse_sel,
  output logic [9:0]          coarse_delay,

  output logic [3:0]          search_read,
  output logic [3:0][7:0]     search_address,
  input  logic [3:0][127:0]   bank_data,

  input  logic                estimate_valid,
  input  logic [9:0]          estimate_tone,
  input  logic [1:0]          estimate_symbol,

  input  logic [7:0][9:0]     delays
);

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic [3:0]      request_valid;
  logic [3:0][7:0] request_address;
  logic [3:0][1:0] request_code;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 4'd0;
    else
      request_valid <= rd_req_valid;
  end

  always_ff @(posedge clk) begin
    request_address <= rd_req_addr;
    request_code    <= rd_req_code;
  end

  assign search_read    = request_valid;
  assign search_address = request_address;

  // ==========================================================================
  // Written extent
  // ==========================================================================
  // A capture that ends during symbol 0 leaves the tones after its last beat
  // holding an older NDP. They must read as zero, so the slice keeps the
  // number of tones written since the capture started (0 after reset).
  logic [10:0] extent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      extent <= 11'd0;
    else if (estimate_valid && estimate_symbol == 2'd0)
      extent <= {1'b0, estimate_tone} + 11'd1;
    else if (estimate_valid)
      extent <= 11'd1024;
  end

  // ==========================================================================
  // Field select
  // ==========================================================================
  logic [3:0][3:0] field;
  logic [3:0]      field_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      field_valid <= 4'd0;
    else
      field_valid <= request_valid;
  end

  for (genvar b = 0; b < 4; b++) begin : g_field
    logic [10:0] tone;
    logic        written;

    assign tone    = {1'b0, request_address[b], 2'(b)};
    assign written = tone < extent;

    always_ff @(posedge clk) begin
      field[b] <= {4{written}} & (4'd1 << request_code[b]);
    end
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0][31:0] word;
    logic [3:0]       select;
    logic [31:0]      selected;
    logic [31:0]      data;
    logic             clk_data;

    assign word   = bank_data[b];
    assign select = field[b];

    always_comb begin
      selected = 32'd0;
      for (int c = 0; c < 4; c++)
        selected = selected | ({32{select[c]}} & word[c]);
    end

    ndps_clock_gate u_gate_data (
      .clk       (clk),
      .enable    (field_valid[b]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (clk_data)
    );

    always_ff @(posedge clk_data) begin
      data <= selected;
    end

    assign rd_data[b] = data;
  end

  // ==========================================================================
  // Coarse delay
  // ==========================================================================
  logic [2:0] user;

  always_ff @(posedge clk) begin
    user         <= coarse_sel;
    coarse_delay <= delays[user];
  end

endmodule
