// ============================================================================
// top_ring_node.sv
// Configuration ring node and ring side of the handshake
// ============================================================================

module top_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [15:0] access_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_NONE  = 2'd3;

  // ------------------------------------------------------------------ synchronizers
  logic ack_sync;
  logic ready_sync;

  ndps_sync u_ack_sync (
    .clk      (clk),
    .async_in (access_ack),
    .sync_out (ack_sync)
  );

  ndps_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // ------------------------------------------------------------------ beat pipeline
  logic        expect_data;
  logic        in_valid;
  logic        in_header;
  logic [15:0] in_data;
  logic        mid_valid;
  logic        mid_header;
  logic [15:0] mid_data;

  always_ff @(posedge clk) begin
    in_data  <= ring_in_data;
    mid_data <= in_data;

    if (!rst_n) begin
      expect_data <= 1'b0;
      in_valid    <= 1'b0;
      in_header   <= 1'b0;
      mid_valid   <= 1'b0;
      mid_header  <= 1'b0;
    end else begin
      expect_data <= ring_in_valid & ~expect_data;
      in_valid    <= ring_in_valid;
      in_header   <= ring_in_valid & ~expect_data;
      mid_valid   <= in_valid;
      mid_header  <= in_header;
    end
  end

  // ------------------------------------------------------------------ header decode
  // A header is acted on while its data beat is one stage behind it, so an
  // incomplete frame is recognised before the header leaves.
  typedef enum logic [1:0] {
    SETTLE = 2'd0,
    IDLE   = 2'd1,
    REQ    = 2'd2,
    DROP   = 2'd3
  } state_t;

  state_t      state;
  logic        read_done;
  logic [7:0]  read_addr;
  logic [15:0] read_data;
  logic        replace;

  logic [3:0]  hop;
  logic [1:0]  op;
  logic        done;
  logic [7:0]  addr;
  logic        frame;
  logic        live;
  logic        here;
  logic        free;
  logic        take_write;
  logic        take_read;
  logic        take_fetch;
  logic        accepted;

  assign hop  = mid_data[15:12];
  assign op   = mid_data[11:10];
  assign done = mid_data[9];
  assign addr = mid_data[7:0];

  assign frame = mid_valid & mid_header & in_valid;
  assign live  = frame & ~done & (op != OP_NONE);
  assign here  = live & (hop == 4'd0);
  assign free  = (state == IDLE) & ready_sync;

  assign take_write = here & (op == OP_WRITE) & free;
  assign take_read  = here & (op == OP_READ) & free;
  assign take_fetch = here & (op == OP_FETCH) & free & read_done & (read_addr == addr);
  assign accepted   = take_write | take_read | take_fetch;

  always_ff @(posedge clk) begin
    if (here)
      ring_out_data <= {hop, op, 1'b1, accepted, addr};
    else if (live)
      ring_out_data <= {hop - 4'd1, mid_data[11:0]};
    else if (replace)
      ring_out_data <= read_data;
    else
      ring_out_data <= mid_data;

    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      replace        <= 1'b0;
    end else begin
      ring_out_valid <= mid_valid;
      replace        <= take_fetch;
    end
  end

  // ------------------------------------------------------------------ handshake
  // The hold registers have no reset, so they stay stable across a ring
  // reset while the core may still be sampling them.
  always_ff @(posedge clk) begin
    if (take_write | take_read) begin
      access_write <= take_write;
      access_addr  <= addr;
    end
    if (take_write)
      access_wdata <= in_data;
  end

  always_ff @(posedge clk) begin
    if ((state == REQ) & ready_sync & ack_sync & ~access_write)
      read_data <= access_rdata;
    if (take_read)
      read_addr <= addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SETTLE;
      access_req <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!ack_sync)
            state <= IDLE;
        end
        IDLE: begin
          if (take_write | take_read) begin
            access_req <= 1'b1;
            state      <= REQ;
          end
        end
        REQ: begin
          if (!ready_sync || ack_sync) begin
            access_req <= 1'b0;
            state      <= DROP;
          end
        end
        DROP: begin
          if (!ack_sync)
            state <= IDLE;
        end
        default: begin
          state <= SETTLE;
        end
      endcase

      if (!ready_sync || take_read)
        read_done <= 1'b0;
      else if ((state == REQ) & ack_sync & ~access_write)
        read_done <= 1'b1;
    end
  end

endmodule
