// ============================================================================
// top_xbar.sv
// Bank request fan-out and read return crossbar
// ============================================================================

module top_xbar
  import ndps_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS-1:0][ENGINES-1:0] bank_grant,
  input  logic [ENGINES-1:0]            engine_grant,
  input  logic [ENGINES-1:0][7:0]       engine_addr,
  input  logic [ENGINES-1:0][1:0]       engine_code,
  input  logic [ENGINES-1:0][3:0]       engine_bank,
  input  logic [ENGINES-1:0]            engine_first,
  input  logic [ENGINES-1:0]            engine_last,
  input  logic [ENGINES-1:0]            engine_final,

  output logic [BANKS-1:0]              rd_req_valid,
  output logic [BANKS-1:0][7:0]         rd_req_addr,
  output logic [BANKS-1:0][1:0]         rd_req_code,
  input  logic [BANKS-1:0][31:0]        rd_data,

  output logic [ENGINES-1:0]            est_valid,
  output logic [ENGINES-1:0][31:0]      est_data,
  output logic [ENGINES-1:0]            est_first,
  output logic [ENGINES-1:0]            est_last,

  output logic [ENGINES-1:0]            read_done
);

  // A request registered here at edge n is registered by the slice at
  // n + 1, and its data is sampled here at n + 4.
  localparam int RETURN_DELAY = 4;

  // ------------------------------------------------------------------ requests
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0] select_addr;
    logic [1:0] select_code;

    always_comb begin
      select_addr = '0;
      select_code = '0;
      for (int e = 0; e < ENGINES; e++) begin
        select_addr = select_addr | ({8{bank_grant[b][e]}} & engine_addr[e]);
        select_code = select_code | ({2{bank_grant[b][e]}} & engine_code[e]);
      end
    end

    always_ff @(posedge clk) begin
      rd_req_addr[b] <= select_addr;
      rd_req_code[b] <= select_code;

      if (!rst_n)
        rd_req_valid[b] <= 1'b0;
      else
        rd_req_valid[b] <= |bank_grant[b];
    end
  end

  // ------------------------------------------------------------------ return
  logic [31:0] bank_data [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_data[b] <= rd_data[b];
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // grant carried to the sampling of its read data
    // The bank number's last stage is held once for each half, so that
    // each copy drives the selects of its own half only and no select
    // crosses the search partition (the single register's fan-out spanned
    // both halves, 120 um apart).
    logic [3:0] line_bank  [RETURN_DELAY];
    logic       line_valid [RETURN_DELAY+1];
    logic       line_first [RETURN_DELAY+1];
    logic       line_last  [RETURN_DELAY+1];
    logic       line_final [RETURN_DELAY+1];
    logic [2:0] bank_west;
    logic [3:0] bank_east;

    always_ff @(posedge clk) begin
      line_bank[0] <= engine_bank[e];
      for (int s = 1; s < RETURN_DELAY; s++)
        line_bank[s] <= line_bank[s-1];
      bank_west <= line_bank[RETURN_DELAY-1][2:0];
      bank_east <= line_bank[RETURN_DELAY-1];

      if (!rst_n) begin
        for (int s = 0; s <= RETURN_DELAY; s++) begin
          line_valid[s] <= 1'b0;
          line_first[s] <= 1'b0;
          line_last[s]  <= 1'b0;
          line_final[s] <= 1'b0;
        end
      end else begin
        line_valid[0] <= engine_grant[e];
        line_first[0] <= engine_grant[e] & engine_first[e];
        line_last[0]  <= engine_grant[e] & engine_last[e];
        line_final[0] <= engine_grant[e] & engine_final[e];
        for (int s = 1; s <= RETURN_DELAY; s++) begin
          line_valid[s] <= line_valid[s-1];
          line_first[s] <= line_first[s-1];
          line_last[s]  <= line_last[s-1];
          line_final[s] <= line_final[s-1];
        end
      end
    end

    // the last read of a job has returned from its bank
    assign read_done[e] = line_final[RETURN_DELAY];

    // west half (slices 0 and 1) and east half (slices 2 and 3)
    logic [31:0] west_data;
    logic [31:0] east_data;
    logic        half_valid;
    logic        half_east;
    logic        half_first;
    logic        half_last;

    // One-hot select in each half, so that each data bit is an AND-OR of
    // eight banks rather than a mux tree.
    logic [7:0]  west_select;
    logic [7:0]  east_select;
    logic [31:0] west_next;
    logic [31:0] east_next;

    assign west_select = 8'(1) << bank_west;
    assign east_select = 8'(1) << bank_east[2:0];

    always_comb begin
      west_next = '0;
      east_next = '0;
      for (int k = 0; k < 8; k++) begin
        west_next = west_next | ({32{west_select[k]}} & bank_data[k]);
        east_next = east_next | ({32{east_select[k]}} & bank_data[8 + k]);
      end
    end

    always_ff @(posedge clk) begin
      west_data <= west_next;
      east_data <= east_next;
      half_east <= bank_east[3];

      if (!rst_n) begin
        half_valid <= 1'b0;
        half_first <= 1'b0;
        half_last  <= 1'b0;
      end else begin
        half_valid <= line_valid[RETURN_DELAY];
        half_first <= line_first[RETURN_DELAY];
        half_last  <= line_last[RETURN_DELAY];
      end
    end

    // final select next to the search partition
    always_ff @(posedge clk) begin
      est_data[e] <= half_east ? east_data : west_data;

      if (!rst_n) begin
        est_valid[e] <= 1'b0;
        est_first[e] <= 1'b0;
        est_last[e]  <= 1'b0;
      end else begin
        est_valid[e] <= half_valid;
        est_first[e] <= half_first;
        est_last[e]  <= half_last;
      end
    end
  end

endmodule
