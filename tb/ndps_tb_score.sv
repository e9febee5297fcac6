// ============================================================================
// ndps_tb_score.sv
// Capture tracker, report monitor and scoreboard
// ============================================================================

module ndps_tb_score (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fft_valid  [4],
  input  logic [11:0] fft_i      [4],
  input  logic [11:0] fft_q      [4],
  input  logic [9:0]  fft_tone   [4],
  input  logic [1:0]  fft_symbol [4],
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        report_ready,
  input  logic [15:0] shadow     [10]
);

  import ndps_model::*;
  import ndps_tb_pkg::*;

  localparam int BINS = ndps_pkg::BINS_PER_SWEEP;

  typedef enum int {IDLE, CAPTURE, FINISHED} state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  longint        cycle         = 0;
  bit            in_reset      = 1;
  longint        reset_fall    = 0;
  longint        reset_rise    = -1;

  // Set while a test lowers TIMEOUT inside a wait. The landing of the write
  // is open by some ten ring cycles, so the test reads STATUS itself and ends
  // with a core reset, and no capture is ended by a time-out here.
  bit            timeout_open  = 0;

  state_t        state         [4];
  bit            following     [4];
  int            expect_symbol [4];
  int            expect_tone   [4];
  longint        last_beat     [4];
  longint        capture_begin [4];
  longint        capture_end   [4];
  bit            order_error   [4];
  int            received      [4];
  ndp_capture    buffer        = new;

  int            lost_count    = 0;
  bit            lost_pending  = 0;
  int            searches      = 0;
  int            reports_taken = 0;
  search_record  open_records  [$];
  search_record  closed        [$];
  search_record  newest        = null;

  bit            was_valid     = 0;
  bit            was_ready     = 0;
  logic [63:0]   was_data      = 0;
  bit            stray_shown   = 0;
  bit            reset_shown   = 0;

  longint        last_search_cycles = -1;

  // Start race: a start beat that arrives after the search condition and
  // before the first report, which the design may capture or reject
  bit            race_allowed  = 0;
  bit            race_open     = 0;
  bit            race_antenna  [4];
  longint        race_begin    [4];
  search_record  race_record   = null;
  bit            race_next_one = 0;

  initial begin
    for (int a = 0; a < 4; a++)
      idle_antenna(a);
    clear_race();
  end

  function automatic void idle_antenna(int a);
    state[a]         = IDLE;
    following[a]     = 0;
    expect_symbol[a] = 0;
    expect_tone[a]   = 0;
    last_beat[a]     = 0;
    capture_begin[a] = -1;
    capture_end[a]   = -1;
    order_error[a]   = 0;
    received[a]      = 0;
  endfunction

  function automatic void new_race();
    race_open   = 0;
    race_record = null;
    for (int a = 0; a < 4; a++) begin
      race_antenna[a] = 0;
      race_begin[a]   = -1;
    end
  endfunction

  function automatic void clear_race();
    new_race();
    race_next_one = 0;
  endfunction

  function automatic void clear_all();
    for (int a = 0; a < 4; a++)
      idle_antenna(a);
    clear_race();
    lost_count    = 0;
    lost_pending  = 0;
    searches      = 0;
    reports_taken = 0;
    open_records.delete();
    newest        = null;
  endfunction

  function automatic search_record current();
    return open_records.size() != 0 ? open_records[0] : null;
  endfunction

  // --------------------------------------------------------------------------
  // Overrun window
  // --------------------------------------------------------------------------
  // Last read of job (a, u): with the default order an engine runs the codes
  // of one antenna and group back to back. When the reports flowed freely,
  // the first report anchors the schedule, otherwise the search condition
  // bounds it from both sides.
  function automatic void last_read(search_record record, int a, int u, output longint early, output longint late);
    int     group  = u % 2;
    int     length = record.job_cycles(group, BINS);
    int     short_length = record.job_cycles(0, BINS) < record.job_cycles(1, BINS) ?
                           record.job_cycles(0, BINS) : record.job_cycles(1, BINS);
    int     long_length  = record.job_cycles(0, BINS) > record.job_cycles(1, BINS) ?
                           record.job_cycles(0, BINS) : record.job_cycles(1, BINS);
    int     round;
    longint base;
    if (record.job_order == 0) begin
      round = u / 2;
      if (record.first_report >= 0 && !record.ready_dropped) begin
        base  = record.first_report - short_length + longint'(round + 1) * length;
        early = base - OVERRUN_MARGIN;
        late  = base + OVERRUN_MARGIN + round * JOB_GAP;
      end else begin
        early = record.condition_cycle + longint'(round + 1) * length - OVERRUN_MARGIN;
        late  = record.condition_cycle + START_MAX + longint'(round + 1) * (length + JOB_GAP) + OVERRUN_MARGIN;
      end
    end else begin
      round = a;
      early = record.condition_cycle + longint'(round + 1) * short_length - OVERRUN_MARGIN;
      late  = record.condition_cycle + START_MAX + longint'(round + 1) * (3 * long_length + JOB_GAP) + OVERRUN_MARGIN;
    end
  endfunction

  // 0: no overrun, 1: overrun, 2: either
  function automatic int overrun_expected(search_record record, int a, int u);
    longint early, late;
    longint start = record.capture_start[a];
    if (start < 0)
      return 0;
    last_read(record, a, u, early, late);
    if (start < early)
      return 1;
    if (start > late)
      return 0;
    return 2;
  endfunction

  function automatic longint streaming_end(search_record record);
    longint early, late;
    longint latest = 0;
    for (int a = 0; a < 4; a++)
      for (int u = 0; u < 8; u++) begin
        last_read(record, a, u, early, late);
        if (late > latest)
          latest = late;
      end
    return latest;
  endfunction

  // --------------------------------------------------------------------------
  // Report check
  // --------------------------------------------------------------------------
  function automatic void compare_field(string where, string field, longint expected, longint seen);
    if (expected != seen)
      fail($sformatf("%s: %s expected %0d seen %0d", where, field, expected, seen));
  endfunction

  function automatic void check_report(search_record record, logic [63:0] word, longint c);
    int          u = int'(word[2:0]);
    int          a = int'(word[4:3]);
    logic [63:0] expected = record.expected[a][u];
    int          overrun  = overrun_expected(record, a, u);
    string       where    = $sformatf("search %0d (%s) report %0d, antenna %0d user %0d",
                                      record.index, record.scenario, record.count, a, u);

    if (record.count == 0)
      record.first_report = c;
    record.count++;
    reports_taken++;
    if (record.seen[a][u])
      fail($sformatf("%s: second report of this job in one search", where));
    record.seen[a][u]  = 1;
    record.taken[a][u] = c;

    compare_field(where, "order_error", record.order_error, word[59]);
    compare_field(where, "lost", record.lost, word[62]);
    compare_field(where, "parity", record.parity, word[63]);
    if (overrun != 2)
      compare_field(where, "overrun", overrun, word[60]);
    // A capture ended by an order error leaves older data in the banks, so
    // only the flags of its reports are defined.
    if (!word[60] && !record.order_error) begin
      if ({word[61], word[58:5]} !== {expected[61], expected[58:5]}) begin
        record.differed[a]++;
        fail($sformatf("%s: expected %s", where, describe(expected)));
        fail($sformatf("%s: seen     %s", where, describe(word)));
      end else
        record.matched[a]++;
    end

    if (record.count == 32) begin
      record.last_report = c;
      last_search_cycles = c - record.last_beat_cycle;
      void'(open_records.pop_front());
      closed.push_back(record);
      if (record.one_ndp)
        check_one_ndp(record);
    end
  endfunction

  // Every antenna must show at least one report with defined values, and
  // all of them from the NDP that the tracker gave that antenna.
  function automatic void check_one_ndp(search_record record);
    for (int a = 0; a < 4; a++)
      if (record.matched[a] == 0 || record.differed[a] != 0)
        fail($sformatf("search %0d (%s) is not from one NDP: antenna %0d has %0d reports that match it and %0d that differ",
                       record.index, record.scenario, a, record.matched[a], record.differed[a]));
  endfunction

  function automatic void report_port(longint c);
    search_record record = current();

    if (was_valid && !was_ready && !in_reset) begin
      if (!report_valid)
        fail($sformatf("report_valid fell without report_ready, pending word %s", describe(was_data)));
      else if (report_data !== was_data)
        fail($sformatf("report_data changed while report_ready was low: 0x%016h then 0x%016h", was_data, report_data));
    end

    if (in_reset) begin
      if (report_valid && c - reset_fall >= REPORT_LAG && !reset_shown) begin
        fail($sformatf("report_valid high %0d cycles into a core reset", c - reset_fall));
        reset_shown = 1;
      end
    end else if (report_valid) begin
      if (record == null) begin
        if (!stray_shown)
          fail($sformatf("report_valid high with no search running: %s", describe(report_data)));
        stray_shown = 1;
      end else begin
        if ((race_open || record.deferred) && !record.early_shown) begin
          fail($sformatf("search %0d (%s) shows a report while a rejected or raced NDP still streams: %s",
                         record.index, record.scenario, describe(report_data)));
          record.early_shown = 1;
        end
        if (report_ready)
          check_report(record, report_data, c);
      end
    end else
      stray_shown = 0;

    record = current();
    if (record != null && record.count == 0 && !report_ready)
      record.ready_dropped = 1;

    was_valid = report_valid && !in_reset;
    was_ready = report_ready;
    was_data  = report_data;
  endfunction

  // --------------------------------------------------------------------------
  // Capture tracker
  // --------------------------------------------------------------------------
  function automatic void lose(int a);
    lost_count++;
    lost_pending = 1;
  endfunction

  function automatic void store(int a, int symbol, int tone, int i, int q);
    buffer.i[a][symbol][tone] = i;
    buffer.q[a][symbol][tone] = q;
    received[a] = 1024 * symbol + tone + 1;
    advance(a, symbol, tone);
  endfunction

  function automatic void advance(int a, int symbol, int tone);
    if (tone == 1023) begin
      expect_symbol[a] = symbol + 1;
      expect_tone[a]   = 0;
    end else begin
      expect_symbol[a] = symbol;
      expect_tone[a]   = tone + 1;
    end
  endfunction

  function automatic void start_capture(int a, longint c);
    search_record record = current();
    for (int n = 0; n < 4; n++)
      for (int t = 0; t < 1024; t++) begin
        buffer.i[a][n][t] = 0;
        buffer.q[a][n][t] = 0;
      end
    state[a]         = CAPTURE;
    received[a]      = 0;
    following[a]     = 0;
    order_error[a]   = 0;
    capture_begin[a] = c;
    if (record != null && record.capture_start[a] < 0)
      record.capture_start[a] = c;
  endfunction

  function automatic void end_capture(int a, longint c, bit error);
    state[a]       = FINISHED;
    following[a]   = 0;
    order_error[a] = order_error[a] | error;
    capture_end[a] = c;
  endfunction

  // A slice is released some time after the search condition, so a start
  // beat must not fall between the condition and the first report. The
  // startrace test sends one there on purpose, and the beat is taken as a
  // capture until settle_race() gives the design's decision.
  function automatic void check_start_window(int a, longint c);
    if (newest == null)
      return;
    if (newest.count != 0 || c - newest.condition_cycle >= START_MAX)
      return;
    if (!race_allowed)
      fail($sformatf("bench: start beat on antenna %0d only %0d cycles after search %0d could start",
                     a, c - newest.condition_cycle, newest.index));
    else begin
      race_open       = 1;
      race_antenna[a] = 1;
      race_begin[a]   = c;
      race_record     = newest;
    end
  endfunction

  function automatic void antenna_edge(int a, longint c);
    bit     valid   = fft_valid[a];
    int     symbol  = int'(fft_symbol[a]);
    int     tone    = int'(fft_tone[a]);
    int     i       = int'($signed(fft_i[a]));
    int     q       = int'($signed(fft_q[a]));
    bit     start   = valid && symbol == 0 && tone == 0;
    bit     next    = valid && symbol == expect_symbol[a] && tone == expect_tone[a];
    longint limit   = longint'(shadow[ADDR_TIMEOUT]) * 64;
    longint quiet   = c - last_beat[a];

    if (in_reset)
      return;
    if (c - reset_rise < TAKE_EDGE - 1) begin
      if (start)
        fail($sformatf("bench: start beat on antenna %0d at edge %0d after the core reset, inside the first %0d",
                       a, c - reset_rise + 1, TAKE_EDGE - 1));
      return;
    end

    if ((state[a] == CAPTURE || following[a]) && limit != 0) begin
      if (valid && quiet >= limit - TIMEOUT_TOL && quiet <= limit + TIMEOUT_TOL)
        fail($sformatf("bench: beat on antenna %0d %0d cycles after the last one, at the time-out", a, quiet));
      if (!valid && quiet == limit && !timeout_open) begin
        if (state[a] == CAPTURE)
          end_capture(a, c, 1);
        else
          following[a] = 0;
      end
    end

    if (!valid)
      return;

    case (state[a])
      IDLE:
        if (start) begin
          check_start_window(a, c);
          start_capture(a, c);
          store(a, symbol, tone, i, q);
          last_beat[a] = c;
        end
      CAPTURE: begin
        if (next) begin
          store(a, symbol, tone, i, q);
          if (symbol == 3 && tone == 1023)
            end_capture(a, c, 0);
        end else if (start) begin
          lose(a);
          start_capture(a, c);
          store(a, symbol, tone, i, q);
        end else
          end_capture(a, c, 1);
        last_beat[a] = c;
      end
      FINISHED:
        if (following[a]) begin
          if (start) begin
            lose(a);
            expect_symbol[a] = 0;
            expect_tone[a]   = 1;
          end else if (next) begin
            if (symbol == 3 && tone == 1023)
              following[a] = 0;
            else
              advance(a, symbol, tone);
          end else
            following[a] = 0;
          last_beat[a] = c;
        end else if (start) begin
          if (c - capture_end[a] < COARSE_MAX)
            fail($sformatf("bench: start beat on antenna %0d only %0d cycles after its capture ended",
                           a, c - capture_end[a]));
          lose(a);
          following[a]     = 1;
          expect_symbol[a] = 0;
          expect_tone[a]   = 1;
          last_beat[a]     = c;
        end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Search start
  // --------------------------------------------------------------------------
  function automatic bit condition_holds();
    for (int a = 0; a < 4; a++)
      if (state[a] != FINISHED || following[a])
        return 0;
    return 1;
  endfunction

  function automatic void search_condition(longint c);
    search_record record;
    if (in_reset || c - reset_rise < TAKE_EDGE - 1)
      return;
    if (current() != null) begin
      if (current().deferred && condition_holds())
        deferred_start(current(), c);
      return;
    end
    if (!condition_holds())
      return;

    record = new;
    record.index           = searches;
    record.scenario        = scenario;
    record.parity          = searches % 2;
    record.lost            = lost_pending;
    record.order_error     = order_error[0] | order_error[1] | order_error[2] | order_error[3];
    record.fraction        = int'(shadow[ADDR_FRACTION]);
    record.tone_first      = int'(shadow[ADDR_TONE_FIRST]);
    record.tone_last       = int'(shadow[ADDR_TONE_LAST]);
    record.job_order       = int'(shadow[ADDR_CONTROL][0]);
    record.condition_cycle = c;
    record.last_beat_cycle = 0;
    for (int a = 0; a < 4; a++) begin
      if (capture_end[a] > record.last_beat_cycle)
        record.last_beat_cycle = capture_end[a];
      record.capture.beats[a] = received[a];
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++) begin
          record.capture.i[a][n][t] = buffer.i[a][n][t];
          record.capture.q[a][n][t] = buffer.q[a][n][t];
        end
      state[a] = IDLE;
    end
    record.predict();
    record.one_ndp = race_next_one;
    race_next_one  = 0;
    lost_pending   = 0;
    searches++;
    open_records.push_back(record);
    newest = record;
  endfunction

  // The rejected NDP's last beat lets the held search start. Its data are
  // those of the capture before, and its reports carry the lost flag.
  function automatic void deferred_start(search_record record, longint c);
    record.deferred        = 0;
    record.lost            = lost_pending;
    record.fraction        = int'(shadow[ADDR_FRACTION]);
    record.tone_first      = int'(shadow[ADDR_TONE_FIRST]);
    record.tone_last       = int'(shadow[ADDR_TONE_LAST]);
    record.job_order       = int'(shadow[ADDR_CONTROL][0]);
    record.condition_cycle = c;
    record.predict();
    lost_pending = 0;
    for (int a = 0; a < 4; a++)
      state[a] = IDLE;
  endfunction

  // --------------------------------------------------------------------------
  // Start race decision
  // --------------------------------------------------------------------------
  // STATUS and the growth of LOST_COUNT, read while the raced NDP streams,
  // give the design's decision. Captured on all four antennas or rejected on
  // all four are legal, and the tracker follows the one taken. Anything
  // else is a split. Returns 1 for captured, 0 for rejected, -1 for a split.
  function automatic int settle_race(logic [15:0] value, int growth);
    bit    captured = growth == 0 && value[8] && !value[13];
    bit    rejected = growth == 4 && !value[8] && value[13];
    string antennas = "";
    if (!race_open || race_record == null) begin
      fail("bench: no raced NDP to settle");
      return -1;
    end
    for (int a = 0; a < 4; a++) begin
      if (!race_antenna[a] || state[a] != CAPTURE) begin
        fail($sformatf("bench: antenna %0d has no raced capture to settle", a));
        return -1;
      end
      captured &= value[a] && !value[4 + a];
      rejected &= !value[a] && value[4 + a];
      if (value[a])
        antennas = {antennas, $sformatf(" %0d capture", a)};
      else if (value[4 + a])
        antennas = {antennas, $sformatf(" %0d finished", a)};
      else
        antennas = {antennas, $sformatf(" %0d idle", a)};
    end
    race_open = 0;

    if (captured) begin
      race_next_one = 1;
      return 1;
    end
    if (rejected) begin
      for (int a = 0; a < 4; a++) begin
        lose(a);
        state[a]     = FINISHED;
        following[a] = 1;
        race_record.capture_start[a] = -1;
      end
      race_record.deferred = 1;
      race_record.one_ndp  = 1;
      return 0;
    end
    fail($sformatf("NDP split between capture and rejection: STATUS 0x%04h (antenna%s, search active %0d, followed %0d) and LOST_COUNT grown by %0d, where all four antennas must capture it (+0) or reject it (+4)",
                   value, antennas, value[8], value[13], growth));
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Edge process
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    longint c;
    c         = cycle;
    now_cycle = c;

    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset    = 1;
        reset_fall  = c;
        reset_shown = 0;
        clear_all();
      end
    end else if (in_reset) begin
      in_reset   = 0;
      reset_rise = c;
    end

    report_port(c);
    for (int a = 0; a < 4; a++)
      antenna_edge(a, c);
    search_condition(c);
    cycle = c + 1;
  end

  // --------------------------------------------------------------------------
  // Queries for the test sequences
  // --------------------------------------------------------------------------
  function automatic int open_searches();
    return open_records.size();
  endfunction

  function automatic bit antenna_busy(int a);
    return state[a] != IDLE;
  endfunction

  function automatic bit antenna_finished(int a);
    return state[a] == FINISHED;
  endfunction

  function automatic bit settled();
    for (int a = 0; a < 4; a++)
      if (state[a] != IDLE)
        return 0;
    return open_records.size() == 0;
  endfunction

  // Expected STATUS, for a read made away from every state change.
  function automatic logic [15:0] status();
    logic [15:0] value = 0;
    for (int a = 0; a < 4; a++) begin
      value[a]     = state[a] == CAPTURE;
      value[4 + a] = state[a] == FINISHED;
      value[9 + a] = order_error[a];
      value[13]    = value[13] | following[a];
    end
    value[8] = open_records.size() != 0 && !open_records[0].deferred;
    return value;
  endfunction

  function automatic void show_missing();
    foreach (open_records[k]) begin
      string list = "";
      for (int a = 0; a < 4; a++)
        for (int u = 0; u < 8; u++)
          if (!open_records[k].seen[a][u])
            list = {list, $sformatf(" a%0d/u%0d", a, u)};
      fail($sformatf("search %0d (%s) open with %0d of 32 reports, missing:%s",
                     open_records[k].index, open_records[k].scenario, open_records[k].count, list));
    end
    for (int a = 0; a < 4; a++)
      note($sformatf("antenna %0d tracker state %s following %0d", a, state[a].name(), following[a]));
  endfunction

endmodule
