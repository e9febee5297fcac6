// ============================================================================
// ndps_model.sv
// Bit-exact reference model of the NDP separator
// ============================================================================

package ndps_model;

  // ==========================================================================
  // Tables
  // ==========================================================================

  // cover matrix, [code][symbol]
  localparam int COVER [4][4] = '{
    '{ 1, -1,  1,  1},
    '{ 1,  1, -1,  1},
    '{ 1,  1,  1, -1},
    '{-1,  1,  1,  1}
  };

  // CORDIC angles, 65,536 units a turn
  localparam int ARCTAN [14] = '{
    8192, 4836, 2555, 1297,  651,  326,  163,
      81,   41,   20,   10,    5,    3,    1
  };

  // quarter-wave sine, 511 sin(2 pi (i + 0.5) / 256)
  localparam int SINE [64] = '{
      6,  19,  31,  44,  56,  69,  81,  94,
    106, 118, 130, 142, 154, 166, 178, 190,
    201, 213, 224, 235, 246, 257, 268, 279,
    289, 299, 309, 319, 329, 338, 348, 357,
    366, 374, 383, 391, 399, 407, 414, 421,
    428, 435, 441, 448, 454, 459, 465, 470,
    474, 479, 483, 487, 491, 494, 497, 500,
    502, 505, 506, 508, 509, 510, 511, 511
  };

  localparam int TONES = 1024;
  localparam int BINS  = 16;

  // ==========================================================================
  // Capture
  // ==========================================================================

  class ndp_capture;
    int i [4][4][1024];
    int q [4][4][1024];

    // A capture takes the 4,096 beats of an NDP in order until it ends, so one
    // count per antenna tells which beats reached the banks. Lower it for a
    // capture that ended early, because the coarse sum skips the symbol 3
    // beats that never came, while a zero sample would still add symbols 0 to 2.
    int beats [4];

    function new();
      foreach (beats[antenna])
        beats[antenna] = 4096;
    endfunction
  endclass

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic longint wrap(longint value, int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic int signed_index(int tone);
    int t = tone & (TONES - 1);
    return (t < 512) ? t : t - TONES;
  endfunction

  // Only the low 12 bits of a sample count, as on the fft_i and fft_q pins.
  function automatic int sample(ndp_capture ndp, int antenna, int symbol, int tone, bit quadrature);
    int value;
    if (symbol * TONES + tone >= ndp.beats[antenna])
      return 0;
    value = quadrature ? ndp.q[antenna][symbol][tone] : ndp.i[antenna][symbol][tone];
    return int'(wrap(longint'(value), 12));
  endfunction

  // ==========================================================================
  // Despreading
  // ==========================================================================

  function automatic int ltf_sign(int tone);
    int t = tone & (TONES - 1);
    int k = signed_index(t);
    if (k > -3 && k < 3)
      return 0;
    if (k > 500 || k < -500)
      return 0;
    return ($countones(t & 'h2D3) % 2 == 1) ? -1 : 1;
  endfunction

  // cover is a keyword, so the agreed name is an escaped identifier, called
  // as \cover (code, symbol) with a space before the parenthesis.
  function automatic int cover_sign(int code, int symbol);
    return COVER[code & 3][symbol & 3];
  endfunction

  function automatic int \cover (int code, int symbol);
    return cover_sign(code, symbol);
  endfunction

  function automatic void estimate(ndp_capture ndp, int antenna, int code, int tone, output int e_i, output int e_q);
    int t     = tone & (TONES - 1);
    int sign  = ltf_sign(t);
    int sum_i = 0;
    int sum_q = 0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      sum_i += cover_sign(code, symbol) * sign * sample(ndp, antenna, symbol, t, 1'b0);
      sum_q += cover_sign(code, symbol) * sign * sample(ndp, antenna, symbol, t, 1'b1);
    end
    e_i = int'(wrap(longint'(sum_i), 16));
    e_q = int'(wrap(longint'(sum_q), 16));
  endfunction

  // ==========================================================================
  // Coarse correlation and delay
  // ==========================================================================

  function automatic int coarse_operand(int value);
    int rounded = (value + 8) >>> 4;
    return (rounded > 511) ? 511 : rounded;
  endfunction

  function automatic void coarse_sum(ndp_capture ndp, int antenna, int user, output longint s_re, output longint s_im);
    int code  = (user >> 1) & 3;
    int group = user & 1;
    int e_i, e_q, p_i, p_q;
    s_re = 0;
    s_im = 0;
    for (int tone = 2 + group; tone < TONES; tone += 2) begin
      if (3 * TONES + tone >= ndp.beats[antenna])
        break;
      estimate(ndp, antenna, code, tone, e_i, e_q);
      estimate(ndp, antenna, code, tone - 2, p_i, p_q);

      // 10-bit operands, rounded and saturated
      e_i = coarse_operand(e_i);
      e_q = coarse_operand(e_q);
      p_i = coarse_operand(p_i);
      p_q = coarse_operand(p_q);

      s_re = wrap(s_re + longint'(e_i) * p_i + longint'(e_q) * p_q, 32);
      s_im = wrap(s_im + longint'(e_q) * p_i - longint'(e_i) * p_q, 32);
    end
  endfunction

  function automatic int cordic_delay(longint s_re, longint s_im);
    longint x = wrap(s_re, 32);
    longint y = wrap(s_im, 32);
    longint x_next;
    longint y_next;
    int     z = 0;

    // half-plane fold
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end

    // vectoring
    for (int step = 0; step < 14; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        z      = z + ARCTAN[step];
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        z      = z - ARCTAN[step];
      end
      x = wrap(x_next, 34);
      y = wrap(y_next, 34);
      z = z & 'hFFFF;
    end

    return ((65536 - z + 32) & 'hFFFF) >> 6;
  endfunction

  function automatic int coarse_delay(ndp_capture ndp, int antenna, int user);
    longint s_re, s_im;
    coarse_sum(ndp, antenna, user, s_re, s_im);
    return cordic_delay(s_re, s_im);
  endfunction

  // ==========================================================================
  // Fine search
  // ==========================================================================

  function automatic void twiddle(int phase, output int w_r, output int w_i);
    int index    = (phase & 2047) >> 3;
    int entry    = index & 63;
    int quadrant = index >> 6;
    int s        = SINE[entry];
    int c        = SINE[63 - entry];
    case (quadrant)
      0:       begin w_r =  c; w_i =  s; end
      1:       begin w_r = -s; w_i =  c; end
      2:       begin w_r = -c; w_i = -s; end
      default: begin w_r =  s; w_i = -c; end
    endcase
  endfunction

  function automatic int bin_delay(int coarse, int bin);
    return (coarse - 8 + bin) & (TONES - 1);
  endfunction

  // all 16 bins in one pass, returns D
  function automatic int bin_powers(ndp_capture ndp, int antenna, int user, int tone_first, int tone_last,
                                    output longint power [16]);
    int     code  = (user >> 1) & 3;
    int     group = user & 1;
    int     first = tone_first & (TONES - 1);
    int     span  = (tone_last - tone_first) & (TONES - 1);
    int     start = ((first & 1) != group) ? 1 : 0;
    longint sum_re [16];
    longint sum_im [16];
    longint a_r, a_i;
    int     coarse;
    int     tone, k, e_i, e_q, w_r, w_i;

    coarse = coarse_delay(ndp, antenna, user);
    foreach (sum_re[j]) begin
      sum_re[j] = 0;
      sum_im[j] = 0;
    end

    // sweep
    for (int offset = start; offset <= span; offset += 2) begin
      tone = (first + offset) & (TONES - 1);
      k    = signed_index(tone);
      estimate(ndp, antenna, code, tone, e_i, e_q);
      for (int j = 0; j < BINS; j++) begin
        twiddle(k * bin_delay(coarse, j), w_r, w_i);
        sum_re[j] = wrap(sum_re[j] + longint'(e_i) * w_r - longint'(e_q) * w_i, 36);
        sum_im[j] = wrap(sum_im[j] + longint'(e_i) * w_i + longint'(e_q) * w_r, 36);
      end
    end

    // power
    for (int j = 0; j < BINS; j++) begin
      a_r      = (sum_re[j] + 32768) >>> 16;
      a_i      = (sum_im[j] + 32768) >>> 16;
      power[j] = a_r * a_r + a_i * a_i;
    end
    return coarse;
  endfunction

  function automatic longint bin_power(ndp_capture ndp, int antenna, int user, int bin, int tone_first, int tone_last);
    longint power [16];
    void'(bin_powers(ndp, antenna, user, tone_first, tone_last, power));
    return power[bin & 15];
  endfunction

  // ==========================================================================
  // Read allocator
  // ==========================================================================

  // The ECO revision gives a starved engine priority at the bank arbiters.
  // The bench of that revision is built with NDPS_ECO defined.
`ifdef NDPS_ECO
  localparam bit STARVATION_PRIORITY = 1'b1;
`else
  localparam bit STARVATION_PRIORITY = 1'b0;
`endif

  localparam int ENGINES = 8;
  localparam int BANKS   = 16;

  // Cycle model of the tone pointers and the 16 round-robin arbiters. A call
  // of clock() is one core cycle: it takes the inputs of the cycle, returns
  // the grants made in it and advances every register.
  class bank_allocator;
    bit starvation;
    int sweeps;
    int tone_first;
    int tone_last;

    bit slot_valid  [ENGINES];
    int slot_id     [ENGINES];
    int job         [ENGINES];
    bit point_valid [ENGINES];
    int tone        [ENGINES];
    int slice       [ENGINES];
    int sweep       [ENGINES];
    bit last        [ENGINES];
    bit final_tone  [ENGINES];
    bit enable      [ENGINES];
    bit pass        [ENGINES];
    int loss        [ENGINES];
    bit was_starved [ENGINES];
    bit priority_on;
    int above       [BANKS];
    bit active_near [4];

    // statistics
    int priority_cycles;
    int longest_wait;
    int wait_now    [ENGINES];

    function new(bit starvation = STARVATION_PRIORITY, int sweeps = 16, int tone_first = 524, int tone_last = 500);
      this.starvation = starvation;
      this.sweeps     = sweeps;
      this.tone_first = tone_first;
      this.tone_last  = tone_last;
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < ENGINES; e++) begin
        slot_valid[e]  = 0;
        slot_id[e]     = 0;
        job[e]         = 0;
        point_valid[e] = 0;
        tone[e]        = 0;
        slice[e]       = 0;
        sweep[e]       = 0;
        last[e]        = 0;
        final_tone[e]  = 0;
        enable[e]      = 0;
        pass[e]        = 0;
        loss[e]        = 0;
        was_starved[e] = 0;
        wait_now[e]    = 0;
      end
      priority_on = 0;
      foreach (above[b])
        above[b] = ENGINES;
      foreach (active_near[a])
        active_near[a] = 0;
      priority_cycles = 0;
      longest_wait    = 0;
    endfunction

    // first tone of group g, and the last one
    function int group_first(int g);
      return (tone_first + ((tone_first & 1) ^ g)) & (TONES - 1);
    endfunction

    function int group_last(int g);
      return (tone_last - ((tone_last & 1) ^ g)) & (TONES - 1);
    endfunction

    function int bank(int e);
      return 4 * slice[e] + (tone[e] & 3);
    endfunction

    // starved in the cycle last clocked, so it has priority in this one
    function bit starved(int e);
      return was_starved[e];
    endfunction

    // Engines numbered above the previous winner come first, then the lowest.
    function void arbitrate(output bit granted [ENGINES]);
      foreach (granted[e])
        granted[e] = 0;
      for (int b = 0; b < BANKS; b++) begin
        int winner = -1;
        for (int e = above[b]; e < ENGINES && winner < 0; e++)
          if (point_valid[e] && pass[e] && bank(e) == b)
            winner = e;
        for (int e = 0; e < above[b] && winner < 0; e++)
          if (point_valid[e] && pass[e] && bank(e) == b)
            winner = e;
        if (winner >= 0) begin
          granted[winner] = 1;
          above[b]        = winner + 1;
        end
      end
    endfunction

    function void clock(bit load_valid, int load_engine, int load_id, bit slice_active [4],
                        output bit granted [ENGINES]);
      bit start        [ENGINES];
      bit enable_next  [ENGINES];
      int loss_next    [ENGINES];
      bit lost         [ENGINES];
      bit starved_next [ENGINES];
      bit any_starved  = 0;

      if (priority_on)
        priority_cycles++;

      arbitrate(granted);

      // Counts and masks of the next cycle. An engine loses when its request
      // reached the arbiter and another engine was granted. A grant clears
      // the count, and a cycle with no request or a masked one holds it, so
      // that a held engine never becomes starved. Only a fresh loss at a
      // count of 2 or 3 starves an engine, and the capture term is applied
      // after the priority test, as the mask register takes it.
      for (int e = 0; e < ENGINES; e++) begin
        start[e]       = slot_valid[e] && (!point_valid[e] || (granted[e] && final_tone[e]));
        enable_next[e] = !active_near[start[e] ? slot_id[e] >> 3 : slice[e]];
        lost[e]        = point_valid[e] && pass[e] && !granted[e];
        if (granted[e])
          loss_next[e] = 0;
        else if (lost[e])
          loss_next[e] = loss[e] == 3 ? 3 : loss[e] + 1;
        else
          loss_next[e] = loss[e];
        starved_next[e] = starvation && lost[e] && loss[e] >= 2;
        if (starved_next[e])
          any_starved = 1;
      end

      // pointers
      for (int e = 0; e < ENGINES; e++) begin
        int g;
        if (granted[e])
          wait_now[e] = 0;
        else if (point_valid[e] && enable[e])
          wait_now[e]++;
        if (wait_now[e] > longest_wait)
          longest_wait = wait_now[e];

        if (start[e]) begin
          g              = slot_id[e] & 1;
          point_valid[e] = 1;
          job[e]         = slot_id[e];
          tone[e]        = group_first(g);
          slice[e]       = slot_id[e] >> 3;
          sweep[e]       = 0;
          last[e]        = group_first(g) == group_last(g);
          final_tone[e]  = last[e] && sweeps == 1;
          wait_now[e]    = 0;
        end else if (granted[e] && final_tone[e]) begin
          point_valid[e] = 0;
        end else if (granted[e] && last[e]) begin
          g             = tone[e] & 1;
          tone[e]       = group_first(g);
          sweep[e]++;
          last[e]       = group_first(g) == group_last(g);
          final_tone[e] = last[e] && sweep[e] == sweeps - 1;
        end else if (granted[e]) begin
          g             = tone[e] & 1;
          tone[e]       = (tone[e] + 2) & (TONES - 1);
          last[e]       = tone[e] == group_last(g);
          final_tone[e] = last[e] && sweep[e] == sweeps - 1;
        end

        loss[e]        = loss_next[e];
        enable[e]      = enable_next[e];
        pass[e]        = enable_next[e] && (starved_next[e] || !any_starved);
        was_starved[e] = starved_next[e];
        if (!starvation)
          loss[e] = 0;
        slot_valid[e] = (load_valid && load_engine == e) || (slot_valid[e] && !start[e]);
        if (load_valid && load_engine == e)
          slot_id[e] = load_id;
      end

      priority_on = any_starved;
      foreach (active_near[a])
        active_near[a] = slice_active[a];
    endfunction

    function bit slot_free(int e);
      return !slot_valid[e];
    endfunction

    function bit engine_busy(int e);
      return point_valid[e] || slot_valid[e];
    endfunction
  endclass

  // Job of engine e in round r: {e[2:1], r, e[0]} in the default order and
  // {r, e} with job_order 1.
  function automatic int round_job(int job_order, int engine, int round);
    return job_order ? 8 * round + engine : 8 * (engine >> 1) + 2 * round + (engine & 1);
  endfunction

  // Streaming of one search with report_ready high, from the cycle in which
  // engine 0 takes its first job, as the job table hands out jobs: one
  // engine a cycle, lowest first, and to each engine at most every eighth
  // cycle. last_grant holds the cycle of each job's last read, by job id
  // {antenna, user}, and the return value is the cycle of the last one.
  function automatic int search_schedule(int job_order, int tone_first, int tone_last, bit starvation,
                                         output int last_grant [32], output int priority_cycles,
                                         output int longest_wait, input int sweeps = 16);
    bank_allocator alloc = new(starvation, sweeps, tone_first, tone_last);
    bit            quiet   [4] = '{0, 0, 0, 0};
    bit            granted [ENGINES];
    bit            ending  [ENGINES];
    int            running [ENGINES];
    int            round   [ENGINES];
    int            since   [ENGINES];
    int            done  = 0;
    int            cycle = 0;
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
          load_id     = round_job(job_order, e, round[e]);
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
      alloc.clock(load_valid, load_engine, load_id, quiet, granted);
      for (int e = 0; e < ENGINES; e++)
        if (granted[e] && ending[e]) begin
          last_grant[running[e]] = cycle;
          done++;
        end
      cycle++;
    end
    priority_cycles = alloc.priority_cycles;
    longest_wait    = alloc.longest_wait;
    return cycle;
  endfunction

  // ==========================================================================
  // First path and report
  // ==========================================================================

  function automatic logic [63:0] report_word(int antenna, int user, int coarse, longint power [16], int fraction);
    longint      peak  = 0;
    longint      ratio = longint'(fraction) & 'h1FF;
    int          bin   = 0;
    bit          found = 1'b0;
    logic [63:0] word  = '0;

    // peak
    for (int j = 0; j < BINS; j++)
      if (power[j] > peak)
        peak = power[j];

    // earliest bin over the fraction
    for (int j = 0; j < BINS; j++) begin
      if (!found && 256 * power[j] > ratio * peak) begin
        found = 1'b1;
        bin   = j;
      end
    end

    word[2:0]   = 3'(user);
    word[4:3]   = 2'(antenna);
    word[58:19] = 40'(peak);
    if (found) begin
      word[14:5]  = 10'(bin_delay(coarse, bin));
      word[18:15] = 4'(bin);
    end else begin
      word[61] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [63:0] job_report(ndp_capture ndp, int antenna, int user, int fraction, int tone_first, int tone_last);
    longint power [16];
    int     coarse;
    coarse = bin_powers(ndp, antenna, user, tone_first, tone_last, power);
    return report_word(antenna, user, coarse, power, fraction);
  endfunction

endpackage
