// ============================================================================
// ndps_tb.sv
// Self-checking top-level testbench of ndps_top
// ============================================================================

module ndps_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ndps_model::*;
  import ndps_tb_pkg::*;

  localparam int BINS = ndps_pkg::BINS_PER_SWEEP;

  // Tone ranges of the shorter searches (64 and 128 tones, through DC)
  localparam int SHORT_FIRST = 992;
  localparam int SHORT_LAST  = 31;
  localparam int WIDE_FIRST  = 960;
  localparam int WIDE_LAST   = 63;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string        test          = "workload";
  int           seed          = 1;
  real          core_period   = 1.0417;
  real          ring_period   = 10.0;
  real          ring_offset   = 0.0;
  random_source source        = new(1);
  random_source ready_source  = new(2);
  int           ready_percent = 0;
  int           ready_spacing = 0;
  int           ready_wait    = 0;
  int           ready_budget  = -1;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------
  logic        core_clk      = 0;
  logic        ring_clk      = 0;
  logic        core_rst_n    = 0;
  logic        ring_rst_n    = 0;
  logic        fft_valid  [4];
  logic [11:0] fft_i      [4];
  logic [11:0] fft_q      [4];
  logic [9:0]  fft_tone   [4];
  logic [1:0]  fft_symbol [4];
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready  = 0;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en       = 0;
  logic        test_mode     = 0;
  logic [15:0] scan_in       = 16'h0000;
  logic [15:0] scan_out;
  logic [15:0] shadow [10];

  ndps_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fft0_valid     (fft_valid[0]),
    .fft0_i         (fft_i[0]),
    .fft0_q         (fft_q[0]),
    .fft0_tone      (fft_tone[0]),
    .fft0_symbol    (fft_symbol[0]),
    .fft1_valid     (fft_valid[1]),
    .fft1_i         (fft_i[1]),
    .fft1_q         (fft_q[1]),
    .fft1_tone      (fft_tone[1]),
    .fft1_symbol    (fft_symbol[1]),
    .fft2_valid     (fft_valid[2]),
    .fft2_i         (fft_i[2]),
    .fft2_q         (fft_q[2]),
    .fft2_tone      (fft_tone[2]),
    .fft2_symbol    (fft_symbol[2]),
    .fft3_valid     (fft_valid[3]),
    .fft3_i         (fft_i[3]),
    .fft3_q         (fft_q[3]),
    .fft3_tone      (fft_tone[3]),
    .fft3_symbol    (fft_symbol[3]),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ndps_tb_fft u_fft (
    .core_clk   (core_clk),
    .fft_valid  (fft_valid),
    .fft_i      (fft_i),
    .fft_q      (fft_q),
    .fft_tone   (fft_tone),
    .fft_symbol (fft_symbol)
  );

  ndps_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .shadow         (shadow)
  );

  ndps_tb_score u_score (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fft_valid    (fft_valid),
    .fft_i        (fft_i),
    .fft_q        (fft_q),
    .fft_tone     (fft_tone),
    .fft_symbol   (fft_symbol),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .shadow       (shadow)
  );

  // --------------------------------------------------------------------------
  // Port assertions
  // --------------------------------------------------------------------------
  bit checking = 0;

  a_report_hold: assert property (@(posedge core_clk) disable iff (!checking || !core_rst_n)
                                  report_valid && !report_ready |=> report_valid && $stable(report_data))
    else fail("assertion: report word not held while report_ready was low");

  a_report_known: assert property (@(posedge core_clk) disable iff (!checking || !core_rst_n)
                                   !$isunknown(report_valid))
    else fail("assertion: report_valid unknown");

  a_ring_known: assert property (@(posedge ring_clk) disable iff (!checking || !ring_rst_n)
                                 !$isunknown(ring_out_valid))
    else fail("assertion: ring_out_valid unknown");

  // With a spacing set, report_ready is high for single cycles after random
  // waits of up to that many, so every report waits inside the block. A
  // budget of zero or more takes that many reports and then holds the next.
  always @(posedge core_clk)
    if (ready_budget >= 0) begin
      if (report_valid && report_ready && ready_budget > 0)
        ready_budget--;
      report_ready <= ready_budget > 0;
    end else if (ready_spacing > 0) begin
      report_ready <= ready_wait <= 0;
      ready_wait    = ready_wait <= 0 ? ready_source.range(1, ready_spacing) : ready_wait - 1;
    end else
      report_ready <= ready_percent >= 100 ? 1'b1 :
                      ready_percent <= 0   ? 1'b0 : 1'(ready_source.range(0, 99) < ready_percent);

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets are asynchronous, so every edge falls at a random point of a
  // clock period and a pulse of n edges is the minimum length for n = 48
  // (core) and n = 4 (ring).
  task automatic core_reset_fall();
    #(core_period * (0.05 + 0.9 * source.uniform()));
    core_rst_n = 0;
  endtask

  task automatic core_reset_rise(int edges);
    repeat (edges) @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * source.uniform()));
    core_rst_n = 1;
  endtask

  task automatic core_reset(int edges = 48);
    core_reset_fall();
    core_reset_rise(edges);
  endtask

  task automatic ring_reset(int edges = 4);
    #(ring_period * (0.05 + 0.9 * source.uniform()));
    ring_rst_n = 0;
    repeat (edges) @(posedge ring_clk);
    #(ring_period * (0.05 + 0.9 * source.uniform()));
    ring_rst_n = 1;
  endtask

  function automatic ndp_signal new_ndp(int stations = 8);
    station_set set    = new;
    ndp_signal  signal = new;
    int         placed = 0;
    if (stations >= 8)
      set.place_all(source);
    else
      while (placed < stations) begin
        int u = source.range(0, 7);
        if (!set.present[u]) begin
          set.place(source, u);
          placed++;
        end
      end
    signal.build(set, source, 2.0);
    return signal;
  endfunction

  // Stations without noise, so that the jobs of absent users have every
  // bin at zero
  function automatic ndp_signal quiet_ndp(int absent_first, int absent_second);
    code_plan plan = new;
    plan.clear();
    for (int a = 0; a < 4; a++)
      for (int u = 0; u < 8; u++)
        if (u != absent_first && u != absent_second)
          plan.paint(a, u, 100.0 + 150.0 * source.uniform(), 16.0 + 990.0 * source.uniform(),
                     6.2831853 * source.uniform());
    return plan.signal();
  endfunction

  // One station in each group at full scale, so that estimates reach the
  // top of their 16-bit range and the coarse operands saturate.
  function automatic ndp_signal full_scale_ndp(int even_code, int odd_code);
    station_set set    = new;
    ndp_signal  signal = new;
    for (int g = 0; g < 2; g++) begin
      int u = 2 * (g == 0 ? even_code : odd_code) + g;
      set.place(source, u);
      set.paths[u]   = 1;
      set.gain[u][0] = 2047.0;
    end
    signal.build(set, source, 0.0, 2047.0);
    return signal;
  endfunction

  task automatic send(ndp_signal signal, int percent = 0, int longest = 1);
    for (int a = 0; a < 4; a++)
      u_fft.send(a, percent == 0 ? signal.beats(a) : scatter(signal.beats(a), source, percent, longest));
  endtask

  task automatic wait_fft();
    while (!u_fft.idle())
      @(posedge core_clk);
  endtask

  task automatic wait_searches(int total);
    while (u_score.closed.size() < total)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    wait_fft();
    while (u_score.open_searches() != 0 || !u_ring.idle())
      @(posedge core_clk);
    core_cycles(COARSE_MAX);
  endtask

  task automatic configure(int fraction, int tone_first, int tone_last, int order);
    if (shadow[ADDR_FRACTION] != 16'(fraction))
      u_ring.write(ADDR_FRACTION, 16'(fraction));
    if (shadow[ADDR_TONE_FIRST] != 16'(tone_first))
      u_ring.write(ADDR_TONE_FIRST, 16'(tone_first));
    if (shadow[ADDR_TONE_LAST] != 16'(tone_last))
      u_ring.write(ADDR_TONE_LAST, 16'(tone_last));
    if (shadow[ADDR_CONTROL] != 16'(order))
      u_ring.write(ADDR_CONTROL, 16'(order));
  endtask

  task automatic expect_status(logic [15:0] mask, string what);
    logic [15:0] expected = u_score.status();
    logic [15:0] value;
    bit          ok;
    u_ring.read(ADDR_STATUS, value, ok);
    if (ok && (value & mask) !== (expected & mask))
      fail($sformatf("STATUS reads 0x%04h, expected 0x%04h under mask 0x%04h (%s)", value, expected, mask, what));
  endtask

  // An antenna that has begun a capture and has not been released by a
  // search shows exactly one of its capture and finished bits, also while
  // its coarse delays are computed.
  task automatic expect_status_phases(string what);
    logic [15:0] value;
    bit          ok;
    bit          busy [4];
    int          started = u_score.searches;
    for (int a = 0; a < 4; a++)
      busy[a] = u_score.antenna_busy(a);
    u_ring.read(ADDR_STATUS, value, ok);
    if (!ok || u_score.searches != started)
      return;
    for (int a = 0; a < 4; a++)
      if (busy[a] && value[a] == value[4 + a])
        fail($sformatf("STATUS reads 0x%04h, antenna %0d shows capture %0d and finished %0d (%s)",
                       value, a, value[a], value[4 + a], what));
  endtask

  task automatic check_counters(string what);
    u_ring.expect_register(ADDR_NDP_COUNT, 16'(u_score.searches), what);
    u_ring.expect_register(ADDR_LOST_COUNT, 16'(u_score.lost_count), what);
    u_ring.expect_register(ADDR_REPORT_COUNT, 16'(u_score.reports_taken), what);
    expect_status(16'hFFFF, what);
  endtask

  // --------------------------------------------------------------------------
  // Ring checks of every run
  // --------------------------------------------------------------------------
  task automatic ring_smoke();
    ring_result_t result;
    int           id;
    scenario = "ring read-back";
    for (int r = 0; r < 10; r++)
      u_ring.expect_register(r, RESET_VALUE[r], "reset value");
    u_ring.expect_register(8'h0A, 16'h0000, "unlisted address");

    // frames that the node passes without acting
    u_ring.wait_free();
    u_ring.frame(header(3, OP_WRITE, 0, 0, ADDR_FRACTION), 16'h0011, result);
    u_ring.frame(header(0, OP_WRITE, 1, 1, ADDR_FRACTION), 16'h0012, result);
    u_ring.frame(header(0, OP_NONE, 0, 0, ADDR_FRACTION), 16'h0013, result);
    id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_FRACTION), 16'h0, 0);
    u_ring.queue_idle(2);
    u_ring.wait_result(id, result);
    u_ring.wait_free();
    u_ring.expect_register(ADDR_FRACTION, RESET_VALUE[ADDR_FRACTION], "after frames not addressed to the node");
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    ndp_signal signal = new_ndp(8);
    longint    cycles;
    scenario      = "workload";
    ready_percent = 100;
    send(signal);
    wait_fft();
    core_cycles(8000);
    expect_status(16'hFFFF, "during the search");
    wait_searches(1);
    cycles = u_score.last_search_cycles;
    $display("FIGURE search_cycles %0d", cycles);
    $display("FIGURE bins_per_sweep %0d", BINS);
    if (cycles > 32768 / BINS)
      fail($sformatf("search took %0d cycles from the last beat, over 32768 / %0d", cycles, BINS));
    wait_quiet();
    check_counters("after the workload search");
  endtask

  // --------------------------------------------------------------------------
  // conflicts
  // --------------------------------------------------------------------------
  task automatic test_conflicts();
    ndp_signal signal = new_ndp(8);
    longint    antenna_major;
    longint    code_major;
    ready_percent = 100;

    scenario = "conflicts: job_order 1";
    configure(128, WIDE_FIRST, WIDE_LAST, 1);
    u_ring.expect_register(ADDR_CONTROL, 16'h0001);
    send(signal);
    wait_searches(1);
    antenna_major = u_score.last_search_cycles;

    scenario = "conflicts: job_order 0";
    wait_quiet();
    configure(128, WIDE_FIRST, WIDE_LAST, 0);
    send(signal);
    wait_searches(2);
    code_major = u_score.last_search_cycles;

    note($sformatf("search cycles %0d with job_order 1, %0d with job_order 0", antenna_major, code_major));
    if (antenna_major <= code_major)
      fail($sformatf("job_order 1 search took %0d cycles, not longer than %0d with job_order 0",
                     antenna_major, code_major));
    wait_quiet();
    check_counters("after both orders");
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    ndp_signal    first  = quiet_ndp(source.range(0, 3), source.range(4, 7));
    ndp_signal    second = new_ndp(8);
    ndp_signal    third  = new_ndp(6);
    ndp_signal    fourth = new_ndp(8);
    search_record record;

    // A range and fraction that put first paths well past bin 0. The held
    // NDP has two users with no signal, whose jobs have no path.
    scenario = "backpressure: setup";
    configure(200, WIDE_FIRST, WIDE_LAST, 0);
    ready_percent = 0;

    scenario = "backpressure: first NDP held";
    send(first);
    wait_fft();
    while (u_score.open_searches() == 0)
      @(posedge core_clk);
    record = u_score.newest;
    while (u_score.cycle < u_score.streaming_end(record) + 64)
      @(posedge core_clk);

    scenario = "backpressure: second NDP during held reports";
    send(second, 3, 4);
    wait_fft();
    core_cycles(COARSE_MAX + 64);
    expect_status(16'hFEFF, "second NDP finished while reports are held");

    scenario = "backpressure: third NDP rejected";
    send(third);
    core_cycles(1500);
    expect_status(16'hFEFF, "third NDP followed");
    wait_fft();
    core_cycles(200);
    u_ring.expect_register(ADDR_LOST_COUNT, 16'd4, "third NDP rejected on four antennas");
    if (u_score.closed.size() != 0)
      fail("bench: a search closed while report_ready was held low");

    scenario = "backpressure: release";
    ready_spacing = 40;
    wait_searches(2);

    scenario = "backpressure: fourth NDP";
    send(fourth);
    wait_searches(3);
    ready_spacing = 0;
    ready_percent = 100;
    wait_quiet();
    check_counters("after four NDPs");
  endtask

  // --------------------------------------------------------------------------
  // capture
  // --------------------------------------------------------------------------
  task automatic test_capture();
    ndp_signal  signal;
    beat_list_t beats;
    int         done = 0;
    ready_percent = 75;

    scenario = "capture: reset released mid-NDP";
    signal = new_ndp(8);
    core_reset_fall();
    core_cycles(48);
    send(signal);
    core_cycles(1500 + source.range(0, 400));
    core_reset_rise(0);
    configure(128, SHORT_FIRST, SHORT_LAST, 0);
    u_ring.write(ADDR_TIMEOUT, 16'd4);
    wait_fft();
    core_cycles(100);
    if (u_score.open_searches() != 0 || u_score.closed.size() != done)
      fail("bench: the partial NDP started a search in the tracker");
    send(new_ndp(8));
    wait_searches(++done);

    scenario = "capture: abandoned capture";
    wait_quiet();
    signal = new_ndp(8);
    for (int a = 0; a < 4; a++) begin
      beat_list_t rest;
      beats = head(new_ndp(8).beats(a), 1, 100 + 300 * a);
      rest  = signal.beats(a);
      rest[0].gap = 40;
      foreach (rest[k])
        beats.push_back(rest[k]);
      u_fft.send(a, beats);
    end
    wait_searches(++done);
    wait_quiet();
    check_counters("after the abandoned capture");

    // pauses just inside the time-out of 256 cycles must not end a capture
    scenario = "capture: pauses under the time-out";
    signal = new_ndp(8);
    for (int a = 0; a < 4; a++) begin
      beats = signal.beats(a);
      for (int k = 0; k < 4; k++)
        beats[source.range(1, 4095)].gap = 256 - TIMEOUT_TOL - 2 - source.range(0, 8);
      u_fft.send(a, beats);
    end
    wait_searches(++done);

    scenario = "capture: time-out off";
    wait_quiet();
    u_ring.write(ADDR_TIMEOUT, 16'h0000);
    signal = new_ndp(8);
    for (int a = 0; a < 4; a++) begin
      beats = signal.beats(a);
      beats[source.range(1, 4095)].gap = 400 + source.range(0, 200);
      u_fft.send(a, beats);
    end
    wait_searches(++done);

    // one fault on each antenna: a time-out on antenna 0, after which the
    // rest of its NDP must be ignored, missing tones on 1, a repeated tone
    // on 2 and a skipped symbol on 3
    scenario = "capture: order errors";
    wait_quiet();
    u_ring.write(ADDR_TIMEOUT, 16'd4);
    signal = new_ndp(8);
    for (int a = 0; a < 4; a++) begin
      beats = signal.beats(a);
      case (a)
        0: beats[find_beat(beats, 3, 601)].gap = 256 + TIMEOUT_TOL + 2 + source.range(0, 40);
        1: beats = remove_beat(remove_beat(beats, 1, 509), 1, 510);
        2: beats = repeat_beat(beats, 2, 77);
        default: beats = drop_symbol(beats, 1);
      endcase
      u_fft.send(a, beats);
    end
    wait_searches(++done);
    wait_quiet();
    expect_status(16'hFFFF, "order error on every antenna");

    // a capture in progress and the order errors, then a core reset that
    // must clear both
    scenario = "capture: reset after order errors";
    u_fft.send(0, signal.beats(0));
    core_cycles(300);
    expect_status(16'hFFFF, "before the reset");
    core_reset(48);
    core_cycles(40);
    check_counters("after the reset");
    for (int r = 1; r < 6; r++)
      u_ring.expect_register(r, RESET_VALUE[r], "after the reset");

    scenario = "capture: time-out lowered in a wait";
    wait_fft();
    u_score.timeout_open = 1;
    for (int round = 0; round < 4; round++)
      lowered_timeout(20 + 24 * round);
    u_score.timeout_open = 0;
    check_counters("after the lowered time-outs");
  endtask

  // Beats (0, 0) and (0, 1) at edges stop - 1 and stop, (0, 2) after a wait
  // of pause cycles, then beats every KEEP_SPACING cycles
  localparam int KEEP_SPACING = 40;
  localparam int KEEP_BEATS   = 12;
  localparam int HEADER_LEAD  = 9;    // ring edges from the alignment to the header

  function automatic beat_list_t paused_beats(int stop, int pause);
    beat_list_t beats;
    for (int t = 0; t < 3 + KEEP_BEATS; t++)
      beats.push_back('{symbol: 0, tone: t, i: source.range(-900, 900), q: source.range(-900, 900),
                        gap: t == 0 ? stop - 1 : t == 1 ? 0 : t == 2 ? pause - 1 : KEEP_SPACING - 1});
    return beats;
  endfunction

  // TIMEOUT goes from its reset value to 1 while antennas 0 to 2 wait. The
  // write can land anywhere from its data beat at the node (edge land) to
  // the end of the handshake, so only antenna 0 has a fixed outcome. Its
  // wait reaches 64 cycles about 7 cycles before land, so it must live
  // through its pause of 112 and must not end at 96. Antenna 1 reaches 64 at
  // edge land + pair and pauses 112, antenna 2 reaches 64 four cycles later
  // and pauses 80. Under the 64-cycle rule antenna 1 can only have ended if
  // antenna 2 has. A comparison at 96 ends antenna 1 alone for a landing
  // from about land + pair + 6 to land + pair + 31.
  task automatic lowered_timeout(int pair);
    ring_result_t result;
    logic [15:0]  value;
    bit           ok;
    real          ring_edge;
    real          first_edge;
    int           land;
    int           id;

    core_cycles(40);
    u_ring.wait_free();

    // beat timing against the ring edge that carries the header
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge core_clk);
    first_edge = $realtime + core_period;
    land = int'($ceil((ring_edge + (HEADER_LEAD + 1) * ring_period - first_edge) / core_period));
    #(core_period / 4.0);
    u_fft.send(0, paused_beats(land - 72, 112));
    u_fft.send(1, paused_beats(land + pair - 64, 112));
    u_fft.send(2, paused_beats(land + pair - 60, 80));

    repeat (HEADER_LEAD - 1) @(posedge ring_clk);
    #1;
    id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_TIMEOUT), 16'd1, 1);
    u_ring.queue_idle(1);
    u_ring.wait_result(id, result);
    if (!result.accepted)
      fail("ring: TIMEOUT write refused by a free node");

    // STATUS while the antennas that live still get beats
    while ($realtime < first_edge + (land + pair + 150) * core_period)
      @(posedge core_clk);
    u_ring.read(ADDR_STATUS, value, ok);
    if (ok) begin
      note($sformatf("pair at land + %0d: STATUS 0x%04h", pair, value));
      if (value[0] !== 1'b1 || value[4] !== 1'b0 || value[9] !== 1'b0)
        fail($sformatf("STATUS 0x%04h: antenna 0 ended, its wait passed 64 cycles before TIMEOUT was lowered", value));
      if (value[5] && !value[6])
        fail($sformatf("STATUS 0x%04h: antenna 1 ended and antenna 2 lives, the wait was not compared at 64 cycles",
                       value));
      for (int a = 1; a < 3; a++)
        if (value[a] == value[4 + a] || value[9 + a] !== value[4 + a])
          fail($sformatf("STATUS 0x%04h: antenna %0d is neither capturing nor ended by a time-out", value, a));
      if (value[3] || value[7] || value[8] || value[12] || value[13])
        fail($sformatf("STATUS 0x%04h: antenna 3 or the search is not idle", value));
    end

    core_reset_fall();
    u_fft.flush();
    core_reset_rise(48);
  endtask

  // --------------------------------------------------------------------------
  // idle
  // --------------------------------------------------------------------------
  task automatic test_idle();
    ndp_signal  signal = new_ndp(8);
    beat_list_t beats;
    int         order [4] = '{0, 1, 2, 3};
    ready_percent = 70;

    scenario = "idle: uneven gaps";
    configure(128, WIDE_FIRST, WIDE_LAST, 0);
    for (int a = 0; a < 4; a++) begin
      case (a)
        0: beats = scatter(signal.beats(a), source, 5, 3);
        1: beats = scatter(signal.beats(a), source, 50, 2);
        2: beats = scatter(signal.beats(a), source, 1, 200);
        default: beats = scatter(signal.beats(a), source, 20, 12);
      endcase
      beats[0].gap = source.range(0, 900);
      u_fft.send(a, beats);
    end
    wait_searches(1);

    // STATUS is read as soon as the first antenna ends, while it computes
    // its coarse delays and the last one is still capturing
    scenario = "idle: antennas out of step";
    wait_quiet();
    signal = new_ndp(7);
    for (int k = 3; k > 0; k--) begin
      int j    = source.range(0, k);
      int swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 4; k++) begin
      beats = scatter(signal.beats(order[k]), source, 10, 6);
      beats[0].gap = 400 * k + source.range(0, 100);
      u_fft.send(order[k], beats);
    end
    while (!u_score.antenna_finished(0) && !u_score.antenna_finished(1)
           && !u_score.antenna_finished(2) && !u_score.antenna_finished(3))
      @(posedge core_clk);
    expect_status_phases("first antenna ended");
    wait_searches(2);
    wait_quiet();
    check_counters("after the idle cases");
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  task automatic register_map();
    ring_result_t first;
    ring_result_t second;
    logic [15:0]           value;
    bit                    ok;
    int                    id;

    scenario = "resets: register map";
    for (int r = 0; r < 10; r++)
      u_ring.write(r, 16'hFFFF);
    u_ring.write(8'h0A, 16'h1234);
    u_ring.write(8'hFF, 16'h4321);
    for (int r = 0; r < 10; r++)
      u_ring.expect_register(r, FIELD_MASK[r] == 0 ? RESET_VALUE[r] : FIELD_MASK[r], "after writing 0xFFFF");
    u_ring.expect_register(8'h0A, 16'h0000, "unlisted address after a write");
    u_ring.expect_register(8'hFF, 16'h0000, "unlisted address after a write");
    for (int r = 1; r < 6; r++)
      u_ring.write(r, RESET_VALUE[r]);

    scenario = "resets: back-to-back writes";
    u_ring.wait_free();
    id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_FRACTION), 16'h0011, 1);
    void'(u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_TONE_LAST), 16'h01F0, 1));
    u_ring.queue_idle(1);
    u_ring.wait_result(id, first);
    u_ring.wait_result(id + 1, second);
    if (!first.accepted || second.accepted)
      fail($sformatf("back-to-back writes: accepted %0d then %0d, expected 1 then 0", first.accepted, second.accepted));
    u_ring.write(ADDR_TONE_LAST, 16'h01F0);
    u_ring.expect_register(ADDR_FRACTION, 16'h0011);
    u_ring.expect_register(ADDR_TONE_LAST, 16'h01F0);

    scenario = "resets: read request and fetch";
    u_ring.wait_free();
    id = u_ring.queue_frame(header(0, OP_REQUEST, 0, 0, ADDR_FRACTION), 16'h5555, 1);
    void'(u_ring.queue_frame(header(0, OP_FETCH, 0, 0, ADDR_FRACTION), 16'hA5A5, 1));
    u_ring.queue_idle(1);
    u_ring.wait_result(id, first);
    u_ring.wait_result(id + 1, second);
    if (!first.accepted || second.accepted || second.out_data !== 16'hA5A5)
      fail($sformatf("request then fetch in one run: accepted %0d then %0d, fetch data 0x%04h, expected 1, 0, 0xA5A5",
                     first.accepted, second.accepted, second.out_data));
    for (int k = 0; k < 2; k++) begin
      u_ring.wait_free();
      u_ring.frame(header(0, OP_FETCH, 0, 0, ADDR_FRACTION), 16'h0F0F, first);
      if (!first.accepted || first.out_data !== 16'h0011)
        fail($sformatf("fetch %0d of a completed read: accepted %0d data 0x%04h, expected 1 and 0x0011",
                       k, first.accepted, first.out_data));
    end
    u_ring.wait_free();
    u_ring.frame(header(0, OP_FETCH, 0, 0, ADDR_TONE_LAST), 16'h0F0F, first);
    if (first.accepted)
      fail("fetch of an address with no completed read was accepted");
    u_ring.expect_register(ADDR_TONE_LAST, 16'h01F0);
    u_ring.wait_free();
    u_ring.frame(header(0, OP_FETCH, 0, 0, ADDR_FRACTION), 16'h0F0F, first);
    if (first.accepted)
      fail("fetch of an address whose read was replaced by a later request was accepted");

    scenario = "resets: write then request";
    u_ring.wait_free();
    id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_TIMEOUT), 16'h0777, 1);
    void'(u_ring.queue_frame(header(0, OP_REQUEST, 0, 0, ADDR_TIMEOUT), 16'h0000, 1));
    void'(u_ring.queue_frame(header(2, OP_WRITE, 0, 0, ADDR_TIMEOUT), 16'h0888, 1));
    u_ring.queue_idle(1);
    u_ring.wait_result(id, first);
    u_ring.wait_result(id + 1, second);
    u_ring.wait_result(id + 2, second);
    u_ring.expect_register(ADDR_TIMEOUT, 16'h0777);
    for (int r = 1; r < 6; r++)
      u_ring.write(r, RESET_VALUE[r]);
  endtask

  // Core reset at a swept delay after a write header, then an access in the
  // first ring cycle after the reset or in the first one that must accept.
  task automatic core_reset_in_write(int step, int steps);
    ring_result_t result;
    logic [15:0]           value = 16'(source.range(0, 511));
    int                    id;
    longint                rise;
    if (value == 16'h0080)
      value = 16'h0081;
    u_ring.wait_free();
    id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_FRACTION), value, 1);
    u_ring.queue_idle(1);
    while (u_ring.presented.frame != id)
      @(posedge ring_clk);
    #(ring_period * 13.0 * (step + source.uniform()) / steps);
    core_reset_fall();
    core_cycles(48);
    @(posedge ring_clk);
    #(0.1);
    if (step % 2 == 0)
      void'(u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_TONE_LAST), 16'(source.range(0, 1023)), 1));
    @(posedge ring_clk);
    #(ring_period * (0.1 + 0.8 * source.uniform()));
    core_rst_n = 1;
    u_ring.wait_result(id, result);
    @(posedge ring_clk);
    rise = u_ring.core_rise;
    if (step % 2 == 1) begin
      while (u_ring.edge_count < rise + 3)
        @(posedge ring_clk);
      u_ring.frame(header(0, OP_REQUEST, 0, 0, ADDR_FRACTION), 16'h0000, result);
    end
    u_ring.edges(BUSY_EDGES + 2);
    u_ring.expect_register(ADDR_FRACTION, 16'h0080, $sformatf("core reset %0d of %0d in a write", step, steps));
    u_ring.expect_register(ADDR_TONE_LAST, shadow[ADDR_TONE_LAST], "access at the first cycle after a core reset");
  endtask

  task automatic ring_reset_in_write(int step, int steps);
    logic [15:0] value = 16'(source.range(0, 511));
    int          id;
    u_ring.wait_free();
    if (step % 2 == 0) begin
      id = u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_FRACTION), value, 1);
      u_ring.queue_idle(1);
      while (u_ring.presented.frame != id)
        @(posedge ring_clk);
      #(ring_period * 13.0 * (step + source.uniform()) / steps);
    end
    #(ring_period * (0.05 + 0.9 * source.uniform()));
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #(0.1);
    if (step % 4 == 2)
      void'(u_ring.queue_frame(header(0, OP_WRITE, 0, 0, ADDR_TONE_LAST), 16'(source.range(0, 1023)), 1));
    u_ring.queue_idle(4);
    @(posedge ring_clk);
    #(ring_period * (0.1 + 0.8 * source.uniform()));
    ring_rst_n = 1;
    if (step % 2 == 1) begin
      ring_result_t result;
      @(posedge ring_clk);
      while (u_ring.edge_count < u_ring.ring_rise + 3)
        @(posedge ring_clk);
      u_ring.frame(header(0, OP_WRITE, 0, 0, ADDR_TONE_FIRST), 16'(source.range(0, 1023)), result);
    end
    u_ring.wait_free();
    u_ring.settle_register(ADDR_FRACTION);
    u_ring.settle_register(ADDR_TONE_LAST);
    u_ring.expect_register(ADDR_TONE_FIRST, shadow[ADDR_TONE_FIRST], "registers keep their values over a ring reset");
  endtask

  bit traffic_stop    = 0;
  bit traffic_running = 0;

  task automatic ring_traffic();
    logic [15:0] value;
    bit          ok;
    traffic_running = 1;
    while (!traffic_stop) begin
      u_ring.write(ADDR_TIMEOUT, 16'(source.range(16'h0400, 16'hFFFF)));
      if (traffic_stop)
        break;
      u_ring.read(ADDR_TIMEOUT, value, ok);
      if (traffic_stop)
        break;
      u_ring.read(ADDR_ID, value, ok);
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(posedge ring_clk);
  endtask

  // kind 0: core reset, 1: ring reset, 2: both
  // Kinds 0 and 2 reset the core after at least one finished search, in the
  // middle of the next NDP or its search, with the read-write registers away
  // from their reset values.
  task automatic reset_in_traffic(int kind);
    ndp_signal signal = new_ndp(8);
    int        done   = u_score.closed.size();
    int        delay  = source.range(300, 7000);
    ready_percent = 50;
    configure(kind == 1 ? 128 : 100, SHORT_FIRST, SHORT_LAST, kind == 0 ? 1 : 0);
    wait_quiet();
    if (kind != 1 && u_score.searches == 0) begin
      send(new_ndp(8));
      wait_searches(++done);
      wait_quiet();
    end
    traffic_stop = 0;
    fork
      ring_traffic();
    join_none
    send(signal);
    if (kind == 0) begin
      while (u_score.open_searches() == 0 || u_score.newest.count < 2)
        @(posedge core_clk);
      delay = source.range(0, 600);
      note($sformatf("core reset %0d cycles after the second report of a search", delay));
    end else
      note($sformatf("reset kind %0d at %0d cycles into the NDP", kind, delay));
    core_cycles(delay);

    if (kind == 1) begin
      ring_reset(4);
      stop_traffic();
      wait_searches(done + 1);
      u_ring.wait_free();
      u_ring.settle_register(ADDR_TIMEOUT);
      u_ring.expect_register(ADDR_TONE_FIRST, 16'(SHORT_FIRST), "after a ring reset in traffic");
      u_ring.expect_register(ADDR_TONE_LAST, 16'(SHORT_LAST), "after a ring reset in traffic");
      wait_quiet();
      check_counters("after a ring reset in traffic");
      return;
    end

    if (kind == 2) begin
      fork
        core_reset(48);
        begin
          #(core_period * source.range(0, 30));
          ring_reset(4);
        end
      join
    end else
      core_reset(48);
    u_fft.flush();

    // start beat at the 16th core edge after the reset
    signal = new_ndp(8);
    for (int a = 0; a < 4; a++) begin
      beat_list_t beats = signal.beats(a);
      beats[0].gap = TAKE_EDGE - 2;
      u_fft.send(a, beats);
    end
    stop_traffic();
    u_ring.settle_register(ADDR_TIMEOUT);
    check_counters("right after the reset");
    for (int r = 1; r < 5; r++)
      u_ring.expect_register(r, RESET_VALUE[r], "right after the reset");
    configure(128, SHORT_FIRST, SHORT_LAST, 0);
    wait_searches(done + 1);
    wait_quiet();
    check_counters("after the NDP that follows the reset");
  endtask

  task automatic read_cancelled(bit core);
    ring_result_t result;
    u_ring.wait_free();
    u_ring.frame(header(0, OP_REQUEST, 0, 0, ADDR_TONE_FIRST), 16'h0000, result);
    u_ring.edges(BUSY_EDGES + 2);
    if (core)
      core_reset(48);
    else
      ring_reset(4);
    u_ring.wait_free();
    u_ring.frame(header(0, OP_FETCH, 0, 0, ADDR_TONE_FIRST), 16'h3C3C, result);
    if (result.accepted)
      fail($sformatf("fetch of a read requested before a %s reset was accepted", core ? "core" : "ring"));
  endtask

  task automatic test_resets();
    register_map();

    scenario = "resets: read cancelled by a core reset";
    read_cancelled(1);
    scenario = "resets: read cancelled by a ring reset";
    read_cancelled(0);

    scenario = "resets: core reset in a write";
    for (int step = 0; step < 14; step++)
      core_reset_in_write(step, 14);

    scenario = "resets: ring reset in a write";
    for (int step = 0; step < 8; step++)
      ring_reset_in_write(step, 8);

    scenario = "resets: core reset in traffic";
    reset_in_traffic(0);
    scenario = "resets: ring reset in traffic";
    reset_in_traffic(1);
    scenario = "resets: both resets in traffic";
    reset_in_traffic(2);
  endtask

  // --------------------------------------------------------------------------
  // gated
  // --------------------------------------------------------------------------
  task automatic test_gated();
    ndp_signal signal = new_ndp(8);
    ready_percent = 80;

    scenario = "gated: reset with the stream idle";
    configure(128, SHORT_FIRST, SHORT_LAST, 0);
    for (int a = 0; a < 4; a++)
      u_fft.send(a, head(signal.beats(a), 1, 700));
    wait_fft();
    core_cycles(300);
    core_reset(48);
    core_cycles(40);
    check_counters("right after the reset");

    scenario = "gated: rest of the cut NDP";
    configure(128, SHORT_FIRST, SHORT_LAST, 0);
    for (int a = 0; a < 4; a++)
      u_fft.send(a, tail(signal.beats(a), 1, 701));
    wait_fft();
    core_cycles(COARSE_MAX + START_MAX);
    if (u_score.open_searches() != 0)
      fail("bench: the tracker started a search on the rest of a cut NDP");

    scenario = "gated: full NDP";
    send(new_ndp(8));
    wait_searches(1);
    wait_quiet();
    check_counters("after the full NDP");
  endtask

  // --------------------------------------------------------------------------
  // firstpath
  // --------------------------------------------------------------------------
  // Each job holds two tones of its group with small values, so that bin
  // powers are small integers and a bin power of exactly F / 256 of the peak
  // is found for some F below 256.
  function automatic ndp_signal tie_ndp(int tone_first, int tone_last, int absent);
    ndp_signal signal = new;
    signal.clear();
    for (int a = 0; a < 4; a++)
      for (int u = 0; u < 8; u++) begin
        int code  = u / 2;
        int group = u % 2;
        int first = tone_first % 2 == group ? tone_first : tone_first + 1;
        int count = sweep_tones(tone_first, tone_last, group);
        if (u == absent || u == (absent + 3) % 8)
          continue;
        for (int p = 0; p < 2; p++) begin
          int t  = (first + 2 * source.range(0, count - 1)) % 1024;
          int hi = source.range(-100, 100);
          int hq = source.range(-100, 100);
          for (int n = 0; n < 4; n++) begin
            signal.i[a][n][t] += ltf_sign(t) * cover_matrix(code, n) * hi;
            signal.q[a][n][t] += ltf_sign(t) * cover_matrix(code, n) * hq;
          end
        end
      end
    return signal;
  endfunction

  function automatic int find_tie(ndp_signal signal, int tone_first, int tone_last, output int jobs);
    ndp_capture capture = new;
    int         hits [256];
    int         best = -1;
    foreach (hits[f])
      hits[f] = 0;
    for (int a = 0; a < 4; a++)
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++) begin
          capture.i[a][n][t] = signal.i[a][n][t];
          capture.q[a][n][t] = signal.q[a][n][t];
        end
    for (int a = 0; a < 4; a++)
      for (int u = 0; u < 8; u++) begin
        longint power [16];
        longint peak = 0;
        void'(bin_powers(capture, a, u, tone_first, tone_last, power));
        for (int j = 0; j < 16; j++)
          if (power[j] > peak)
            peak = power[j];
        if (peak == 0)
          continue;
        for (int f = 1; f < 256; f++)
          for (int j = 0; j < 16; j++) begin
            if (256 * power[j] > f * peak)
              break;
            if (256 * power[j] == f * peak) begin
              hits[f]++;
              break;
            end
          end
      end
    jobs = 0;
    for (int f = 1; f < 256; f++)
      if (hits[f] > jobs) begin
        jobs = hits[f];
        best = f;
      end
    return best;
  endfunction

  // Shaped jobs
  function automatic void bin_sums(ndp_capture capture, int antenna, int user, int tone_first, int tone_last,
                                   output longint sum_re [16], output longint sum_im [16]);
    int code   = user / 2;
    int group  = user % 2;
    int span   = (tone_last - tone_first + 1024) % 1024;
    int start  = tone_first % 2 != group ? 1 : 0;
    int coarse = coarse_delay(capture, antenna, user);
    foreach (sum_re[j]) begin
      sum_re[j] = 0;
      sum_im[j] = 0;
    end
    for (int offset = start; offset <= span; offset += 2) begin
      int tone = (tone_first + offset) % 1024;
      int e_i, e_q, w_r, w_i;
      estimate(capture, antenna, code, tone, e_i, e_q);
      for (int j = 0; j < 16; j++) begin
        twiddle(signed_index(tone) * bin_delay(coarse, j), w_r, w_i);
        sum_re[j] += longint'(e_i) * w_r - longint'(e_q) * w_i;
        sum_im[j] += longint'(e_i) * w_i + longint'(e_q) * w_r;
      end
    end
  endfunction

  function automatic int peak_bin(longint power [16]);
    int best = 0;
    for (int j = 1; j < 16; j++)
      if (power[j] > power[best])
        best = j;
    return best;
  endfunction

  function automatic bit on_midpoint(longint value);
    return (value & 64'hFFFF) == 64'h8000;
  endfunction

  // The peak bin's real and imaginary sums are moved onto 32768 modulo
  // 65536, where (A + 32768) >>> 16 is not odd symmetric. A twiddle that is
  // off by a quarter or half turn, which leaves every power unchanged
  // elsewhere, then changes the peak. The move adds v at two tones of the
  // sweep, found by solving the sums modulo 16384 in v.
  function automatic bit shape_midpoint(code_plan plan, ndp_signal signal, int antenna, int user,
                                        int tone_first, int tone_last);
    localparam int REACH = 120;
    int         code  = user / 2;
    int         group = user % 2;
    int         first = tone_first % 2 == group ? tone_first : tone_first + 1;
    int         count = sweep_tones(tone_first, tone_last, group);
    ndp_capture capture;
    longint     power  [16];
    longint     sum_re [16];
    longint     sum_im [16];
    int         coarse, peak, delay;
    longint     target_re, target_im;

    plan.paint(antenna, user, 250.0, 16.0 + 990.0 * source.uniform(), 6.2831853 * source.uniform());
    plan.render(signal, antenna);
    capture = capture_of(signal);
    coarse  = bin_powers(capture, antenna, user, tone_first, tone_last, power);
    peak    = peak_bin(power);
    delay   = bin_delay(coarse, peak);
    bin_sums(capture, antenna, user, tone_first, tone_last, sum_re, sum_im);
    target_re = ((32768 - sum_re[peak]) & 65535) >> 2;
    target_im = ((32768 - sum_im[peak]) & 65535) >> 2;

    for (int attempt = 0; attempt < 6; attempt++) begin
      int     one = (first + 2 * source.range(0, count - 1)) % 1024;
      int     two = (first + 2 * source.range(0, count - 1)) % 1024;
      int     one_r, one_i, two_r, two_i;
      longint inverse;
      longint best      = -1;
      int     best_x, best_y, best_p, best_q;
      twiddle(signed_index(one) * delay, one_r, one_i);
      twiddle(signed_index(two) * delay, two_r, two_i);
      if (one == two || ltf_sign(one) == 0 || ltf_sign(two) == 0 || (one_r * one_r + one_i * one_i) % 2 == 0)
        continue;

      // inverse of the odd determinant modulo 16384
      inverse = one_r * one_r + one_i * one_i;
      for (int step = 0; step < 4; step++)
        inverse = (inverse * (2 - (one_r * one_r + one_i * one_i) * inverse)) & 16383;

      for (int p = -REACH; p <= REACH; p++)
        for (int q = -REACH; q <= REACH; q++) begin
          longint rest_re = (target_re - (p * two_r - q * two_i)) & 16383;
          longint rest_im = (target_im - (p * two_i + q * two_r)) & 16383;
          longint x = (inverse * ((one_r * rest_re + one_i * rest_im) & 16383)) & 16383;
          longint y = (inverse * ((one_r * rest_im - one_i * rest_re) & 16383)) & 16383;
          longint move_re, move_im, size;
          if (x >= 8192) x -= 16384;
          if (y >= 8192) y -= 16384;
          if (x > REACH || x < -REACH || y > REACH || y < -REACH)
            continue;
          move_re = 4 * (x * one_r - y * one_i + p * two_r - q * two_i);
          move_im = 4 * (x * one_i + y * one_r + p * two_i + q * two_r);
          size    = move_re * move_re + move_im * move_im;
          if (best < 0 || size < best) begin
            best   = size;
            best_x = int'(x);
            best_y = int'(y);
            best_p = p;
            best_q = q;
          end
        end
      if (best < 0)
        continue;

      plan.re[antenna][code][one] += best_x;
      plan.im[antenna][code][one] += best_y;
      plan.re[antenna][code][two] += best_p;
      plan.im[antenna][code][two] += best_q;
      plan.render(signal, antenna);
      capture = capture_of(signal);
      if (bin_powers(capture, antenna, user, tone_first, tone_last, power) == coarse && peak_bin(power) == peak) begin
        bin_sums(capture, antenna, user, tone_first, tone_last, sum_re, sum_im);
        if (on_midpoint(sum_re[peak]) && on_midpoint(sum_im[peak]))
          return 1;
      end
      plan.re[antenna][code][one] -= best_x;
      plan.im[antenna][code][one] -= best_y;
      plan.re[antenna][code][two] -= best_p;
      plan.im[antenna][code][two] -= best_q;
    end
    return 0;
  endfunction

  // Strong tones outside the sweep set the coarse delay D, and the sweep
  // holds a path at D + 6.3 to D + 6.45, so bin 14 is both the peak and,
  // at a high fraction, the first path. Bins 0 to 13 then all stay under
  // the threshold.
  function automatic bit shape_late_peak(code_plan plan, ndp_signal signal, int antenna, int user,
                                         int tone_first, int tone_last, int fraction);
    real         outside = 16.0 + 990.0 * source.uniform();
    real         phase   = 6.2831853 * source.uniform();
    real         later   = outside + 6.4;
    ndp_capture  capture;
    longint      power [16];
    logic [63:0] word;
    int          coarse;
    plan.paint(antenna, user, 400.0, outside, phase, tone_first, tone_last, 0);
    for (int attempt = 0; attempt < 6; attempt++) begin
      plan.paint(antenna, user, 200.0, later, phase, tone_first, tone_last, 1);
      plan.render(signal, antenna);
      capture = capture_of(signal);
      coarse  = bin_powers(capture, antenna, user, tone_first, tone_last, power);
      word    = report_word(antenna, user, coarse, power, fraction);
      if (peak_bin(power) == 14 && !word[61] && word[18:15] == 4'd14)
        return 1;
      later = coarse + 6.3 + 0.15 * source.uniform();
    end
    return 0;
  endfunction

  task automatic test_firstpath();
    localparam int FIRST       = 200;
    localparam int LAST        = 263;
    localparam int SHAPE_FIRST = 150;
    localparam int SHAPE_LAST  = 405;
    localparam int SHAPE_F     = 250;
    ndp_signal    signal;
    code_plan     plan     = new;
    search_record record;
    int           fraction = -1;
    int           jobs;
    int           shaped   = 0;
    ready_percent = 90;

    scenario = "firstpath: tie below 256";
    for (int attempt = 0; attempt < 20 && fraction < 0; attempt++) begin
      signal   = tie_ndp(FIRST, LAST, source.range(0, 7));
      fraction = find_tie(signal, FIRST, LAST, jobs);
    end
    if (fraction < 0)
      fail("bench: no NDP with a bin exactly at the threshold was found");
    else begin
      note($sformatf("FRACTION %0d puts a bin exactly on the threshold in %0d jobs", fraction, jobs));
      configure(fraction, FIRST, LAST, 0);
      send(signal);
      wait_searches(1);
    end

    scenario = "firstpath: F = 256";
    wait_quiet();
    configure(256, FIRST, LAST, 0);
    send(signal);
    wait_searches(2);

    scenario = "firstpath: F = 0";
    wait_quiet();
    configure(0, FIRST, LAST, 0);
    send(signal);
    wait_searches(3);

    // half of the jobs with the peak sums on the rounding midpoint, the
    // other half with peak and first path in bin 14
    scenario = "firstpath: shaped profiles";
    plan.clear();
    signal = plan.signal();
    for (int a = 0; a < 4; a++)
      for (int u = 0; u < 8; u++) begin
        bit done = 0;
        for (int attempt = 0; attempt < 8 && !done; attempt++)
          done = (a + u) % 2 == 0 ? shape_midpoint(plan, signal, a, u, SHAPE_FIRST, SHAPE_LAST)
                                  : shape_late_peak(plan, signal, a, u, SHAPE_FIRST, SHAPE_LAST, SHAPE_F);
        if (!done)
          fail($sformatf("bench: job of antenna %0d user %0d could not be shaped", a, u));
        shaped += done;
      end
    note($sformatf("%0d of 32 jobs shaped", shaped));

    // reports held until every job has been read, then taken one at a
    // time, so that results queue inside the search partition
    wait_quiet();
    configure(SHAPE_F, SHAPE_FIRST, SHAPE_LAST, 0);
    ready_percent = 0;
    send(signal);
    wait_fft();
    while (u_score.open_searches() == 0)
      @(posedge core_clk);
    record = u_score.newest;
    while (u_score.cycle < u_score.streaming_end(record) + 64)
      @(posedge core_clk);
    ready_spacing = 40;
    wait_searches(4);
    ready_spacing = 0;
    wait_quiet();
    check_counters("after the first-path cases");
  endtask

  // --------------------------------------------------------------------------
  // tones
  // --------------------------------------------------------------------------
  task automatic test_tones();
    int first [3] = '{401, 1001, 509};
    int last  [3] = '{620, 40, 548};
    ready_percent = 90;
    for (int k = 0; k < 3; k++) begin
      scenario = $sformatf("tones: %0d to %0d", first[k], last[k]);
      wait_quiet();
      configure(128, first[k], last[k], 0);
      send(new_ndp(8));
      wait_searches(k + 1);
    end

    scenario = "tones: full scale, 256 tones";
    wait_quiet();
    configure(128, 640, 895, 0);
    send(full_scale_ndp(0, 1));
    wait_searches(4);

    scenario = "tones: full scale, other codes";
    wait_quiet();
    configure(128, WIDE_FIRST, WIDE_LAST, 0);
    send(full_scale_ndp(2, 3));
    wait_searches(5);
    wait_quiet();
    check_counters("after the tone ranges");
  endtask

  // --------------------------------------------------------------------------
  // overrun
  // --------------------------------------------------------------------------
  // The second NDP starts on each antenna at its own distance from a job
  // boundary of the running search: well before, well after or inside the
  // margin where either outcome is legal.
  task automatic test_overrun();
    localparam int FIRST = 924;
    localparam int LAST  = 100;
    ndp_signal    first  = new_ndp(8);
    ndp_signal    second = new_ndp(8);
    search_record record;
    longint       base;
    longint       start [4];
    int           order [4] = '{0, 1, 2, 3};
    int           length;
    int           round  [4] = '{1, 1, 2, 3};
    int           offset [4];
    ready_percent = 100;

    scenario = "overrun: first NDP";
    configure(128, FIRST, LAST, 0);
    send(first);
    while (u_score.open_searches() == 0 || u_score.newest.first_report < 0)
      @(posedge core_clk);
    record = u_score.newest;
    length = record.job_cycles(0, BINS);
    base   = record.first_report - record.job_cycles(1, BINS);
    offset = '{-500, 500, source.range(-100, 100), 600};
    for (int k = 3; k > 0; k--) begin
      int j = source.range(0, k);
      int swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end

    scenario = "overrun: second NDP in the search";
    for (int k = 0; k < 4; k++) begin
      int         a     = order[k];
      beat_list_t beats = second.beats(a);
      start[a] = base + longint'(round[k] + 1) * length + offset[k];
      beats[0].gap = int'(start[a] - u_score.cycle - 2);
      note($sformatf("antenna %0d starts at cycle %0d, %0d from the end of round %0d", a, start[a], offset[k], round[k]));
      u_fft.send(a, beats);
    end
    wait_searches(2);
    for (int a = 0; a < 4; a++)
      if (record.capture_start[a] < 0)
        fail($sformatf("bench: the second NDP did not start on antenna %0d during the search", a));
    wait_quiet();
    check_counters("after the overrun case");
  endtask

  // --------------------------------------------------------------------------
  // priority
  // --------------------------------------------------------------------------
  // The allocator model of the revision under test gives the streaming time
  // and each job's last read. A report follows its job's last read after a
  // fixed delay unless it queues behind another, so the first report of each
  // job_order 1 round moves with the round's first last read.
  localparam int ROUND_TOL = 2;
  localparam int TOTAL_TOL = 8;

  function automatic int round_first(int grants [32], int round);
    int first = grants[8 * round];
    for (int u = 1; u < 8; u++)
      if (grants[8 * round + u] < first)
        first = grants[8 * round + u];
    return first;
  endfunction

  function automatic longint round_taken(search_record record, int round);
    longint first = record.taken[round][0];
    for (int u = 1; u < 8; u++)
      if (record.taken[round][u] < first)
        first = record.taken[round][u];
    return first;
  endfunction

  // One search in each order on one range, both against the model
  task automatic orders_against_model(int first, int last, bit need_priority);
    int           grants [32];
    int           other  [32];
    int           held, wait_longest, other_held;
    int           model_default, model_antenna, model_other;
    longint       measured_default, measured_antenna;
    search_record record;

    model_default = search_schedule(0, first, last, STARVATION_PRIORITY, grants, held, wait_longest, 16 / BINS);
    model_antenna = search_schedule(1, first, last, STARVATION_PRIORITY, grants, held, wait_longest, 16 / BINS);
    model_other   = search_schedule(1, first, last, !STARVATION_PRIORITY, other, other_held, wait_longest, 16 / BINS);
    note($sformatf("model, tones %0d to %0d: job_order 0 streams %0d cycles, job_order 1 %0d with %0d priority cycles (%0d in the other revision)",
                   first, last, model_default, model_antenna, held, model_other));
    if (need_priority && STARVATION_PRIORITY && held == 0)
      fail($sformatf("bench: no engine is starved in the model for tones %0d to %0d", first, last));

    wait_quiet();
    configure(128, first, last, 0);
    send(new_ndp(8));
    wait_searches(u_score.closed.size() + 1);
    measured_default = u_score.last_search_cycles;

    wait_quiet();
    configure(128, first, last, 1);
    send(new_ndp(8));
    wait_searches(u_score.closed.size() + 1);
    measured_antenna = u_score.last_search_cycles;
    record = u_score.closed[$];

    note($sformatf("measured %0d and %0d cycles, %0d and %0d over the model",
                   measured_default, measured_antenna, measured_default - model_default, measured_antenna - model_antenna));
    if ((measured_antenna - model_antenna) - (measured_default - model_default) > TOTAL_TOL ||
        (measured_default - model_default) - (measured_antenna - model_antenna) > TOTAL_TOL)
      fail($sformatf("job_order 1 search took %0d cycles, the model and the job_order 0 search give %0d",
                     measured_antenna, model_antenna + measured_default - model_default));
    for (int r = 1; r < 4; r++) begin
      longint seen     = round_taken(record, r) - round_taken(record, 0);
      longint expected = round_first(grants, r) - round_first(grants, 0);
      if (seen - expected > ROUND_TOL || expected - seen > ROUND_TOL)
        fail($sformatf("round %0d's first report came %0d cycles after round 0's, the model gives %0d (%0d in the other revision)",
                       r, seen, expected, round_first(other, r) - round_first(other, 0)));
    end
  endtask

  task automatic test_priority();
    int     grants [32];
    int     held, wait_longest, bound;
    longint cycles;
    ready_percent = 100;

    scenario = "priority: tones 0 to 41";
    orders_against_model(0, 41, 1);
    scenario = "priority: tones 2 to 47";
    orders_against_model(2, 47, 1);

    // the default range in job_order 1 against the worst-case report time
    scenario = "priority: default range, job_order 1";
    wait_quiet();
    configure(128, 524, 500, 1);
    bound = search_schedule(1, 524, 500, STARVATION_PRIORITY, grants, held, wait_longest, 16 / BINS) - 8 + 704 / BINS;
    send(new_ndp(8));
    wait_searches(u_score.closed.size() + 1);
    cycles = u_score.last_search_cycles;
    $display("FIGURE antenna_order_cycles %0d", cycles);
    note($sformatf("search took %0d cycles, worst-case report time %0d", cycles, bound));
    if (cycles > bound)
      fail($sformatf("job_order 1 search took %0d cycles, over the report time of %0d", cycles, bound));
    wait_quiet();
    check_counters("after the priority searches");
  endtask

  // --------------------------------------------------------------------------
  // starved
  // --------------------------------------------------------------------------
  // A job_order 1 search in which priority acts at every sweep wrap, and a
  // capture that starts on the antenna of the running round. The engines
  // held by the capture keep their counts, and the other engines go on.
  task automatic test_starved();
    localparam int FIRST = 0;
    localparam int LAST  = 41;
    ndp_signal    first  = new_ndp(8);
    ndp_signal    second = new_ndp(8);
    search_record record;
    beat_list_t   beats;
    int           grants [32];
    int           held, wait_longest, bound;
    ready_percent = 100;

    scenario = "starved: search";
    configure(128, FIRST, LAST, 1);
    bound = search_schedule(1, FIRST, LAST, STARVATION_PRIORITY, grants, held, wait_longest, 16 / BINS);
    send(first);
    while (u_score.open_searches() == 0)
      @(posedge core_clk);
    record = u_score.newest;
    while (record.first_report < 0)
      @(posedge core_clk);

    scenario = "starved: capture in round 1";
    beats = second.beats(1);
    beats[0].gap = source.range(100, 300);
    u_fft.send(1, beats);
    wait_searches(u_score.closed.size() + 1);
    note($sformatf("search took %0d cycles, the model streams %0d without the capture", u_score.last_search_cycles, bound));
    if (record.capture_start[1] < 0)
      fail("bench: the capture did not start during the search");
    if (u_score.last_search_cycles > bound - 8 + 704 / BINS + 4096 + COARSE_MAX)
      fail($sformatf("search took %0d cycles, over the model's bound with one capture", u_score.last_search_cycles));

    scenario = "starved: rest of the second NDP";
    for (int a = 0; a < 4; a++)
      if (a != 1)
        u_fft.send(a, second.beats(a));
    wait_searches(u_score.closed.size() + 1);
    wait_quiet();
    check_counters("after the capture in a priority search");

    held_round_search();
  endtask

  // A capture on antenna 1 that starts in round 0 of a job_order 1 search
  // keeps every engine at its first tone of round 1 until the capture ends,
  // and the eight engines then request together. With an odd number of
  // tones in each group the starvation priority then sets the pace of
  // rounds 1 to 3, which the report port shows exactly as the time from the
  // first report of one round to the first report of the next.
  localparam int HELD_FIRST = 0;
  localparam int HELD_LAST  = 201;

  function automatic longint round_last_taken(search_record record, int round);
    longint last = record.taken[round][0];
    for (int u = 1; u < 8; u++)
      if (record.taken[round][u] > last)
        last = record.taken[round][u];
    return last;
  endfunction

  function automatic int round_first_user(int grants [32], int round);
    int user = 0;
    for (int u = 1; u < 8; u++)
      if (grants[8 * round + u] < grants[8 * round + user])
        user = u;
    return user;
  endfunction

  task automatic held_round_search();
    ndp_signal    signal = new_ndp(8);
    search_record record;
    beat_list_t   beats;
    int           grants [32];
    int           other  [32];

    // Antennas 1 to 3 carry one channel and the capture repeats antenna 1,
    // so that the first job of rounds 1 to 3 takes the same time from its
    // last read to its report.
    for (int a = 2; a < 4; a++)
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++) begin
          signal.i[a][n][t] = signal.i[1][n][t];
          signal.q[a][n][t] = signal.q[1][n][t];
        end

    scenario = "starved: round 1 held by a capture";
    void'(held_round_schedule(HELD_FIRST, HELD_LAST, STARVATION_PRIORITY, 1, grants, 16 / BINS));
    void'(held_round_schedule(HELD_FIRST, HELD_LAST, !STARVATION_PRIORITY, 1, other, 16 / BINS));
    for (int r = 2; r < 4; r++)
      if (round_first_user(grants, r) != round_first_user(grants, 1))
        fail($sformatf("bench: the model ends round %0d first with user %0d, round 1 with user %0d",
                       r, round_first_user(grants, r), round_first_user(grants, 1)));

    // The reset puts every arbiter's round-robin pointer where the model
    // starts it.
    wait_quiet();
    core_reset(48);
    core_cycles(TAKE_EDGE);
    configure(128, HELD_FIRST, HELD_LAST, 1);

    send(signal);
    while (u_score.open_searches() == 0)
      @(posedge core_clk);
    record = u_score.newest;
    beats  = signal.beats(1);
    beats[0].gap = START_MAX + source.range(16, 256);
    u_fft.send(1, beats);
    wait_searches(u_score.closed.size() + 1);

    if (record.capture_start[1] < 0 || record.capture_start[1] > record.first_report - OVERRUN_MARGIN)
      fail("bench: the capture did not start in round 0");
    if (u_score.capture_end[1] < round_last_taken(record, 0))
      fail("bench: the capture ended before every engine had reached round 1");
    for (int r = 2; r < 4; r++) begin
      longint seen     = round_taken(record, r) - round_taken(record, r - 1);
      longint expected = round_first(grants, r) - round_first(grants, r - 1);
      note($sformatf("round %0d's first report %0d cycles after round %0d's, the model gives %0d (%0d in the other revision)",
                     r, seen, r - 1, expected, round_first(other, r) - round_first(other, r - 1)));
      if (seen != expected)
        fail($sformatf("round %0d's first report came %0d cycles after round %0d's, the model gives %0d",
                       r, seen, r - 1, expected));
    end

    scenario = "starved: rest of the repeated NDP";
    for (int a = 0; a < 4; a++)
      if (a != 1)
        u_fft.send(a, signal.beats(a));
    wait_searches(u_score.closed.size() + 1);
    wait_quiet();
    check_counters("after the capture that held round 1");
  endtask

  // --------------------------------------------------------------------------
  // startrace
  // --------------------------------------------------------------------------
  // An NDP whose first beat on antenna 0 comes 5 to 25 cycles after the
  // start condition of a search, and eight cycles later on antennas 1 to 3,
  // for each of the three conditions that can come last: the previous
  // search's last report taken, a followed NDP's last beat, and the coarse
  // delays of the last capture.
  localparam int RACE_FIRST = 100;
  localparam int RACE_LAST  = 139;
  localparam int RACE_EARLY = 5;
  localparam int RACE_LATE  = 25;
  localparam int RACE_SKEW  = 8;
  localparam int RACE_WAIT  = 20000;

  typedef enum int {BY_REPORT, BY_FOLLOWED, BY_COARSE} race_way_t;

  string  race_name [3] = '{"(a) last report taken", "(b) followed NDP ends", "(c) coarse delays done"};
  longint race_after_capture = -1;
  int     race_coarse        = -1;
  int     race_base          = 0;

  task automatic set_budget(int value);
    @(posedge core_clk);
    #(core_period * 0.25);
    ready_budget = value;
  endtask

  task automatic read_lost(output int value);
    logic [15:0] word;
    bit          ok;
    u_ring.read(ADDR_LOST_COUNT, word, ok);
    value = int'(word);
  endtask

  // ---------------------------------------------------------------- waits
  // A held last report means that every job of its search has been read.
  task automatic wait_held(search_record skip, output bit ok);
    longint       deadline = u_score.cycle + RACE_WAIT;
    search_record record;
    ok = 0;
    while (u_score.cycle < deadline) begin
      record = u_score.current();
      if (record != null && record != skip)
        if (record.count == 31 && report_valid && !report_ready) begin
          ok = 1;
          return;
        end
      @(posedge core_clk);
    end
    fail("no search came to a held last report");
  endtask

  task automatic wait_finished(output bit ok);
    longint deadline = u_score.cycle + RACE_WAIT;
    longint last     = 0;
    ok = 0;
    while (u_score.cycle < deadline) begin
      if (u_score.condition_holds()) begin
        for (int a = 0; a < 4; a++)
          if (u_score.capture_end[a] > last)
            last = u_score.capture_end[a];
        if (last + COARSE_MAX > u_score.cycle)
          core_cycles(int'(last + COARSE_MAX - u_score.cycle));
        ok = 1;
        return;
      end
      @(posedge core_clk);
    end
    fail("the NDP behind the held report did not finish");
  endtask

  task automatic wait_settled(output bit ok);
    longint deadline = u_score.cycle + RACE_WAIT;
    while (!u_score.settled() && u_score.cycle < deadline)
      @(posedge core_clk);
    ok = u_score.settled();
    if (!ok)
      fail("the searches did not end");
  endtask

  task automatic wait_first_report(search_record skip, output search_record record, output bit ok);
    longint deadline = u_score.cycle + RACE_WAIT;
    ok     = 0;
    record = null;
    while (u_score.cycle < deadline) begin
      record = u_score.current();
      if (record != null && record != skip)
        if (record.first_report >= 0) begin
          ok = 1;
          return;
        end
      @(posedge core_clk);
    end
    fail("no first report");
  endtask

  // ---------------------------------------------------------------- held state
  // A search with its last report held and the next NDP finished behind it
  task automatic race_hold(search_record skip, output bit ok);
    wait_held(skip, ok);
    if (!ok)
      return;
    send(new_ndp(8));
    wait_finished(ok);
  endtask

  task automatic race_start(output bit ok);
    set_budget(31);
    send(new_ndp(8));
    race_hold(null, ok);
  endtask

  task automatic race_recover();
    note("core reset, the next point starts afresh");
    core_reset_fall();
    u_fft.flush();
    ready_budget = -1;
    core_reset_rise(48);
    core_cycles(TAKE_EDGE);
    configure(128, RACE_FIRST, RACE_LAST, 0);
  endtask

  // ---------------------------------------------------------------- calibration
  // A capture's start condition is taken to hold race_coarse cycles after
  // its last beat: the first report after a capture with nothing else
  // pending, less the first report after a held last report is taken.
  task automatic race_calibrate(output bit ok);
    search_record record;
    search_record next;
    longint       after_report;
    scenario = "startrace: calibration";
    configure(128, RACE_FIRST, RACE_LAST, 0);
    set_budget(31);
    send(new_ndp(8));
    wait_first_report(null, record, ok);
    if (!ok)
      return;
    race_after_capture = record.first_report - record.last_beat_cycle;
    race_hold(null, ok);
    if (!ok)
      return;

    set_budget(32);
    wait_first_report(record, next, ok);
    if (!ok)
      return;
    after_report = next.first_report - next.condition_cycle;
    race_coarse  = int'(race_after_capture - after_report);
    note($sformatf("first report %0d cycles after a last beat and %0d after a held report is taken, so the condition holds %0d cycles after the last beat",
                   race_after_capture, after_report, race_coarse));
    if (race_coarse <= 0 || race_coarse >= COARSE_MAX) begin
      fail($sformatf("bench: condition %0d cycles after the last beat, outside 1 to %0d", race_coarse, COARSE_MAX - 1));
      ok = 0;
      return;
    end
    race_hold(null, ok);
  endtask

  // The same latency once more from a quiet block
  task automatic race_recheck(output bit ok);
    search_record record;
    longint       after_capture;
    scenario = "startrace: calibration again";
    send(new_ndp(8));
    wait_first_report(null, record, ok);
    if (!ok)
      return;
    after_capture = record.first_report - record.last_beat_cycle;
    wait_settled(ok);
    if (after_capture != race_after_capture) begin
      fail($sformatf("bench: first report %0d cycles after a last beat, %0d in the calibration",
                     after_capture, race_after_capture));
      ok = 0;
    end
  endtask

  // ---------------------------------------------------------------- one point
  // The raced NDP's first beats are checked against the condition, and the
  // design's decision is read from STATUS and LOST_COUNT while it streams.
  task automatic race_decide(int offset, int shift, output int decision);
    longint      deadline = u_score.cycle + RACE_WAIT;
    longint      condition;
    logic [15:0] status;
    logic [15:0] lost;
    bit          status_ok;
    bit          lost_ok;
    decision = -1;
    while (!(u_score.race_antenna[0] && u_score.race_antenna[1] && u_score.race_antenna[2] && u_score.race_antenna[3])
           && u_score.cycle < deadline)
      @(posedge core_clk);
    if (u_score.cycle >= deadline) begin
      fail("bench: the NDP did not start on every antenna inside the start window");
      return;
    end
    condition = u_score.race_record.condition_cycle + shift;
    for (int a = 0; a < 4; a++)
      if (u_score.race_begin[a] - condition != offset + (a == 0 ? 0 : RACE_SKEW)) begin
        fail($sformatf("bench: first beat on antenna %0d came %0d cycles after the condition, not %0d",
                       a, u_score.race_begin[a] - condition, offset + (a == 0 ? 0 : RACE_SKEW)));
        return;
      end

    core_cycles(4);
    u_ring.read(ADDR_STATUS, status, status_ok);
    u_ring.read(ADDR_LOST_COUNT, lost, lost_ok);
    if (!status_ok || !lost_ok)
      return;
    decision = u_score.settle_race(status, int'(16'(lost - 16'(race_base))));
    if (decision >= 0)
      note($sformatf("%s on all four antennas", decision ? "captured" : "rejected"));
  endtask

  task automatic race_point(race_way_t way, int offset, output int decision);
    ndp_signal  earlier;
    ndp_signal  signal = new_ndp(8);
    beat_list_t beats;
    beat_list_t rest;
    scenario = $sformatf("startrace %s, offset %0d", race_name[way], offset);
    u_score.new_race();
    case (way)
      BY_REPORT: begin
        read_lost(race_base);
        @(posedge core_clk);
        #(core_period * 0.25);
        ready_budget = 32;
        for (int a = 0; a < 4; a++) begin
          beats = signal.beats(a);
          beats[0].gap = offset + (a == 0 ? 0 : RACE_SKEW);
          u_fft.send(a, beats);
        end
        race_decide(offset, 0, decision);
      end

      // The held report is released while the rejected NDP streams, so its
      // last beat is the last condition.
      BY_FOLLOWED: begin
        earlier = new_ndp(8);
        for (int a = 0; a < 4; a++) begin
          beats = earlier.beats(a);
          rest  = signal.beats(a);
          rest[0].gap = offset + (a == 0 ? 0 : RACE_SKEW) - 1;
          foreach (rest[k])
            beats.push_back(rest[k]);
          u_fft.send(a, beats);
        end
        while (!(u_score.following[0] && u_score.following[1] && u_score.following[2] && u_score.following[3])
               && !u_fft.idle())
          @(posedge core_clk);
        read_lost(race_base);
        set_budget(32);
        race_decide(offset, 0, decision);
      end

      default: begin
        earlier = new_ndp(8);
        for (int a = 0; a < 4; a++) begin
          beats = earlier.beats(a);
          rest  = signal.beats(a);
          rest[0].gap = race_coarse + offset + (a == 0 ? 0 : RACE_SKEW) - 1;
          foreach (rest[k])
            beats.push_back(rest[k]);
          u_fft.send(a, beats);
        end
        read_lost(race_base);
        race_decide(offset, race_coarse, decision);
      end
    endcase
  endtask

  // ---------------------------------------------------------------- sweep
  // Ways (a) and (b) start from a search whose last report is held, with
  // the next NDP finished. A captured NDP is searched after the raced
  // search, and the search of the NDP that won is held in its turn.
  task automatic race_sweep(race_way_t way, output bit ok);
    int           decision;
    search_record raced;
    ok = 1;
    for (int offset = RACE_EARLY; offset <= RACE_LATE && ok; offset++) begin
      race_point(way, offset, decision);
      raced = u_score.race_record;
      if (decision == 1 && way != BY_COARSE) begin
        @(posedge core_clk);
        #(core_period * 0.25);
        ready_budget += 32;
      end
      if (decision < 0)
        ok = 0;
      else if (way == BY_COARSE)
        wait_settled(ok);
      else
        race_hold(decision == 1 ? raced : null, ok);
      if (!ok) begin
        race_recover();
        if (way == BY_COARSE)
          ok = 1;
        else
          race_start(ok);
      end
    end
  endtask

  task automatic test_startrace();
    bit ok;
    ready_percent        = 100;
    u_score.race_allowed = 1;
    race_calibrate(ok);
    if (ok)
      race_sweep(BY_REPORT, ok);
    if (ok)
      race_sweep(BY_FOLLOWED, ok);

    if (ok) begin
      scenario = "startrace: release";
      set_budget(-1);
      wait_settled(ok);
    end
    if (ok)
      race_recheck(ok);
    if (ok)
      race_sweep(BY_COARSE, ok);
    if (!ok)
      fail("sweep stopped");
    ready_budget = -1;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  task automatic watchdog();
    longint limit;
    bit     progress = $test$plusargs("progress");
    case (test)
      "workload":     limit = 60000;
      "conflicts":    limit = 60000;
      "backpressure": limit = 80000;
      "capture":      limit = 100000;
      "idle":         limit = 60000;
      "resets":       limit = 120000;
      "gated":        limit = 40000;
      "firstpath":    limit = 80000;
      "tones":        limit = 90000;
      "overrun":      limit = 60000;
      "priority":     limit = 150000;
      "starved":      limit = 110000;
      "startrace":    limit = 1000000;
      default:        limit = 10000;
    endcase
    while (u_score.cycle < limit) begin
      core_cycles(1000);
      if (progress)
        note("progress");
    end
    $display("ERROR [%s] cycle %0d: watchdog", scenario, u_score.cycle);
    $display("BENCH FAIL (watchdog)");
    u_score.show_missing();
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    // one line for each failing point of the start race sweep
    if (test == "startrace")
      max_errors = 100;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", core_period));
    source       = new(seed);
    ready_source = new(seed + 7919);
    ring_offset  = 0.137 + 9.7 * (seed * 0.6180339887 - $floor(seed * 0.6180339887));
    $display("ndps_tb: test %s seed %0d core_clk %.4f ns ring_clk %.1f ns offset %.3f ns",
             test, seed, core_period, ring_period, ring_offset);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_offset);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      watchdog();
    join_none

    // power-on reset, both resets together
    scenario = "power-on reset";
    core_cycles(64);
    #(ring_period * (0.05 + 0.9 * source.uniform()));
    ring_rst_n = 1;
    core_reset_rise(1);
    core_cycles(20);
    checking = 1;

    ring_smoke();
    case (test)
      "workload":     test_workload();
      "conflicts":    test_conflicts();
      "backpressure": test_backpressure();
      "capture":      test_capture();
      "idle":         test_idle();
      "resets":       test_resets();
      "gated":        test_gated();
      "firstpath":    test_firstpath();
      "tones":        test_tones();
      "overrun":      test_overrun();
      "priority":     test_priority();
      "starved":      test_starved();
      "startrace":    test_startrace();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    scenario = "end of run";
    wait_quiet();
    check_counters("end of run");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
