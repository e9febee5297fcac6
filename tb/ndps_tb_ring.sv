// ============================================================================
// ndps_tb_ring.sv
// Ring driver, node checker and register shadow
// ============================================================================

module ndps_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data,
  output logic [15:0] shadow [10]
);

  import ndps_tb_pkg::*;

  typedef enum int {ACCEPT, REFUSE, EITHER} outcome_t;
  typedef enum int {ROLE_IDLE, ROLE_HEADER, ROLE_DATA} role_t;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          frame;
  } beat_t;


  localparam int DEPTH = 32;

  string register_name [10] = '{"ID", "CONTROL", "FRACTION", "TONE_FIRST", "TONE_LAST",
                                "TIMEOUT", "STATUS", "NDP_COUNT", "LOST_COUNT", "REPORT_COUNT"};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  beat_t       transmit [$];
  beat_t       presented    = '{0, 16'h0, -1};
  ring_result_t     results [int];
  int          next_frame   = 0;
  int unsigned junk         = 32'h9E37_79B9;
  longint      edge_count   = 0;
  longint      last_sent    = 0;

  bit          seen_valid  [DEPTH];
  logic [15:0] seen_data   [DEPTH];
  int          seen_frame  [DEPTH];
  role_t       seen_role   [DEPTH];
  role_t       raw_role    [DEPTH];
  bit          seen_core   [DEPTH];
  bit          seen_acted  [DEPTH];
  bit          seen_taken  [DEPTH];

  bit          ring_low     = 1;
  longint      ring_fall    = 0;
  longint      ring_rise    = -1;
  longint      settle_until = 0;
  bit          core_low     = 1;
  longint      core_fall    = 0;
  longint      core_rise    = -1;

  longint      last_access  = -1000;
  int          last_op      = OP_NONE;
  int          last_address = 0;
  logic [15:0] last_old     = 0;
  longint      last_fetch   = -1000;
  bit          read_ready   = 0;
  int          read_address = 0;
  longint      read_edge    = -1000;
  logic [15:0] read_value   = 0;
  bit          read_known   = 0;
  bit          read_unsure  = 0;

  bit          shadow_known [10];
  logic [15:0] shadow_other [10];
  bit          trace          = $test$plusargs("ring_trace");

  initial begin
    ring_in_valid = 0;
    ring_in_data  = 0;
    for (int r = 0; r < 10; r++) begin
      shadow[r]       = RESET_VALUE[r];
      shadow_known[r] = 1;
      shadow_other[r] = RESET_VALUE[r];
    end
    for (int k = 0; k < DEPTH; k++) begin
      seen_valid[k] = 0;
      seen_data[k]  = 0;
      seen_frame[k] = -1;
      seen_role[k]  = ROLE_IDLE;
      raw_role[k]   = ROLE_IDLE;
      seen_core[k]  = 0;
      seen_acted[k] = 0;
      seen_taken[k] = 0;
    end
  end

  function automatic int slot(longint n);
    return int'(n % DEPTH);
  endfunction

  function automatic bit volatile_register(int address);
    return address >= ADDR_STATUS && address <= ADDR_REPORT_COUNT;
  endfunction

  function automatic logic [15:0] register_value(int address);
    return address < 10 ? shadow[address] : 16'h0000;
  endfunction

  function automatic string name_of(int address);
    return address < 10 ? register_name[address] : $sformatf("0x%02h", address);
  endfunction

  // A node is inside the window of a ring reset while beats may be dropped.
  function automatic bit ring_window(longint n);
    return n >= ring_fall && (ring_low || n < ring_rise + 4);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_WRITE:   return "write";
      OP_REQUEST: return "read request";
      OP_FETCH:   return "fetch";
      default:    return "frame";
    endcase
  endfunction

  function automatic string node_state(longint m);
    return $sformatf("core reset fell at edge %0d, rose at %0d, last access %0d, last read request %0d, ring reset rose at %0d",
                     core_fall, core_rise, last_access, read_edge, ring_rise);
  endfunction

  // --------------------------------------------------------------------------
  // Node model
  // --------------------------------------------------------------------------
  function automatic outcome_t predict(longint m, int op, int address);
    outcome_t outcome = ACCEPT;
    if (!seen_core[m % DEPTH])
      outcome = (m - core_fall < CORE_FALL_EDGES) ? EITHER : REFUSE;
    else if (core_rise > core_fall && m - core_rise < 4)
      outcome = EITHER;
    else if (core_fall > m)
      return EITHER;
    if (outcome == REFUSE)
      return outcome;
    if (m - last_access == 2)
      return REFUSE;
    if (m - last_access < BUSY_EDGES || m - last_fetch < BUSY_EDGES || m < settle_until)
      outcome = EITHER;
    if (op == OP_FETCH) begin
      if (read_unsure)
        return EITHER;
      if (!read_ready || read_address != address)
        return REFUSE;
      if (m - read_edge == 2)
        return REFUSE;
      if (m - read_edge < BUSY_EDGES)
        outcome = EITHER;
    end
    return outcome;
  endfunction

  // A core reset that falls after the header cancels the access.
  function automatic void take(longint m, int op, int address, logic [15:0] data);
    if (!seen_core[m % DEPTH] || core_fall > m)
      return;
    case (op)
      OP_WRITE: begin
        last_access  = m;
        last_op      = op;
        last_address = address;
        if (address < 10 && FIELD_MASK[address] != 0) begin
          last_old        = shadow[address];
          shadow[address] = data & FIELD_MASK[address];
        end
      end
      OP_REQUEST: begin
        last_access  = m;
        last_op      = op;
        last_address = address;
        read_ready   = 1;
        read_unsure  = 0;
        read_address = address;
        read_edge    = m;
        read_value   = register_value(address);
        read_known   = !volatile_register(address) && (address >= 10 || shadow_known[address]);
      end
      OP_FETCH:
        last_fetch = m;
      default: ;
    endcase
  endfunction

  function automatic void core_reset_seen();
    last_access = -1000;
    last_fetch  = -1000;
    read_ready  = 0;
    read_unsure = 0;
    for (int r = 0; r < 10; r++) begin
      shadow[r]       = RESET_VALUE[r];
      shadow_known[r] = 1;
    end
  endfunction

  // A write whose handshake a ring reset cuts may or may not reach its
  // register, so that register is marked open until it is read back.
  function automatic void ring_reset_seen(longint n);
    bit in_flight = n - last_access < BUSY_EDGES;
    if (in_flight && last_op == OP_WRITE && last_address < 10 && FIELD_MASK[last_address] != 0) begin
      shadow_known[last_address] = 0;
      shadow_other[last_address] = last_old;
    end
    settle_until = in_flight ? -1 : 0;
    read_ready   = 0;
    last_fetch   = -1000;
  endfunction

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  function automatic void record_header(longint m, bit acted, bit accepted);
    int frame = seen_frame[m % DEPTH];
    if (frame >= 0 && results.exists(frame)) begin
      results[frame].acted    = acted;
      results[frame].accepted = accepted;
    end
  endfunction

  function automatic void record_data(longint m, logic [15:0] out);
    int frame = seen_frame[m % DEPTH];
    if (frame >= 0 && results.exists(frame)) begin
      results[frame].out_data = out;
      results[frame].done     = 1;
    end
  endfunction

  // A beat near a ring reset may be dropped or passed. An addressed write or
  // read among them may or may not reach the core, so the register it names
  // and the read state are left open.
  function automatic void check_loose(longint m, bit out_valid, logic [15:0] out);
    int          k = m % DEPTH;
    logic [15:0] in = seen_data[k];
    if (seen_valid[k] && raw_role[k] == ROLE_HEADER && seen_valid[(m + 1) % DEPTH]
        && in[15:12] == 0 && !in[9] && in[11:10] != OP_NONE) begin
      int address = int'(in[7:0]);
      if (in[11:10] == OP_WRITE && address < 10 && FIELD_MASK[address] != 0) begin
        if (shadow_known[address])
          shadow_other[address] = shadow[address];
        shadow[address]       = seen_data[(m + 1) % DEPTH] & FIELD_MASK[address];
        shadow_known[address] = 0;
      end
      if (in[11:10] == OP_REQUEST) begin
        read_ready  = 0;
        read_unsure = 1;
        read_known  = 0;
      end
      if (out_valid && out[9] && out[8] && in[11:10] != OP_FETCH && m >= ring_rise && !ring_low)
        last_access = m;
    end
    if (!out_valid) begin
      record_data(m, 16'h0);
      return;
    end
    if (!seen_valid[k]) begin
      fail($sformatf("ring: ring_out_valid at edge %0d with no beat at edge %0d", m + 3, m));
      return;
    end
    if (out[7:0] == in[7:0] && out[15:10] == in[15:10] && out[9] && in[15:12] == 0) begin
      // taken as an addressed header during the reset window
      record_header(m, 1, out[8]);
      seen_acted[k] = 1;
      seen_taken[k] = out[8];
    end else if (out != in && out != {in[15:12] - 4'd1, in[11:0]} && !seen_taken[(m - 1) % DEPTH])
      fail($sformatf("ring: beat of edge %0d near a ring reset left as 0x%04h, arrived 0x%04h", m, out, in));
    record_data(m, out);
  endfunction

  function automatic void check_output(longint n, bit out_valid, logic [15:0] out);
    longint      m = n - 3;
    int          k;
    logic [15:0] in;
    logic [15:0] expected;
    if (m < 0)
      return;
    k  = m % DEPTH;
    in = seen_data[k];

    if (n >= ring_fall + RING_FALL_EDGES && (ring_low || n <= ring_rise + 2)) begin
      if (out_valid)
        fail($sformatf("ring: ring_out_valid high at edge %0d during a ring reset", n));
      return;
    end
    if (m >= ring_fall - 3 && (ring_low || m <= ring_rise + 3)) begin
      check_loose(m, out_valid, out);
      return;
    end

    if (!seen_valid[k]) begin
      if (out_valid)
        fail($sformatf("ring: ring_out_valid high at edge %0d, ring_in_valid was low at edge %0d", n, m));
      return;
    end
    if (!out_valid) begin
      fail($sformatf("ring: beat 0x%04h of edge %0d missing at edge %0d", in, m, n));
      record_data(m, 16'h0);
      return;
    end

    if (seen_role[k] == ROLE_HEADER) begin
      bit complete = seen_valid[(m + 1) % DEPTH] && !ring_window(m + 1);
      if (!complete || in[9] || in[11:10] == OP_NONE)
        expected = in;
      else if (in[15:12] != 0)
        expected = {in[15:12] - 4'd1, in[11:0]};
      else begin
        outcome_t outcome = predict(m, int'(in[11:10]), int'(in[7:0]));
        if (out[15:9] != {in[15:10], 1'b1} || out[7:0] != in[7:0])
          fail($sformatf("ring: header 0x%04h of edge %0d left as 0x%04h, expected done set, hop, op and address kept",
                         in, m, out));
        if (outcome != EITHER && out[8] != (outcome == ACCEPT)) begin
          string seen = "accepted";
          string want = "refused";
          if (!out[8]) begin
            seen = "refused";
            want = "accepted";
          end
          fail($sformatf("ring: %s of %s at edge %0d %s, expected %s (%s)", op_name(int'(in[11:10])),
                         name_of(int'(in[7:0])), m, seen, want, node_state(m)));
        end
        seen_acted[k] = 1;
        seen_taken[k] = out[8];
        if (trace)
          note($sformatf("ring: %s of %s, data 0x%04h, at edge %0d %s", op_name(int'(in[11:10])), name_of(int'(in[7:0])),
                         seen_data[(m + 1) % DEPTH], m, out[8] ? "accepted" : "refused"));
        record_header(m, 1, out[8]);
        if (out[8])
          take(m, int'(in[11:10]), int'(in[7:0]), seen_data[(m + 1) % DEPTH]);
        return;
      end
      if (out != expected)
        fail($sformatf("ring: header 0x%04h of edge %0d left as 0x%04h, expected 0x%04h", in, m, out, expected));
      record_header(m, 0, 0);
      if (!complete)
        record_data(m, out);
      return;
    end

    expected = in;
    if (seen_acted[(m - 1) % DEPTH] && seen_taken[(m - 1) % DEPTH] && seen_data[(m - 1) % DEPTH][11:10] == OP_FETCH)
      expected = read_known ? read_value : out;
    if (out != expected)
      fail($sformatf("ring: data beat 0x%04h of edge %0d left as 0x%04h, expected 0x%04h", in, m, out, expected));
    record_data(m, out);
  endfunction

  // --------------------------------------------------------------------------
  // Edge process
  // --------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    longint n;
    int     k;
    bit     in_valid;
    n        = edge_count;
    k        = slot(n);
    in_valid = ring_in_valid;

    if (!ring_rst_n && !ring_low) begin
      ring_low  = 1;
      ring_fall = n;
      ring_reset_seen(n);
    end else if (ring_rst_n && ring_low) begin
      ring_low  = 0;
      ring_rise = n;
      settle_until = settle_until < 0 ? n + 4 + BUSY_EDGES + 4 : n + 4;
    end
    if (!core_rst_n && !core_low) begin
      core_low  = 1;
      core_fall = n;
      core_reset_seen();
    end else if (core_rst_n && core_low) begin
      core_low  = 0;
      core_rise = n;
    end

    seen_valid[k] = in_valid;
    seen_data[k]  = ring_in_data;
    seen_frame[k] = presented.frame;
    seen_core[k]  = core_rst_n;
    seen_acted[k] = 0;
    seen_taken[k] = 0;
    if (!in_valid)
      raw_role[k] = ROLE_IDLE;
    else if (seen_valid[slot(n - 1)] && raw_role[slot(n - 1)] == ROLE_HEADER)
      raw_role[k] = ROLE_DATA;
    else
      raw_role[k] = ROLE_HEADER;
    if (!in_valid || ring_window(n))
      seen_role[k] = ROLE_IDLE;
    else if (seen_valid[slot(n - 1)] && seen_role[slot(n - 1)] == ROLE_HEADER)
      seen_role[k] = ROLE_DATA;
    else
      seen_role[k] = ROLE_HEADER;

    check_output(n, ring_out_valid, ring_out_data);

    junk ^= junk << 13;
    junk ^= junk >> 17;
    junk ^= junk << 5;
    if (transmit.size() != 0) begin
      presented = transmit.pop_front();
      if (presented.valid)
        last_sent = n;
    end else
      presented = '{0, 16'h0, -1};
    ring_in_valid <= presented.valid;
    ring_in_data  <= presented.valid ? presented.data : junk[15:0];
    edge_count     = n + 1;
  end

  // --------------------------------------------------------------------------
  // Frame tasks
  // --------------------------------------------------------------------------
  task automatic edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int queue_frame(logic [15:0] head, logic [15:0] data, bit complete);
    int id = next_frame++;
    results[id] = '{default: 0};
    transmit.push_back('{1, head, id});
    if (complete)
      transmit.push_back('{1, data, id});
    return id;
  endfunction

  function automatic void queue_idle(int count);
    repeat (count)
      transmit.push_back('{0, 16'h0, -1});
  endfunction

  task automatic wait_result(int id, output ring_result_t result);
    int patience = 64;
    while (!results[id].done && patience > 0) begin
      @(posedge ring_clk);
      patience--;
    end
    result = results[id];
    results.delete(id);
  endtask

  task automatic frame(logic [15:0] head, logic [15:0] data, output ring_result_t result);
    int id = queue_frame(head, data, 1);
    queue_idle(1);
    wait_result(id, result);
  endtask

  // Waits until an access must be accepted: no access in flight and no reset
  // window of either clock.
  task automatic wait_free();
    while (core_low || ring_low || edge_count < core_rise + 5 || edge_count < settle_until + 1
           || edge_count < last_access + BUSY_EDGES + 1 || edge_count < last_fetch + BUSY_EDGES + 1
           || transmit.size() != 0)
      @(posedge ring_clk);
  endtask

  task automatic serve_write(int address, logic [15:0] value);
    ring_result_t result;
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_free();
      frame(header(0, OP_WRITE, 0, 0, address), value, result);
      if (result.accepted)
        return;
    end
    fail($sformatf("ring: write of %s never accepted", name_of(address)));
  endtask

  // A reset between request and fetch cancels the read, so the request is
  // made again.
  task automatic serve_read(int address, output logic [15:0] value, output bit ok);
    ring_result_t result;
    ok    = 0;
    value = 0;
    for (int round = 0; round < 4 && !ok; round++) begin
      bit requested = 0;
      for (int attempt = 0; attempt < 8 && !requested; attempt++) begin
        wait_free();
        frame(header(0, OP_REQUEST, 0, 0, address), junk[31:16], result);
        requested = result.accepted;
      end
      if (!requested) begin
        fail($sformatf("ring: read request of %s never accepted", name_of(address)));
        return;
      end
      for (int attempt = 0; attempt < 8 && !ok && (read_ready || read_unsure); attempt++) begin
        wait_free();
        frame(header(0, OP_FETCH, 0, 0, address), junk[15:0], result);
        ok    = result.accepted;
        value = result.out_data;
      end
    end
    if (!ok)
      fail($sformatf("ring: fetch of %s never accepted", name_of(address)));
  endtask

  task automatic serve_expect(int address, logic [15:0] expected, string what);
    logic [15:0] value;
    bit          ok;
    serve_read(address, value, ok);
    if (ok && value !== expected)
      fail($sformatf("ring: %s reads 0x%04h, expected 0x%04h%s", name_of(address), value, expected,
                     what == "" ? "" : {" (", what, ")"}));
  endtask

  // Reads back a register that a ring reset left open and takes its value.
  task automatic serve_settle(int address);
    logic [15:0] value;
    bit          ok;
    if (shadow_known[address])
      return;
    serve_read(address, value, ok);
    if (ok && value !== shadow[address] && value !== shadow_other[address])
      fail($sformatf("ring: %s reads 0x%04h after a ring reset cut its write, expected 0x%04h or 0x%04h",
                     name_of(address), value, shadow_other[address], shadow[address]));
    shadow[address]       = value;
    shadow_known[address] = 1;
  endtask


  // --------------------------------------------------------------------------
  // Access server
  // --------------------------------------------------------------------------
  // Every register access runs in this one process, so that the access tasks
  // are expanded once rather than at every call site.
  typedef enum int {DO_WRITE, DO_READ, DO_EXPECT, DO_SETTLE} request_kind_t;

  typedef struct {
    request_kind_t kind;
    int            address;
    logic [15:0]   value;
    string         what;
  } request_t;

  request_t    requests [$];
  int          requests_served = 0;
  int          requests_posted = 0;
  logic [15:0] reply_value     = 0;
  bit          reply_ok        = 0;

  initial
    forever begin
      request_t request;
      while (requests.size() == 0)
        @(posedge ring_clk);
      request = requests[0];
      case (request.kind)
        DO_WRITE:  serve_write(request.address, request.value);
        DO_READ:   serve_read(request.address, reply_value, reply_ok);
        DO_EXPECT: serve_expect(request.address, request.value, request.what);
        default:   serve_settle(request.address);
      endcase
      void'(requests.pop_front());
      requests_served++;
    end

  task automatic post(request_kind_t kind, int address, logic [15:0] value, string what);
    int ticket = ++requests_posted;
    requests.push_back('{kind, address, value, what});
    while (requests_served < ticket)
      @(posedge ring_clk);
  endtask

  task automatic write(int address, logic [15:0] value);
    post(DO_WRITE, address, value, "");
  endtask

  task automatic read(int address, output logic [15:0] value, output bit ok);
    post(DO_READ, address, 16'h0, "");
    value = reply_value;
    ok    = reply_ok;
  endtask

  task automatic expect_register(int address, logic [15:0] expected, string what = "");
    post(DO_EXPECT, address, expected, what);
  endtask

  task automatic settle_register(int address);
    post(DO_SETTLE, address, 16'h0, "");
  endtask

  function automatic bit idle();
    return transmit.size() == 0 && edge_count > last_sent + 5;
  endfunction

endmodule
