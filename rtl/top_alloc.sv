// ============================================================================
// top_alloc.sv
// Tone pointers and round-robin bank arbiters
// ============================================================================

module top_alloc
  import ndps_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TONE_W-1:0]             tone_first,
  input  logic [TONE_W-1:0]             tone_last,

  input  logic                          load_valid,
  input  logic [2:0]                    load_engine,
  input  logic [4:0]                    load_id,
  output logic [ENGINES-1:0]            slot_free,

  input  logic [ANTENNAS-1:0]           slice_active,

  output logic [BANKS-1:0][ENGINES-1:0] bank_grant,
  output logic [ENGINES-1:0]            engine_grant,
  output logic [ENGINES-1:0][7:0]       engine_addr,
  output logic [ENGINES-1:0][1:0]       engine_code,
  output logic [ENGINES-1:0][3:0]       engine_bank,
  output logic [ENGINES-1:0]            engine_first,
  output logic [ENGINES-1:0]            engine_last,
  output logic [ENGINES-1:0]            engine_final
);

  localparam int SWEEP_W = (SWEEPS_PER_JOB > 1) ? $clog2(SWEEPS_PER_JOB) : 1;
  localparam logic [SWEEP_W-1:0] SWEEP_LAST = SWEEP_W'(SWEEPS_PER_JOB - 1);

  // ------------------------------------------------------------------ sweep range
  // first, next-to-last and single tone of each group (even, odd)
  logic [1:0][TONE_W-1:0] group_first;
  logic [1:0][TONE_W-1:0] group_penult;
  logic [1:0]             group_single;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [TONE_W-1:0] range_first;
    logic [TONE_W-1:0] range_last;

    assign range_first = tone_first + TONE_W'(tone_first[0] ^ g[0]);
    assign range_last  = tone_last - TONE_W'(tone_last[0] ^ g[0]);

    always_ff @(posedge clk) begin
      group_first[g]  <= range_first;
      group_penult[g] <= range_last - TONE_W'(2);
      group_single[g] <= range_first == range_last;
    end
  end

  // ------------------------------------------------------------------ capture mask
  // The slices' capture flags are registered again here, next to the
  // pointers, because the job table sits by the slices' status pins and
  // its flags would otherwise cross the die inside the one-cycle loop.
  // Reads granted in the two extra cycles after a capture starts are in
  // flight and carry the overrun flag.
  logic [ANTENNAS-1:0] active_near;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_near <= '0;
    else
      active_near <= slice_active;
  end

  // ------------------------------------------------------------------ tone pointers
  logic [ENGINES-1:0][BANKS-1:0] request;
  logic [ENGINES-1:0]            engine_enable;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic               slot_valid;
    logic [4:0]         slot_id;
    logic               point_valid;
    logic [TONE_W-1:0]  tone;
    logic [1:0]         slice;
    logic [1:0]         code;
    logic [SWEEP_W-1:0] sweep;
    logic               first;
    logic               last;
    logic               final_tone;

    // One-hot bank of the current tone, and of the next tone within the
    // engine's slice. Only a job start changes the slice, and it decodes
    // its bank from the slot.
    logic [BANKS-1:0]   bank_now;
    logic [3:0]         bank_next;
    logic [BANKS-1:0]   bank_step;

    logic               grant;
    logic               load_here;
    logic               start;
    logic [TONE_W-1:0]  own_first;
    logic [TONE_W-1:0]  own_penult;
    logic               own_single;
    logic               near_end;
    logic [TONE_W-1:0]  job_first;
    logic               job_single;
    logic [1:0]         job_next_lsb;
    logic [1:0]         step_lsb;
    logic [BANKS-1:0]   grant_column;

    for (genvar b = 0; b < BANKS; b++) begin : g_column
      assign grant_column[b] = bank_grant[b][e];
    end

    assign grant     = |grant_column;
    assign load_here = load_valid & (load_engine == 3'(e));
    assign start     = slot_valid & (~point_valid | (grant & final_tone));

    assign own_first  = group_first[tone[0]];
    assign own_penult = group_penult[tone[0]];
    assign own_single = group_single[tone[0]];
    assign near_end   = tone == own_penult;

    assign job_first  = group_first[slot_id[0]];
    assign job_single = group_single[slot_id[0]];

    // bank bits of the second tone of a job
    assign job_next_lsb = job_single ? job_first[1:0] : {~job_first[1], job_first[0]};

    // bank bits of the tone after the next one, taken on a grant
    logic [1:0] first_lsb;
    logic [1:0] second_lsb;

    assign first_lsb  = own_first[1:0];
    assign second_lsb = {~own_first[1], own_first[0]};
    assign step_lsb   = last ? (own_single ? first_lsb : second_lsb) : (near_end ? first_lsb : tone[1:0]);

    always_ff @(posedge clk) begin
      if (load_here)
        slot_id <= load_id;

      if (start) begin
        tone       <= job_first;
        slice      <= slot_id[4:3];
        code       <= slot_id[2:1];
        sweep      <= '0;
        first      <= 1'b1;
        last       <= job_single;
        final_tone <= job_single & (SWEEP_LAST == '0);
      end else if (grant & last) begin
        tone       <= own_first;
        sweep      <= sweep + SWEEP_W'(1);
        first      <= 1'b1;
        last       <= own_single;
        final_tone <= own_single & (sweep + SWEEP_W'(1) == SWEEP_LAST);
      end else if (grant) begin
        tone       <= tone + TONE_W'(2);
        first      <= 1'b0;
        last       <= near_end;
        final_tone <= near_end & (sweep == SWEEP_LAST);
      end

      if (start)
        bank_next <= 4'(1) << job_next_lsb;
      else if (grant)
        bank_next <= 4'(1) << step_lsb;

      if (!rst_n) begin
        slot_valid  <= 1'b0;
        point_valid <= 1'b0;
        bank_now    <= '0;
      end else begin
        slot_valid <= load_here | (slot_valid & ~start);

        if (start) begin
          point_valid <= 1'b1;
          bank_now    <= BANKS'(1) << {slot_id[4:3], job_first[1:0]};
        end else if (grant & final_tone) begin
          point_valid <= 1'b0;
          bank_now    <= '0;
        end else if (grant) begin
          bank_now    <= bank_step;
        end
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_step
      assign bank_step[b] = (slice == 2'(b / 4)) & bank_next[b % 4];
    end

    assign slot_free[e]     = ~slot_valid;
    assign request[e]       = bank_now;
    assign engine_grant[e]  = grant;
    assign engine_addr[e]   = tone[9:2];
    assign engine_code[e]   = code;
    assign engine_bank[e]   = {slice, tone[1:0]};
    assign engine_first[e]  = first;
    assign engine_last[e]   = last;
    assign engine_final[e]  = final_tone;

    // An engine reads only from its own slice, so masking the engine masks
    // every request that it makes to a slice in capture. The mask is a
    // register of its own, taken for the slice of the next cycle, so that
    // the capture flags reach the arbiters from beside each pointer.
    logic enable_next;

    assign enable_next = ~active_near[start ? slot_id[4:3] : slice];

    always_ff @(posedge clk) begin
      if (!rst_n)
        engine_enable[e] <= 1'b0;
      else
        engine_enable[e] <= enable_next;
    end
  end

  // ------------------------------------------------------------------ bank arbiters
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENGINES-1:0] requests;
    logic [ENGINES-1:0] above;
    logic [ENGINES-1:0] high;
    logic [ENGINES-1:0] pick;
    logic [ENGINES-1:0] winner;
    logic [ENGINES-1:0] after_winner;
    logic               pick_seen;
    logic               winner_seen;

    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign requests[e] = request[e][b] & engine_enable[e];
    end

    // first requester after the previous winner, else the lowest one
    assign high = requests & above;
    assign pick = (|high) ? high : requests;

    always_comb begin
      pick_seen   = 1'b0;
      winner_seen = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        winner[e]       = pick[e] & ~pick_seen;
        pick_seen       = pick_seen | pick[e];
        after_winner[e] = winner_seen;
        winner_seen     = winner_seen | winner[e];
      end
    end

    // engines above the previous winner, all clear after engine 7
    always_ff @(posedge clk) begin
      if (!rst_n)
        above <= '0;
      else if (|requests)
        above <= after_winner;
    end

    assign bank_grant[b] = winner;
  end

endmodule
