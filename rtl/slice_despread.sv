// ============================================================================
// slice_despread.sv
// Read-modify-write despread pipeline into the banks
// ============================================================================

module slice_despread (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                beat_valid,
  input  logic [9:0]          beat_tone,
  input  logic [1:0]          beat_symbol,
  input  logic [11:0]         beat_i,
  input  logic [11:0]         beat_q,
  input  logic                beat_zero,
  input  logic                beat_negative,
  input  logic                capture_end,
  input  logic                beat_cancel,

  output logic [3:0]          bank_read,
  output logic [7:0]          read_address,
  input  logic [3:0][127:0]   bank_data,
  output logic [3:0]          bank_write,
  output logic [7:0]          write_address,
  output logic [127:0]        write_data,

  output logic                estimate_valid,
  output logic [9:0]          estimate_tone,
  output logic [1:0]          estimate_symbol,
  output logic                estimate_end
);

  // ==========================================================================
  // Stage 1: read issue
  // ==========================================================================
  logic        valid1;
  logic        end1;
  logic [9:0]  tone1;
  logic [1:0]  symbol1;
  logic [11:0] i1;
  logic [11:0] q1;
  logic        zero1;
  logic        negative1;
  logic        clk_stage1;

  // Symbol 0 writes its product without reading the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      end1      <= 1'b0;
      bank_read <= 4'd0;
    end else begin
      valid1    <= beat_valid;
      end1      <= capture_end;
      for (int b = 0; b < 4; b++)
        bank_read[b] <= beat_valid & (beat_symbol != 2'd0) & (beat_tone[1:0] == 2'(b));
    end
  end

  ndps_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (beat_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    tone1     <= beat_tone;
    symbol1   <= beat_symbol;
    i1        <= beat_i;
    q1        <= beat_q;
    zero1     <= beat_zero;
    negative1 <= beat_negative;
  end

  assign read_address = tone1[9:2];

  // ==========================================================================
  // Stage 2: macro read, addend
  // ==========================================================================
  // The cover matrix has one negative entry per symbol, in code
  // (symbol + 3) mod 4.
  logic [3:0]  cover_negative;

  always_comb begin
    case (symbol1)
      2'd0:    cover_negative = 4'b1000;
      2'd1:    cover_negative = 4'b0001;
      2'd2:    cover_negative = 4'b0010;
      default: cover_negative = 4'b0100;
    endcase
  end

  // signed sample and its negation
  logic [12:0] i_plus;
  logic [12:0] i_minus;
  logic [12:0] q_plus;
  logic [12:0] q_minus;

  assign i_plus  = {i1[11], i1};
  assign i_minus = 13'd0 - i_plus;
  assign q_plus  = {q1[11], q1};
  assign q_minus = 13'd0 - q_plus;

  logic        valid2;
  logic        end2;
  logic [3:0]  select2;
  logic [3:0]  write2;
  logic [9:0]  tone2;
  logic [1:0]  symbol2;
  logic [3:0]  negate2;
  logic [12:0] i_plus2;
  logic [12:0] i_minus2;
  logic [12:0] q_plus2;
  logic [12:0] q_minus2;
  logic        clk_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2  <= 1'b0;
      end2    <= 1'b0;
      select2 <= 4'd0;
      write2  <= 4'd0;
    end else begin
      valid2  <= valid1 & ~beat_cancel;
      end2    <= end1;
      select2 <= bank_read;
      for (int b = 0; b < 4; b++)
        write2[b] <= valid1 & ~beat_cancel & (tone1[1:0] == 2'(b));
    end
  end

  ndps_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (valid1),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_stage2)
  );

  // The LTF sign picks which of the two values each code adds, and a zero
  // sign clears both.
  always_ff @(posedge clk_stage2) begin
    tone2    <= tone1;
    symbol2  <= symbol1;
    negate2  <= cover_negative ^ {4{negative1}};
    i_plus2  <= zero1 ? 13'd0 : i_plus;
    i_minus2 <= zero1 ? 13'd0 : i_minus;
    q_plus2  <= zero1 ? 13'd0 : q_plus;
    q_minus2 <= zero1 ? 13'd0 : q_minus;
  end

  // ==========================================================================
  // Stage 3: add, write issue
  // ==========================================================================
  // The one-hot select is all zero in symbol 0, which adds the product to
  // zero.
  logic [127:0] read_word;

  always_comb begin
    read_word = 128'd0;
    for (int b = 0; b < 4; b++)
      read_word = read_word | ({128{select2[b]}} & bank_data[b]);
  end

  logic [127:0] sum;

  for (genvar c = 0; c < 4; c++) begin : g_code
    logic [12:0] i_add;
    logic [12:0] q_add;

    assign i_add = negate2[c] ? i_minus2 : i_plus2;
    assign q_add = negate2[c] ? q_minus2 : q_plus2;

    assign sum[32*c+15:32*c]    = read_word[32*c+15:32*c] + {{3{i_add[12]}}, i_add};
    assign sum[32*c+31:32*c+16] = read_word[32*c+31:32*c+16] + {{3{q_add[12]}}, q_add};
  end

  logic clk_stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_end   <= 1'b0;
      bank_write     <= 4'd0;
    end else begin
      estimate_valid <= valid2 & ~beat_cancel;
      estimate_end   <= end2;
      bank_write     <= write2 & ~{4{beat_cancel}};
    end
  end

  ndps_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (valid2),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    estimate_tone   <= tone2;
    estimate_symbol <= symbol2;
    write_data      <= sum;
  end

  assign write_address = estimate_tone[9:2];

endmodule
