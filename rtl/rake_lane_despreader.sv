// ==============================================================================
// rake_lane_despreader.sv    Align, descramble and despread a finger stream
// ==============================================================================

module rake_lane_despreader (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [2:0]         offset,
  input  logic [2:0]         spreading,
  input  logic [24:0]        code_x,
  input  logic [24:0]        code_y,
  input  logic               word_valid,
  input  logic [127:0]       word_data,
  input  logic               word_last,
  output logic               symbol_valid,
  output logic               symbol_last,
  output logic signed [16:0] symbol_i,
  output logic signed [16:0] symbol_q,
  output logic               sums_final,
  output logic signed [16:0] early_i,
  output logic signed [16:0] early_q,
  output logic signed [16:0] prompt_i,
  output logic signed [16:0] prompt_q,
  output logic signed [16:0] late_i,
  output logic signed [16:0] late_q
);

  // ============================================================================
  // Align: four chips from the previous and current word
  // ============================================================================
  logic         first_word;
  logic [127:0] previous_word;
  logic [255:0] word_pair;
  logic [143:0] window_next;
  logic [8:0]   window_sum [9];
  logic [8:0]   window_difference [9];
  logic         window_valid;
  logic         window_last;

  assign word_pair = {word_data, previous_word};
  assign window_next = 144'(word_pair >> {offset, 4'b0000});

  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      if (start) begin
        first_word <= 1'b1;
      end else if (word_valid) begin
        first_word <= 1'b0;
      end
      window_valid <= word_valid & ~first_word;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_word <= word_data;
    end
  end

  // Descrambling only ever needs rI + rQ or rI - rQ, so both are formed here.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 9; n++) begin
      window_sum[n] <= 9'($signed(window_next[16 * n +: 8])) + 9'($signed(window_next[16 * n + 8 +: 8]));
      window_difference[n] <= 9'($signed(window_next[16 * n +: 8])) - 9'($signed(window_next[16 * n + 8 +: 8]));
    end
    window_last <= word_last;
  end

  // ============================================================================
  // Descramble and sum each group of four chips
  // ============================================================================
  logic [3:0]  a_negative;
  logic [3:0]  b_negative;
  logic [3:0]  ab_positive;
  logic [11:0] group_total [8];
  logic [11:0] group_sum [8];
  logic        sum_valid;
  logic        sum_last;

  rake_long_code u_long_code (
    .clk         (clk),
    .load        (start),
    .load_x      (code_x),
    .load_y      (code_y),
    .step        (window_valid),
    .a_negative  (a_negative),
    .b_negative  (b_negative),
    .ab_positive (ab_positive)
  );

  // DI = a rI + b rQ and DQ = a rQ - b rI reduce to a (rI + rQ) and
  // -b (rI - rQ) when a b = 1, else to a (rI - rQ) and -b (rI + rQ).
  // Totals 0 to 5 are early, prompt and late (I then Q), 6 and 7 the DPDCH.
  logic [11:0] term [8][4];
  logic [3:0]  negate [8];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int kind = 0; kind < 3; kind++) begin
        term[2 * kind][t] = 12'($signed(ab_positive[t] ? window_sum[2 * t + kind] : window_difference[2 * t + kind]));
        term[2 * kind + 1][t] = 12'($signed(ab_positive[t] ? window_difference[2 * t + kind] : window_sum[2 * t + kind]));
        negate[2 * kind][t] = a_negative[t];
        negate[2 * kind + 1][t] = ~b_negative[t];
      end
      term[6][t] = term[2][t];
      term[7][t] = term[3][t];
      negate[6][t] = a_negative[t] ^ t[1];
      negate[7][t] = ~b_negative[t] ^ t[1];
    end
  end

  // Carry-save sum of four terms, each negated as its inverse plus one
  function automatic logic [23:0] compress(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c,
                                           input logic carry_in);
    logic [10:0] majority;
    majority = (a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]);
    compress = {majority, carry_in, a ^ b ^ c};
  endfunction

  always_comb begin
    logic [11:0] inverted [4];
    logic [23:0] level_1;
    logic [23:0] level_2;
    logic [23:0] level_3;
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 4; t++) begin
        inverted[t] = term[k][t] ^ {12{negate[k][t]}};
      end
      level_1 = compress(inverted[0], inverted[1], inverted[2], negate[k][0]);
      level_2 = compress(inverted[3], level_1[11:0], {10'd0, negate[k][2] & negate[k][3], negate[k][2] ^ negate[k][3]},
                         negate[k][1]);
      level_3 = compress(level_1[23:12], level_2[23:12], level_2[11:0], 1'b0);
      group_total[k] = level_3[11:0] + level_3[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_total;
    sum_last <= window_last;
  end

  // ============================================================================
  // Accumulate DPCCH sums and DPDCH symbols
  // ============================================================================
  logic [5:0]         group;
  logic [5:0]         group_next;
  logic [5:0]         symbol_mask;
  logic               group_first;
  logic               symbol_first;
  logic               symbol_end;
  logic signed [16:0] accumulator [6];
  logic signed [16:0] group_value [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_value[k] = 17'(signed'(group_sum[k]));
    end
    for (int k = 0; k < 6; k++) begin
      symbol_mask[k] = spreading > 3'(k + 1);
    end
    group_next = start ? 6'd0 : group + 6'd1;
  end

  // Group position flags are registered one group ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      group <= 6'd0;
      group_first <= 1'b0;
      symbol_first <= 1'b0;
      symbol_end <= 1'b0;
      symbol_valid <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      if (start || sum_valid) begin
        group <= group_next;
        group_first <= start;
        symbol_first <= (group_next & symbol_mask) == 6'd0;
        symbol_end <= (group_next & symbol_mask) == symbol_mask;
      end
      symbol_valid <= sum_valid & symbol_end;
      sums_final <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int k = 0; k < 6; k++) begin
        accumulator[k] <= (group_first ? 17'sd0 : accumulator[k]) + group_value[k];
      end
      symbol_i <= (symbol_first ? 17'sd0 : symbol_i) + group_value[6];
      symbol_q <= (symbol_first ? 17'sd0 : symbol_q) + group_value[7];
      symbol_last <= sum_last;
    end
  end

  assign early_i = accumulator[0];
  assign early_q = accumulator[1];
  assign prompt_i = accumulator[2];
  assign prompt_q = accumulator[3];
  assign late_i = accumulator[4];
  assign late_q = accumulator[5];

endmodule
