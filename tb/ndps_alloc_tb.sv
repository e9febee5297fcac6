// ============================================================================
// ndps_alloc_tb.sv
// Allocator testbench, grants against the model each cycle
// ============================================================================

module ndps_alloc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ndps_pkg::*;
  import ndps_model::bank_allocator;
  import ndps_model::round_job;
  import ndps_model::STARVATION_PRIORITY;
  import ndps_tb_pkg::random_source;

  localparam real PERIOD = 1.0417;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                          clk          = 0;
  logic                          rst_n        = 0;
  logic [TONE_W-1:0]             tone_first   = 10'd524;
  logic [TONE_W-1:0]             tone_last    = 10'd500;
  logic                          load_valid   = 0;
  logic [2:0]                    load_engine  = '0;
  logic [4:0]                    load_id      = '0;
  logic [ENGINES-1:0]            slot_free;
  logic [ANTENNAS-1:0]           slice_active = '0;
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [ENGINES-1:0]            engine_grant;
  logic [ENGINES-1:0][7:0]       engine_addr;
  logic [ENGINES-1:0][1:0]       engine_code;
  logic [ENGINES-1:0][3:0]       engine_bank;
  logic [ENGINES-1:0]            engine_first;
  logic [ENGINES-1:0]            engine_last;
  logic [ENGINES-1:0]            engine_final;

  top_alloc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_first   (tone_first),
    .tone_last    (tone_last),
    .load_valid   (load_valid),
    .load_engine  (load_engine),
    .load_id      (load_id),
    .slot_free    (slot_free),
    .slice_active (slice_active),
    .bank_grant   (bank_grant),
    .engine_grant (engine_grant),
    .engine_addr  (engine_addr),
    .engine_code  (engine_code),
    .engine_bank  (engine_bank),
    .engine_first (engine_first),
    .engine_last  (engine_last),
    .engine_final (engine_final)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Model and events
  // --------------------------------------------------------------------------
  bank_allocator model;
  random_source  source;
  string         scenario   = "reset";
  int            errors     = 0;
  longint        cycle      = 0;

  // events of the starvation rules, counted in the model
  int starved_wins   = 0;
  int shared_starved = 0;
  int starved_masked = 0;
  int held_engines   = 0;
  int count_returns  = 0;
  int fourth_losses  = 0;
  int idle_priority  = 0;
  int longest_wait   = 0;
  int longest_run    = 0;
  int longest_clear  = 0;

  // Waits restart at a grant and in every cycle in which the engine's own
  // slice is in capture. A capture elsewhere during the wait lets counts of 3
  // outlive a run, so the wait gets the looser bound.
  localparam int WAIT_BOUND         = 17;
  localparam int WAIT_BOUND_CAPTURE = 31;

  bit starved_before [ENGINES];
  int count_expected [ENGINES];
  int clear_wait     [ENGINES];
  bit capture_seen   [ENGINES];
  int run_length  = 0;
  int run_starved = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", scenario, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Taken from the model's registers ahead of the edge, with the grants of
  // the cycle. The starved engines, counts and masks are worked out here
  // from the rules and compared with the model's registers.
  function automatic void count_events(bit valid [ENGINES], int loss [ENGINES], bit enable [ENGINES],
                                       bit pass [ENGINES], int bank [ENGINES], bit granted [ENGINES]);
    int starved_at     [BANKS];
    bit starved        [ENGINES];
    bit priority_cycle = 0;
    bit requested      = 0;
    bit waiting        = 0;
    bit capture        = 0;
    int starved_count  = 0;
    foreach (starved_at[b])
      starved_at[b] = 0;
    foreach (starved_before[e])
      priority_cycle |= starved_before[e];

    // counts and masks against the rules
    for (int e = 0; e < ENGINES; e++) begin
      if (loss[e] != count_expected[e])
        fail($sformatf("engine %0d count %0d, the rules give %0d", e, loss[e], count_expected[e]));
      if (pass[e] != (enable[e] && (!priority_cycle || starved_before[e])))
        fail($sformatf("engine %0d mask %0b, capture enable %0b, starved in the cycle before %0b, priority cycle %0b",
                       e, pass[e], enable[e], starved_before[e], priority_cycle));
    end

    // losses and starved engines of this cycle
    for (int e = 0; e < ENGINES; e++) begin
      bit lost = valid[e] && pass[e] && !granted[e];
      starved[e] = STARVATION_PRIORITY && lost && loss[e] >= 2;
      if (starved[e])
        starved_count++;
      if (granted[e] || !STARVATION_PRIORITY)
        count_expected[e] = 0;
      else if (lost && loss[e] < 3)
        count_expected[e] = loss[e] + 1;
      else
        count_expected[e] = loss[e];
    end

    // priority cycles
    for (int e = 0; e < ENGINES; e++) begin
      if (priority_cycle && starved_before[e] && valid[e]) begin
        if (!enable[e])
          starved_masked++;
        else begin
          starved_at[bank[e]]++;
          if (granted[e])
            starved_wins++;
        end
      end
      if (valid[e] && enable[e] && !pass[e])
        held_engines++;
      requested |= valid[e] && pass[e];
      waiting   |= valid[e];
      capture   |= valid[e] && !enable[e];
    end
    foreach (starved_at[b])
      if (starved_at[b] > 1)
        shared_starved++;
    if (priority_cycle && waiting && !requested)
      idle_priority++;

    // a count of 3 kept through a capture, back in round robin
    if (!priority_cycle)
      for (int e = 0; e < ENGINES; e++)
        if (valid[e] && pass[e] && loss[e] == 3) begin
          count_returns++;
          if (!granted[e])
            fourth_losses++;
        end

    // each run of priority cycles against the engines starved before it
    if (priority_cycle) begin
      run_length++;
      if (run_length > run_starved)
        fail($sformatf("%0d priority cycles after %0d starved engines", run_length, run_starved));
    end else begin
      run_length  = 0;
      run_starved = starved_count;
    end
    if (run_length > longest_run)
      longest_run = run_length;

    // waits against the bound
    for (int e = 0; e < ENGINES; e++) begin
      if (!valid[e] || !enable[e] || granted[e]) begin
        clear_wait[e]   = 0;
        capture_seen[e] = 0;
      end else begin
        clear_wait[e]++;
        capture_seen[e] |= capture;
      end
      if (clear_wait[e] > longest_clear)
        longest_clear = clear_wait[e];
      if (clear_wait[e] > (capture_seen[e] ? WAIT_BOUND_CAPTURE : WAIT_BOUND))
        fail($sformatf("engine %0d waited %0d cycles for a grant, over %0d", e, clear_wait[e],
                       capture_seen[e] ? WAIT_BOUND_CAPTURE : WAIT_BOUND));
      starved_before[e] = starved[e];
    end
  endfunction

  // One cycle: inputs are set after the falling edge, the grants are
  // compared just before the rising edge, and the model takes the edge.
  task automatic step(bit valid, int engine, int id, logic [3:0] active);
    bit granted [ENGINES];
    int bank    [ENGINES];
    bit active_list [4];
    bit busy    [ENGINES];
    int loss    [ENGINES];
    bit enable  [ENGINES];
    bit pass    [ENGINES];
    @(negedge clk);
    load_valid   = valid;
    load_engine  = 3'(engine);
    load_id      = 5'(id);
    slice_active = active;
    #(PERIOD / 4.0);
    for (int a = 0; a < 4; a++)
      active_list[a] = active[a];
    for (int e = 0; e < ENGINES; e++) begin
      bank[e]   = model.bank(e);
      busy[e]   = model.point_valid[e];
      loss[e]   = model.loss[e];
      enable[e] = model.enable[e];
      pass[e]   = model.pass[e];
    end
    for (int e = 0; e < ENGINES; e++)
      if (slot_free[e] !== !model.slot_valid[e])
        fail($sformatf("engine %0d slot_free %b, model %b", e, slot_free[e], !model.slot_valid[e]));
    model.clock(valid, engine, id, active_list, granted);
    count_events(busy, loss, enable, pass, bank, granted);
    for (int b = 0; b < BANKS; b++)
      for (int e = 0; e < ENGINES; e++)
        if (bank_grant[b][e] !== (granted[e] && bank[e] == b))
          fail($sformatf("bank %0d engine %0d grant %b, model %b", b, e, bank_grant[b][e], granted[e] && bank[e] == b));
    if (model.longest_wait > longest_wait)
      longest_wait = model.longest_wait;
    cycle++;
  endtask

  task automatic restart(int first, int last);
    @(negedge clk);
    rst_n        = 0;
    tone_first   = 10'(first);
    tone_last    = 10'(last);
    load_valid   = 0;
    slice_active = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    model = new(STARVATION_PRIORITY, SWEEPS_PER_JOB, first, last);
    run_length  = 0;
    run_starved = 0;
    foreach (starved_before[e]) begin
      starved_before[e] = 0;
      count_expected[e] = 0;
      clear_wait[e]     = 0;
      capture_seen[e]   = 0;
    end
  endtask

  // Jobs are handed out one a cycle, lowest free engine first, each job
  // taken from the list of that engine. Captures follow the plan in
  // active_plan, or the engines about to be starved when chase is set.
  task automatic run_jobs(int jobs [ENGINES][$], int cycles, int capture_percent = 0, bit chase = 0);
    int         since  [ENGINES];
    logic [3:0] active = '0;
    int         hold   = 0;
    foreach (since[e])
      since[e] = 8;
    for (int c = 0; c < cycles; c++) begin
      bit valid  = 0;
      int engine = 0;
      int id     = 0;
      for (int e = 0; e < ENGINES && !valid; e++)
        if (jobs[e].size() != 0 && model.slot_free(e) && since[e] >= 8) begin
          valid  = 1;
          engine = e;
          id     = jobs[e].pop_front();
        end
      foreach (since[e])
        since[e]++;
      if (valid)
        since[engine] = 0;

      if (hold > 0)
        hold--;
      else if (chase) begin
        // A capture raised in cycle t masks its engines from t + 2 on, the
        // priority cycle of an engine starved in t + 1, so it is raised on
        // engines that are one loss from being starved.
        active = '0;
        for (int e = 0; e < ENGINES; e++)
          if (model.point_valid[e] && model.loss[e] >= 2 && model.pass[e] && source.range(0, 99) < capture_percent) begin
            active[model.slice[e]] = 1'b1;
            hold = source.range(1, 12);
          end
      end else if (capture_percent > 0) begin
        active = '0;
        if (source.range(0, 99) < capture_percent) begin
          active[source.range(0, 3)] = 1'b1;
          hold = source.range(1, 40);
        end
      end
      step(valid, engine, id, active);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  // four engines a group on one slice, as job_order 1 gives them
  task automatic antenna_rounds(int first, int last);
    int jobs [ENGINES][$];
    scenario = $sformatf("job_order 1, tones %0d to %0d", first, last);
    restart(first, last);
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < 4; r++)
        jobs[e].push_back(round_job(1, e, r));
    run_jobs(jobs, 4 * 2 * 16 * 70);
  endtask

  // all eight engines on the even banks of one slice, so that five or more
  // meet on a bank and two starved engines can share one
  task automatic crowded(int first, int last, int captures, bit chase);
    int    jobs [ENGINES][$];
    string with_captures = "";
    if (chase)
      with_captures = ", captures on starved engines";
    else if (captures > 0)
      with_captures = ", captures";
    scenario = $sformatf("eight engines on one group, tones %0d to %0d%s", first, last, with_captures);
    restart(first, last);
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < 2; r++)
        jobs[e].push_back(8 * source.range(0, 3) + 2 * source.range(0, 3));
    for (int e = 0; e < ENGINES; e++)
      jobs[e][0] = 8 * 2 + 2 * (e % 4);
    run_jobs(jobs, 2 * 16 * 40 * 8, captures, chase);
  endtask

  task automatic random_jobs(int captures);
    int jobs [ENGINES][$];
    int first = source.range(0, 1023);
    int last  = (first + source.range(0, 90)) % 1024;
    scenario = $sformatf("random jobs, tones %0d to %0d", first, last);
    restart(first, last);
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < 3; r++)
        jobs[e].push_back(source.range(0, 31));
    run_jobs(jobs, 3 * 16 * 50 * 5, captures);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    model  = new(STARVATION_PRIORITY, SWEEPS_PER_JOB);
    $display("ndps_alloc_tb: starvation priority %0d, seed %0d", STARVATION_PRIORITY, seed);

    antenna_rounds(960, 63);
    antenna_rounds(201, 280);
    crowded(992, 31, 0, 0);
    crowded(300, 341, 0, 0);
    crowded(7, 60, 3, 0);
    crowded(960, 10, 30, 1);
    for (int k = 0; k < 6; k++)
      random_jobs(k % 2 == 0 ? 0 : 2);

    scenario = "end of run";
    $display("EVENTS starved_wins %0d shared_starved %0d starved_masked %0d held_engines %0d count_returns %0d fourth_losses %0d idle_priority %0d",
             starved_wins, shared_starved, starved_masked, held_engines, count_returns, fourth_losses, idle_priority);
    $display("EVENTS longest_wait %0d longest_clear_wait %0d longest_run %0d", longest_wait, longest_clear, longest_run);
    if (STARVATION_PRIORITY) begin
      if (starved_wins == 0)
        fail("no starved engine was granted");
      if (shared_starved == 0)
        fail("no two starved engines met on one bank");
      if (starved_masked == 0)
        fail("no starved engine was masked by a capture");
      if (count_returns == 0)
        fail("no count of 3 came back from a capture into round robin");
      if (fourth_losses == 0)
        fail("no engine was starved by a loss on a count of 3 kept through a capture");
      if (idle_priority == 0)
        fail("no priority cycle passed without a request");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
