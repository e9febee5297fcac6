// ============================================================================
// top_jobs.sv
// Search start, coarse delay collection and job dispatch
// ============================================================================

module top_jobs
  import ndps_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  input  logic [ANTENNAS-1:0]               status_active,
  input  logic [ANTENNAS-1:0]               status_finished,
  input  logic [ANTENNAS-1:0]               status_order_error,
  input  logic [ANTENNAS-1:0]               status_tracking,
  input  logic [ANTENNAS-1:0]               status_capture_start,
  input  logic [ANTENNAS-1:0]               status_lost,
  input  logic [ANTENNAS-1:0]               status_pending,
  input  logic [ANTENNAS-1:0][DELAY_W-1:0]  coarse_delay,
  output logic [2:0]                        coarse_sel,
  output logic                              cfg_release,

  input  logic                              control_job_order,
  input  logic [FRACTION_W-1:0]             fraction,
  input  logic [TONE_W-1:0]                 tone_first,
  input  logic [TONE_W-1:0]                 tone_last,
  output logic [FRACTION_W-1:0]             cfg_fraction,
  output logic [TONE_W-1:0]                 cfg_tone_first,
  output logic [TONE_W-1:0]                 cfg_tone_last,

  input  logic [ENGINES-1:0]                job_ready,
  output logic                              job_valid,
  output logic [2:0]                        job_engine,
  output logic [4:0]                        job_id,
  output logic [DELAY_W-1:0]                job_coarse,

  input  logic [ENGINES-1:0]                slot_free,
  output logic                              load_valid,
  output logic [2:0]                        load_engine,
  output logic [4:0]                        load_id,
  output logic [ANTENNAS-1:0]               slice_active,
  input  logic [ENGINES-1:0]                read_done,

  input  logic [4:0]                        lookup_id,
  output logic [DELAY_W-1:0]                lookup_coarse,
  output logic                              lookup_overrun,
  output logic                              flag_order_error,
  output logic                              flag_lost,
  output logic                              flag_parity,
  input  logic                              report_taken,

  output logic [15:0]                       status,
  output logic [15:0]                       ndp_count,
  output logic [15:0]                       lost_count
);

  // Cycles for which job_ready of an engine is ignored after a job is sent
  // to it, so that the search partition's registered job_ready has caught
  // up with the new job.
  localparam logic [2:0] READY_BLANK = 3'd7;

  // ------------------------------------------------------------------ slice status
  logic [ANTENNAS-1:0]              active_q;
  logic [ANTENNAS-1:0]              finished_q;
  logic [ANTENNAS-1:0]              order_q;
  logic [ANTENNAS-1:0]              tracking_q;
  logic [ANTENNAS-1:0]              capture_q;
  logic [ANTENNAS-1:0]              lost_q;
  logic [ANTENNAS-1:0]              pending_q;
  logic [ANTENNAS-1:0][DELAY_W-1:0] coarse_q;
  logic [ENGINES-1:0]               ready_q;

  always_ff @(posedge clk) begin
    coarse_q <= coarse_delay;

    if (!rst_n) begin
      active_q   <= '0;
      finished_q <= '0;
      order_q    <= '0;
      tracking_q <= '0;
      capture_q  <= '0;
      lost_q     <= '0;
      pending_q  <= '0;
      ready_q    <= '0;
    end else begin
      active_q   <= status_active;
      finished_q <= status_finished;
      order_q    <= status_order_error;
      tracking_q <= status_tracking;
      capture_q  <= status_capture_start;
      lost_q     <= status_lost;
      pending_q  <= status_pending;
      ready_q    <= job_ready;
    end
  end

  assign slice_active = active_q;

  // ------------------------------------------------------------------ search state
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    COLLECT = 2'd1,
    RUN     = 2'd2
  } state_t;

  state_t     state;
  logic [3:0] phase;
  logic [5:0] outstanding;
  logic       can_start;
  logic       start;
  logic       running;

  // The coarse delays are read while every slice is still finished, and
  // the search starts only if no slice has begun to follow a rejected NDP
  // in the meantime. A user's row is written four edges after its select,
  // so phase 12 comes after the last of the eight rows. A slice flags a
  // start beat from its pins a cycle before its tracking status would
  // show it, so that every start beat that this decision misses meets the
  // release at the slice and is captured there.
  assign can_start = (&finished_q) & ~(|tracking_q) & ~(|pending_q);
  assign start     = (state == COLLECT) & (phase == 4'd12) & can_start;
  assign running   = state == RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      phase       <= '0;
      outstanding <= '0;
      cfg_release <= 1'b0;
    end else begin
      cfg_release <= start;

      case (state)
        IDLE: begin
          phase <= '0;
          if (can_start)
            state <= COLLECT;
        end
        COLLECT: begin
          phase <= phase + 4'd1;
          if (start)
            state <= RUN;
          else if (!can_start || phase == 4'd12)
            state <= IDLE;
        end
        RUN: begin
          if (outstanding == '0)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (start)
        outstanding <= 6'(JOBS);
      else if (report_taken)
        outstanding <= outstanding - 6'd1;
    end
  end

  // ------------------------------------------------------------------ coarse collection
  // coarse_sel registered by the slices one edge after it leaves here, and
  // the delay sampled two edges after that
  logic [3:0]      collect_valid;
  logic [3:0][2:0] collect_user;

  always_ff @(posedge clk) begin
    collect_user[0] <= phase[2:0];
    for (int s = 1; s < 4; s++)
      collect_user[s] <= collect_user[s-1];

    if (!rst_n) begin
      coarse_sel    <= '0;
      collect_valid <= '0;
    end else begin
      if (state == COLLECT && !phase[3])
        coarse_sel <= phase[2:0];
      collect_valid[0] <= (state == COLLECT) & ~phase[3];
      for (int s = 1; s < 4; s++)
        collect_valid[s] <= collect_valid[s-1];
    end
  end

  // job table, one row of four antennas for each user
  logic [USERS-1:0]   row_clk;
  logic [DELAY_W-1:0] coarse_table [JOBS];

  for (genvar u = 0; u < USERS; u++) begin : g_row
    ndps_clock_gate u_gate (
      .clk       (clk),
      .enable    (collect_valid[3] & (collect_user[3] == 3'(u))),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (row_clk[u])
    );

    logic [ANTENNAS-1:0][DELAY_W-1:0] row;

    always_ff @(posedge row_clk[u]) begin
      row <= coarse_q;
    end

    // entry {antenna, user}
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_entry
      assign coarse_table[a * USERS + u] = row[a];
    end
  end

  // ------------------------------------------------------------------ lost NDPs
  logic lost_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_seen <= 1'b0;
    else if (start)
      lost_seen <= 1'b0;
    else if (|lost_q)
      lost_seen <= 1'b1;
  end

  // ------------------------------------------------------------------ search configuration
  logic       config_clk;
  logic       job_order;

  ndps_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      job_order        <= 1'b0;
      cfg_fraction     <= FRACTION_RESET[FRACTION_W-1:0];
      cfg_tone_first   <= TONE_FIRST_RESET[TONE_W-1:0];
      cfg_tone_last    <= TONE_LAST_RESET[TONE_W-1:0];
      flag_order_error <= 1'b0;
      flag_lost        <= 1'b0;
      flag_parity      <= 1'b1;
    end else begin
      job_order        <= control_job_order;
      cfg_fraction     <= fraction;
      cfg_tone_first   <= tone_first;
      cfg_tone_last    <= tone_last;
      flag_order_error <= |order_q;
      flag_lost        <= lost_seen | (|lost_q);
      flag_parity      <= ~flag_parity;
    end
  end

  // ------------------------------------------------------------------ dispatch
  // Round r gives engine e the job {e[2:1], r, e[0]} (code by round) or
  // {r, e} (antenna by round).
  logic [2:0]              round [ENGINES];
  logic [2:0]              blank [ENGINES];
  logic [ENGINES-1:0]      eligible;
  logic [ENGINES-1:0]      pick;
  logic                    pick_seen;
  logic [2:0]              pick_engine;
  logic [1:0]              pick_round;
  logic [4:0]              pick_id;
  logic [1:0]              round_low [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_dispatch
    logic [2:0] engine_round;

    assign engine_round = round[e];
    assign round_low[e] = engine_round[1:0];
    assign eligible[e]  = running & ~engine_round[2] & ready_q[e] & slot_free[e] & (blank[e] == '0);
  end

  always_comb begin
    pick_seen   = 1'b0;
    pick_engine = '0;
    pick_round  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pick[e]     = eligible[e] & ~pick_seen;
      pick_seen   = pick_seen | eligible[e];
      pick_engine = pick_engine | ({3{pick[e]}} & 3'(e));
      pick_round  = pick_round | ({2{pick[e]}} & round_low[e]);
    end
  end

  assign pick_id = job_order ? {pick_round, pick_engine} : {pick_engine[2:1], pick_round, pick_engine[0]};

  always_ff @(posedge clk) begin
    load_engine <= pick_engine;
    load_id     <= pick_id;
    job_engine  <= load_engine;
    job_id      <= load_id;
    job_coarse  <= coarse_table[load_id];

    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        round[e] <= '0;
        blank[e] <= '0;
      end
      load_valid <= 1'b0;
      job_valid  <= 1'b0;
    end else begin
      load_valid <= |eligible;
      job_valid  <= load_valid;
      for (int e = 0; e < ENGINES; e++) begin
        if (start)
          round[e] <= '0;
        else if (pick[e])
          round[e] <= round[e] + 3'd1;

        if (pick[e])
          blank[e] <= READY_BLANK;
        else if (blank[e] != '0)
          blank[e] <= blank[e] - 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------ overrun
  // Reads of a job are outstanding until its engine has returned the last
  // read of the job's round. Jobs not yet dispatched count as outstanding.
  logic [2:0]              done_rounds [ENGINES];
  logic [JOBS-1:0]         reading;
  logic [JOBS-1:0]         overrun;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      if (job_order)
        reading[j] = done_rounds[j % 8] <= 3'(j / 8);
      else
        reading[j] = done_rounds[(j / 8) * 2 + (j % 2)] <= 3'((j % 8) / 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++)
        done_rounds[e] <= '0;
      overrun <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (start)
          done_rounds[e] <= '0;
        else if (read_done[e])
          done_rounds[e] <= done_rounds[e] + 3'd1;
      end
      for (int j = 0; j < JOBS; j++) begin
        if (start)
          overrun[j] <= 1'b0;
        else if (running & capture_q[j / 8] & reading[j])
          overrun[j] <= 1'b1;
      end
    end
  end

  assign lookup_coarse  = coarse_table[lookup_id];
  assign lookup_overrun = overrun[lookup_id];

  // ------------------------------------------------------------------ counters
  logic       ndp_clk;
  logic       lost_clk;
  logic [2:0] lost_events;

  assign lost_events = 3'(lost_q[0]) + 3'(lost_q[1]) + 3'(lost_q[2]) + 3'(lost_q[3]);

  ndps_clock_gate u_ndp_gate (
    .clk       (clk),
    .enable    (start),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (ndp_clk)
  );

  ndps_clock_gate u_lost_gate (
    .clk       (clk),
    .enable    (|lost_q),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (lost_clk)
  );

  always_ff @(posedge ndp_clk) begin
    if (!rst_n)
      ndp_count <= '0;
    else
      ndp_count <= ndp_count + 16'd1;
  end

  always_ff @(posedge lost_clk) begin
    if (!rst_n)
      lost_count <= '0;
    else
      lost_count <= lost_count + 16'(lost_events);
  end

  assign status = {2'b00, |tracking_q, order_q, running, finished_q, active_q};

endmodule
