// ============================================================================
// top_ring_node.sv
// Configuration ring node and ring side of the handshake
// ============================================================================

module top_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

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

  // The node is timed on both edges of ring_clk. Every register that the
  // node's own logic reads has a copy taken on the falling edge, and the
  // logic reads only these copies, so each hop between two ring registers
  // spans half a period. The 300 ps hold uncertainty of ring_clk then needs
  // no delay cells. Ports and crossings keep their rising-edge registers.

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

  // ------------------------------------------------------------------ port capture
  // The ring inputs are taken on the falling edge, inside their 4.5 ns
  // budget, so the port path has no same-edge hold check.
  logic        valid_early;
  logic [15:0] data_early;

  always_ff @(negedge clk) begin
    valid_early <= ring_in_valid;
    data_early  <= ring_in_data;
  end

  // ------------------------------------------------------------------ falling-edge copies
  typedef enum logic [1:0] {
    SETTLE = 2'd0,
    IDLE   = 2'd1,
    REQ    = 2'd2,
    DROP   = 2'd3
  } state_t;

  logic        expect_data;
  logic        in_valid;
  logic        in_header;
  logic [15:0] in_data;
  logic        mid_valid;
  logic        mid_header;
  logic [15:0] mid_data;
  logic        replace;
  logic [15:0] read_data;
  logic [7:0]  read_addr;
  logic        read_done;
  state_t      state;

  logic        expect_fall;
  logic        in_valid_fall;
  logic        in_header_fall;
  logic [15:0] in_data_fall;
  logic        mid_valid_fall;
  logic        mid_header_fall;
  logic [15:0] mid_data_fall;
  logic        replace_fall;
  logic        write_fall;
  logic [15:0] read_data_fall;
  logic [7:0]  read_addr_fall;
  logic        read_done_fall;
  state_t      state_fall;
  logic        ack_fall;
  logic        ready_fall;

  always_ff @(negedge clk) begin
    expect_fall     <= expect_data;
    in_valid_fall   <= in_valid;
    in_header_fall  <= in_header;
    in_data_fall    <= in_data;
    mid_valid_fall  <= mid_valid;
    mid_header_fall <= mid_header;
    mid_data_fall   <= mid_data;
    replace_fall    <= replace;
    write_fall      <= access_write;
    read_data_fall  <= read_data;
    read_addr_fall  <= read_addr;
    read_done_fall  <= read_done;
    state_fall      <= state;
    ack_fall        <= ack_sync;
    ready_fall      <= ready_sync;
  end

  // ------------------------------------------------------------------ beat pipeline
  always_ff @(posedge clk) begin
    in_data  <= data_early;
    mid_data <= in_data_fall;

    if (!rst_n) begin
      expect_data <= 1'b0;
      in_valid    <= 1'b0;
      in_header   <= 1'b0;
      mid_valid   <= 1'b0;
      mid_header  <= 1'b0;
    end else begin
      expect_data <= valid_early & ~expect_fall;
      in_valid    <= valid_early;
      in_header   <= valid_early & ~expect_fall;
      mid_valid   <= in_valid_fall;
      mid_header  <= in_header_fall;
    end
  end

  // ------------------------------------------------------------------ header decode
  // A header is acted on while its data beat is one stage behind it, so an
  // incomplete frame is recognised before the header leaves.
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

  assign hop  = mid_data_fall[15:12];
  assign op   = mid_data_fall[11:10];
  assign done = mid_data_fall[9];
  assign addr = mid_data_fall[7:0];

  assign frame = mid_valid_fall & mid_header_fall & in_valid_fall;
  assign live  = frame & ~done & (op != OP_NONE);
  assign here  = live & (hop == 4'd0);
  assign free  = (state_fall == IDLE) & ready_fall;

  assign take_write = here & (op == OP_WRITE) & free;
  assign take_read  = here & (op == OP_READ) & free;
  assign take_fetch = here & (op == OP_FETCH) & free & read_done_fall & (read_addr_fall == addr);
  assign accepted   = take_write | take_read | take_fetch;

  always_ff @(posedge clk) begin
    if (here)
      ring_out_data <= {hop, op, 1'b1, accepted, addr};
    else if (live)
      ring_out_data <= {hop - 4'd1, mid_data_fall[11:0]};
    else if (replace_fall)
      ring_out_data <= read_data_fall;
    else
      ring_out_data <= mid_data_fall;

    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      replace        <= 1'b0;
    end else begin
      ring_out_valid <= mid_valid_fall;
      replace        <= take_fetch;
    end
  end

  // ------------------------------------------------------------------ handshake
  // The hold registers have no reset, so they stay stable across a ring
  // reset while the core may still be sampling them. The request fields
  // are clock gated in place of an enable mux, and the gates are never
  // opened by the reset for the same reason.
  logic field_clk;
  logic data_clk;

  ndps_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (take_write | take_read),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (field_clk)
  );

  ndps_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take_write),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge field_clk) begin
    access_write <= take_write;
    access_addr  <= addr;
  end

  always_ff @(posedge data_clk) begin
    access_wdata <= in_data_fall;
  end

  logic read_now;

  assign read_now = (state_fall == REQ) & ready_fall & ack_fall & ~write_fall;

  always_ff @(posedge clk) begin
    read_data <= read_now ? access_rdata : read_data_fall;
    read_addr <= take_read ? addr : read_addr_fall;
  end

  state_t state_next;

  always_comb begin
    state_next = state_fall;
    case (state_fall)
      SETTLE: begin
        if (!ack_fall)
          state_next = IDLE;
      end
      IDLE: begin
        if (take_write | take_read)
          state_next = REQ;
      end
      REQ: begin
        if (!ready_fall || ack_fall)
          state_next = DROP;
      end
      DROP: begin
        if (!ack_fall)
          state_next = IDLE;
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  // The request is up exactly while the state is REQ, so it is taken from
  // the next state and needs no copy of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SETTLE;
      access_req <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      state      <= state_next;
      access_req <= state_next == REQ;
      if (!ready_fall || take_read)
        read_done <= 1'b0;
      else if ((state_fall == REQ) & ack_fall & ~write_fall)
        read_done <= 1'b1;
      else
        read_done <= read_done_fall;
    end
  end

endmodule
