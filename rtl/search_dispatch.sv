// ============================================================================
// search_dispatch.sv
// Job and configuration pins, start phase of a job
// ============================================================================

module search_dispatch
  import ndps_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // pins
  input  logic                                job_valid,
  input  logic [2:0]                          job_engine,
  input  logic [4:0]                          job_id,
  input  logic [DELAY_W-1:0]                  job_coarse,
  output logic [ENGINES-1:0]                  job_ready,
  input  logic [FRACTION_W-1:0]               cfg_fraction,
  input  logic [TONE_W-1:0]                   cfg_tone_first,

  // engines
  input  logic [ENGINES-1:0]                  slot_full,
  output logic [ENGINES-1:0]                  slot_load,
  output logic [4:0]                          slot_id,
  output logic [BINS_PER_SWEEP-1:0][9:0]      slot_delay,
  output logic [BINS_PER_SWEEP-1:0][10:0]     slot_phase,
  output logic [1:0][TONE_W-1:0]              group_tone,

  // first path
  output logic [FRACTION_W-1:0]               fraction
);

  localparam int B = BINS_PER_SWEEP;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                  pin_valid;
  logic [2:0]            pin_engine;
  logic [4:0]            pin_id;
  logic [DELAY_W-1:0]    pin_coarse;
  logic [TONE_W-1:0]     pin_tone_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_engine     <= job_engine;
    pin_id         <= job_id;
    pin_coarse     <= job_coarse;
    pin_tone_first <= cfg_tone_first;
    fraction       <= cfg_fraction;
  end

  // --------------------------------------------------------------------------
  // First tone of each group
  // --------------------------------------------------------------------------

  logic [1:0][TONE_W-1:0] tone_of_group;

  for (genvar g = 0; g < 2; g++) begin : g_group
    assign tone_of_group[g] = pin_tone_first + TONE_W'(pin_tone_first[0] ^ g[0]);
  end

  always_ff @(posedge clk) begin
    group_tone <= tone_of_group;
  end

  // --------------------------------------------------------------------------
  // Delays of the first sweep
  // --------------------------------------------------------------------------

  logic                          stage1_valid;
  logic [2:0]                    stage1_engine;
  logic [4:0]                    stage1_id;
  logic [B-1:0][9:0]             stage1_delay;
  logic [10:0]                   stage1_k0;
  logic [TONE_W-1:0]             pin_group_tone;

  // k(t) of the first tone is the tone read as a 10-bit signed number
  assign pin_group_tone = tone_of_group[pin_engine[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_engine <= pin_engine;
    stage1_id     <= pin_id;
    stage1_k0     <= {pin_group_tone[TONE_W-1], pin_group_tone};
    for (int lane = 0; lane < B; lane++) begin
      stage1_delay[lane] <= pin_coarse - 10'd8 + 10'(lane);
    end
  end

  // --------------------------------------------------------------------------
  // Start phase k(t0) d_j mod 2048
  // --------------------------------------------------------------------------

  logic              stage2_valid;
  logic [2:0]        stage2_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_engine <= stage1_engine;
    slot_id       <= stage1_id;
    slot_delay    <= stage1_delay;
    for (int lane = 0; lane < B; lane++) begin
      slot_phase[lane] <= 11'(stage1_k0 * {1'b0, stage1_delay[lane]});
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_load
    assign slot_load[e] = stage2_valid & (stage2_engine == 3'(e));
  end

  // --------------------------------------------------------------------------
  // Job ready
  // --------------------------------------------------------------------------

  // Ready falls as soon as a job for the engine is in the pin register, so
  // that it stays low while the job moves on into the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        job_ready[e] <= ~(slot_full[e]
                        | (pin_valid    & (pin_engine    == 3'(e)))
                        | (stage1_valid & (stage1_engine == 3'(e)))
                        | (stage2_valid & (stage2_engine == 3'(e))));
      end
    end
  end

endmodule
