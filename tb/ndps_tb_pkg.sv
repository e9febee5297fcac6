// ============================================================================
// ndps_tb_pkg.sv
// Testbench types, random source and NDP builder
// ============================================================================

package ndps_tb_pkg;

  import ndps_model::*;

  // --------------------------------------------------------------------------
  // Bench limits
  // --------------------------------------------------------------------------
  // Latencies left open at the ports are bounded here. A stimulus
  // whose outcome would depend on a value inside one of these windows is a
  // bench error, so every run stays decidable.
  localparam int COARSE_MAX      = 1024;  // capture end to antenna finished
  localparam int START_MAX       = 2048;  // search condition to search start
  localparam int REPORT_LAG      = 8;     // core_rst_n falling to report_valid low
  localparam int TAKE_EDGE       = 16;    // first core edge after reset that takes beats
  localparam int TIMEOUT_TOL     = 8;     // cycles of doubt around a time-out
  localparam int OVERRUN_MARGIN  = 256;   // cycles of doubt around a job's last read
  localparam int JOB_GAP         = 32;    // allowance between two jobs of one engine
  localparam int BUSY_EDGES      = 14;    // ring edges from an accepted header to a free node
  localparam int CORE_FALL_EDGES = 4;     // ring edges for the node to see a core reset
  localparam int RING_FALL_EDGES = 4;     // ring edges for a ring reset to act

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam int ADDR_ID           = 8'h00;
  localparam int ADDR_CONTROL      = 8'h01;
  localparam int ADDR_FRACTION     = 8'h02;
  localparam int ADDR_TONE_FIRST   = 8'h03;
  localparam int ADDR_TONE_LAST    = 8'h04;
  localparam int ADDR_TIMEOUT      = 8'h05;
  localparam int ADDR_STATUS       = 8'h06;
  localparam int ADDR_NDP_COUNT    = 8'h07;
  localparam int ADDR_LOST_COUNT   = 8'h08;
  localparam int ADDR_REPORT_COUNT = 8'h09;

  localparam logic [15:0] RESET_VALUE [10] = '{16'h4E44, 16'h0000, 16'h0080, 16'h020C, 16'h01F4,
                                               16'h0400, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
  localparam logic [15:0] FIELD_MASK  [10] = '{16'h0000, 16'h0001, 16'h01FF, 16'h03FF, 16'h03FF,
                                               16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 16'h0000};

  localparam int OP_WRITE   = 0;
  localparam int OP_REQUEST = 1;
  localparam int OP_FETCH   = 2;
  localparam int OP_NONE    = 3;

  // Sign of symbol n in cover code c
  function automatic int cover_matrix(int code, int symbol);
    return (code == 3 ? symbol == 0 : symbol == code + 1) ? -1 : 1;
  endfunction

  function automatic logic [15:0] header(int hop, int op, int done, int accepted, int address);
    return {4'(hop), 2'(op), 1'(done), 1'(accepted), 8'(address)};
  endfunction

  typedef struct {
    bit          done;
    bit          acted;
    bit          accepted;
    logic [15:0] out_data;
  } ring_result_t;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int     error_count = 0;
  int     max_errors  = 10;
  longint now_cycle   = 0;
  string  scenario    = "startup";

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", scenario, now_cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  [%s] cycle %0d: %s", scenario, now_cycle, message);
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("user %0d antenna %0d arrival %0d bin %0d peak %0d order_error %0d overrun %0d no_path %0d lost %0d parity %0d",
                     word[2:0], word[4:3], word[14:5], word[18:15], word[58:19],
                     word[59], word[60], word[61], word[62], word[63]);
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function real gauss();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  typedef struct {
    int symbol;
    int tone;
    int i;
    int q;
    int gap;     // idle cycles ahead of the beat
  } beat_t;

  typedef beat_t beat_list_t [$];

  // --------------------------------------------------------------------------
  // Stations and channel
  // --------------------------------------------------------------------------
  class station_set;
    bit  present [8];
    int  paths   [8];
    real delay   [8][2];    // half samples
    real gain    [8][2];    // LSB at the FFT output
    real phase   [8][4][2];

    function new();
      foreach (present[u])
        present[u] = 0;
    endfunction

    function void place(random_source source, int user);
      present[user] = 1;
      paths[user]   = source.range(1, 2);
      delay[user][0] = 16.0 + 990.0 * source.uniform();
      gain[user][0]  = 120.0 + 280.0 * source.uniform();
      delay[user][1] = delay[user][0] + 1.5 + 6.0 * source.uniform();
      gain[user][1]  = gain[user][0] * (0.3 + 0.6 * source.uniform());
      for (int a = 0; a < 4; a++)
        for (int p = 0; p < 2; p++)
          phase[user][a][p] = 6.2831853 * source.uniform();
    endfunction

    function void place_all(random_source source);
      for (int u = 0; u < 8; u++)
        place(source, u);
    endfunction
  endclass

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // --------------------------------------------------------------------------
  // Transmitted NDP as seen at the four FFT outputs
  // --------------------------------------------------------------------------
  class ndp_signal;
    int i [4][4][1024];
    int q [4][4][1024];

    function void clear();
      for (int a = 0; a < 4; a++)
        for (int n = 0; n < 4; n++)
          for (int t = 0; t < 1024; t++) begin
            i[a][n][t] = 0;
            q[a][n][t] = 0;
          end
    endfunction

    // Levels are scaled so that the largest sample stays below the limit,
    // 1900 by default, clear of the 12-bit range.
    function void build(station_set stations, random_source source, real noise, real limit = 1900.0);
      real re [4][4][1024];
      real im [4][4][1024];
      real largest = 1.0;
      real scale;
      for (int a = 0; a < 4; a++)
        for (int t = 0; t < 1024; t++) begin
          int  k = t < 512 ? t : t - 1024;
          int  s = ltf_sign(t);
          real hr [4];
          real hi [4];
          for (int c = 0; c < 4; c++) begin
            int u = 2 * c + t % 2;
            hr[c] = 0.0;
            hi[c] = 0.0;
            if (stations.present[u] && s != 0)
              for (int p = 0; p < stations.paths[u]; p++) begin
                real angle = stations.phase[u][a][p] - 6.2831853 * k * stations.delay[u][p] / 2048.0;
                hr[c] += stations.gain[u][p] * $cos(angle);
                hi[c] += stations.gain[u][p] * $sin(angle);
              end
          end
          for (int n = 0; n < 4; n++) begin
            re[a][n][t] = noise * source.gauss();
            im[a][n][t] = noise * source.gauss();
            for (int c = 0; c < 4; c++) begin
              re[a][n][t] += s * cover_matrix(c, n) * hr[c];
              im[a][n][t] += s * cover_matrix(c, n) * hi[c];
            end
            if (magnitude(re[a][n][t]) > largest) largest = magnitude(re[a][n][t]);
            if (magnitude(im[a][n][t]) > largest) largest = magnitude(im[a][n][t]);
          end
        end
      scale = largest > limit ? limit / largest : 1.0;
      for (int a = 0; a < 4; a++)
        for (int n = 0; n < 4; n++)
          for (int t = 0; t < 1024; t++) begin
            i[a][n][t] = $rtoi(re[a][n][t] * scale + (re[a][n][t] < 0 ? -0.5 : 0.5));
            q[a][n][t] = $rtoi(im[a][n][t] * scale + (im[a][n][t] < 0 ? -0.5 : 0.5));
          end
    endfunction

    function beat_list_t beats(int antenna);
      beat_list_t list;
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++)
          list.push_back('{symbol: n, tone: t, i: i[antenna][n][t], q: q[antenna][n][t], gap: 0});
      return list;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // NDP written code by code
  // --------------------------------------------------------------------------
  // Samples are built so that every tone with a nonzero LTF sign despreads to
  // E_c(t) = 4 v_c(t) exactly, because the cover matrix rows are orthogonal.
  // One job can then be shaped without touching any other.
  class code_plan;
    int re [4][4][1024];
    int im [4][4][1024];

    function void clear();
      for (int a = 0; a < 4; a++)
        for (int c = 0; c < 4; c++)
          for (int t = 0; t < 1024; t++) begin
            re[a][c][t] = 0;
            im[a][c][t] = 0;
          end
    endfunction

    // v of one job at one delay in half samples, on the tones of the group
    // from tone_first to tone_last (the tones outside it when in_sweep is 0)
    function void paint(int antenna, int user, real amplitude, real delay, real phase,
                        int tone_first = 0, int tone_last = 1023, bit in_sweep = 1);
      int code  = user / 2;
      int group = user % 2;
      for (int t = group; t < 1024; t += 2) begin
        int  k      = t < 512 ? t : t - 1024;
        bit  swept = ((t - tone_first + 1024) % 1024) <= ((tone_last - tone_first + 1024) % 1024);
        real angle  = phase - 6.2831853 * k * delay / 2048.0;
        if (swept != in_sweep)
          continue;
        re[antenna][code][t] = $rtoi(amplitude * $cos(angle) + (amplitude * $cos(angle) < 0 ? -0.5 : 0.5));
        im[antenna][code][t] = $rtoi(amplitude * $sin(angle) + (amplitude * $sin(angle) < 0 ? -0.5 : 0.5));
      end
    endfunction

    function void render(ndp_signal signal, int antenna);
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++) begin
          int s = ltf_sign(t);
          int i = 0;
          int q = 0;
          for (int c = 0; c < 4; c++) begin
            i += s * cover_matrix(c, n) * re[antenna][c][t];
            q += s * cover_matrix(c, n) * im[antenna][c][t];
          end
          signal.i[antenna][n][t] = i;
          signal.q[antenna][n][t] = q;
        end
    endfunction

    function ndp_signal signal();
      ndp_signal result = new;
      for (int a = 0; a < 4; a++)
        render(result, a);
      return result;
    endfunction
  endclass

  function automatic ndp_capture capture_of(ndp_signal signal);
    ndp_capture capture = new;
    for (int a = 0; a < 4; a++)
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 1024; t++) begin
          capture.i[a][n][t] = signal.i[a][n][t];
          capture.q[a][n][t] = signal.q[a][n][t];
        end
    return capture;
  endfunction

  // --------------------------------------------------------------------------
  // Sweep arithmetic
  // --------------------------------------------------------------------------
  function automatic int sweep_tones(int tone_first, int tone_last, int group);
    int span  = (tone_last - tone_first + 1024) % 1024;
    int start = (tone_first % 2 == group) ? 0 : 1;
    return start > span ? 0 : (span - start) / 2 + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Search with one round's slice in capture
  // --------------------------------------------------------------------------
  // The model's job_order 1 schedule with the slice of round held in capture
  // from the first cycle until every engine has started its job of that
  // round. Nothing moves while they wait, so the grants after the capture
  // are those of any longer capture, shifted, and only differences between
  // the last reads of that round and later rounds carry over to the design.
  function automatic int held_round_schedule(int tone_first, int tone_last, bit starvation, int held,
                                             output int last_grant [32], input int sweeps = 16);
    bank_allocator alloc    = new(starvation, sweeps, tone_first, tone_last);
    bit            capture  [4] = '{0, 0, 0, 0};
    bit            granted  [ENGINES];
    bit            ending   [ENGINES];
    int            running  [ENGINES];
    int            round    [ENGINES];
    int            since    [ENGINES];
    bit            released = 0;
    int            done     = 0;
    int            cycle    = 0;
    foreach (round[e]) begin
      round[e] = 0;
      since[e] = 8;
    end

    while (done < 32) begin
      bit load_valid  = 0;
      int load_engine = 0;
      int load_id     = 0;
      for (int e = 0; e < ENGINES && !load_valid; e++)
        if (round[e] < 4 && alloc.slot_free(e) && since[e] >= 8) begin
          load_valid  = 1;
          load_engine = e;
          load_id     = round_job(1, e, round[e]);
        end
      foreach (since[e])
        since[e]++;
      if (load_valid) begin
        round[load_engine]++;
        since[load_engine] = 0;
      end
      for (int e = 0; e < ENGINES; e++) begin
        ending[e]  = alloc.point_valid[e] && alloc.final_tone[e];
        running[e] = alloc.job[e];
      end

      capture[held] = !released;
      alloc.clock(load_valid, load_engine, load_id, capture, granted);
      for (int e = 0; e < ENGINES; e++)
        if (granted[e] && ending[e]) begin
          last_grant[running[e]] = cycle;
          done++;
        end

      if (!released) begin
        released = 1;
        for (int e = 0; e < ENGINES; e++)
          if (!alloc.point_valid[e] || alloc.job[e] != round_job(1, e, held))
            released = 0;
      end
      cycle++;
    end
    return cycle;
  endfunction

  // --------------------------------------------------------------------------
  // One search as the bench expects it
  // --------------------------------------------------------------------------
  class search_record;
    int          index;
    string       scenario;
    ndp_capture  capture;
    bit          order_error;
    bit          lost;
    bit          parity;
    int          fraction;
    int          tone_first;
    int          tone_last;
    int          job_order;
    longint      condition_cycle;
    longint      last_beat_cycle;
    longint      first_report   = -1;
    longint      last_report    = -1;
    bit          ready_dropped  = 0;
    longint      capture_start [4];
    logic [63:0] expected [4][8];
    bit          seen [4][8];
    longint      taken [4][8];
    int          count = 0;

    // start held by a rejected NDP, and the one-NDP check at the close
    bit          deferred       = 0;
    bit          early_shown    = 0;
    bit          one_ndp        = 0;
    int          matched [4];
    int          differed [4];

    function new();
      capture = new;
      foreach (capture_start[a])
        capture_start[a] = -1;
      foreach (seen[a, u])
        seen[a][u] = 0;
      foreach (matched[a]) begin
        matched[a]  = 0;
        differed[a] = 0;
      end
    endfunction

    function void predict();
      for (int a = 0; a < 4; a++)
        for (int u = 0; u < 8; u++)
          expected[a][u] = job_report(capture, a, u, fraction, tone_first, tone_last);
    endfunction

    function int job_cycles(int group, int bins_per_sweep);
      return (16 / bins_per_sweep) * sweep_tones(tone_first, tone_last, group);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Beat list edits
  // --------------------------------------------------------------------------
  function automatic int find_beat(beat_list_t list, int symbol, int tone);
    foreach (list[k])
      if (list[k].symbol == symbol && list[k].tone == tone)
        return k;
    return -1;
  endfunction

  function automatic beat_list_t remove_beat(beat_list_t list, int symbol, int tone);
    int k = find_beat(list, symbol, tone);
    if (k >= 0)
      list.delete(k);
    return list;
  endfunction

  function automatic beat_list_t repeat_beat(beat_list_t list, int symbol, int tone);
    int k = find_beat(list, symbol, tone);
    if (k >= 0)
      list.insert(k + 1, list[k]);
    return list;
  endfunction

  function automatic beat_list_t drop_symbol(beat_list_t list, int symbol);
    beat_list_t kept;
    foreach (list[k])
      if (list[k].symbol != symbol)
        kept.push_back(list[k]);
    return kept;
  endfunction

  // Beats up to and including (symbol, tone)
  function automatic beat_list_t head(beat_list_t list, int symbol, int tone);
    int k = find_beat(list, symbol, tone);
    return list[0:k];
  endfunction

  // Beats from (symbol, tone) on
  function automatic beat_list_t tail(beat_list_t list, int symbol, int tone);
    int k = find_beat(list, symbol, tone);
    return list[k:$];
  endfunction

  function automatic beat_list_t scatter(beat_list_t list, random_source source, int percent, int longest);
    foreach (list[k])
      if (source.range(0, 99) < percent)
        list[k].gap = source.range(1, longest);
    return list;
  endfunction

endpackage
