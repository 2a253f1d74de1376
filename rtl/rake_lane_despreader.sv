// ==============================================================================
// rake_lane_despreader.sv    Align, descramble and despread a finger stream
// ==============================================================================

module rake_lane_despreader (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [7:0]         offset_select,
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
  // Align and descramble four chips from the previous and current word
  // ============================================================================
  logic         first_word;
  logic         window_step;
  logic [127:0] previous_word;
  logic [255:0] word_pair;
  logic [143:0] window;
  logic [8:0]   sample_i [9];
  logic [8:0]   sample_q [9];
  logic [3:0]   a_negative;
  logic [3:0]   b_negative;
  logic [8:0]   chip_i [3][4];
  logic [8:0]   chip_q [3][4];
  logic [3:0]   missing_i;
  logic [3:0]   missing_q;
  logic         window_valid;
  logic         window_last;

  assign window_step = word_valid & ~first_word;
  assign word_pair = {word_data, previous_word};

  always_comb begin
    window = 144'd0;
    for (int k = 0; k < 8; k++) begin
      window = window | ({144{offset_select[k]}} & word_pair[16 * k +: 144]);
    end
    for (int n = 0; n < 9; n++) begin
      sample_i[n] = 9'($signed(window[16 * n +: 8]));
      sample_q[n] = 9'($signed(window[16 * n + 8 +: 8]));
    end
  end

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
      window_valid <= window_step;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_word <= word_data;
    end
  end

  // The code steps with the words, so its bits match the window being formed.
  rake_long_code u_long_code (
    .clk        (clk),
    .load       (start),
    .load_x     (code_x),
    .load_y     (code_y),
    .step       (window_step),
    .a_negative (a_negative),
    .b_negative (b_negative)
  );

  // DI = a rI + b rQ and DQ = a rQ - b rI, each negated term taken as its
  // inverse plus one. One of the two ones goes in as the carry, the other
  // is left missing and is added in the sums.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int kind = 0; kind < 3; kind++) begin
        chip_i[kind][t] <= 9'(({sample_i[2 * t + kind] ^ {9{a_negative[t]}}, 1'b1}
                             + {sample_q[2 * t + kind] ^ {9{b_negative[t]}}, a_negative[t]}) >> 1);
        chip_q[kind][t] <= 9'(({sample_q[2 * t + kind] ^ {9{a_negative[t]}}, 1'b1}
                             + {sample_i[2 * t + kind] ^ {9{~b_negative[t]}}, a_negative[t]}) >> 1);
      end
    end
    missing_i <= b_negative;
    missing_q <= ~b_negative;
    window_last <= word_last;
  end

  // ============================================================================
  // Sum each group of four chips
  // ============================================================================
  logic [10:0] group_total [8];
  logic [7:0]  group_carry_next;
  logic [10:0] group_sum [8];
  logic [7:0]  group_carry;
  logic        sum_valid;
  logic        sum_last;

  // Four chips and three missing ones through one 4:2 compressor row and
  // an add. The fourth missing one goes to the accumulator as its carry in.
  function automatic logic [10:0] group_add(input logic [8:0] chip_0, input logic [8:0] chip_1,
                                            input logic [8:0] chip_2, input logic [8:0] chip_3,
                                            input logic [2:0] missing);
    logic [10:0] a;
    logic [10:0] b;
    logic [10:0] c;
    logic [10:0] d;
    logic [10:0] parity;
    logic [10:0] carry_in;
    logic [9:0]  carry;
    a = 11'($signed(chip_0));
    b = 11'($signed(chip_1));
    c = 11'($signed(chip_2));
    d = 11'($signed(chip_3));
    parity = a ^ b ^ c ^ d;
    carry_in = {(a[9:0] & b[9:0]) | (a[9:0] & c[9:0]) | (b[9:0] & c[9:0]), missing[0]};
    carry = (parity[9:0] & carry_in[9:0]) | (~parity[9:0] & d[9:0]);
    group_add = 11'(({parity ^ carry_in, 1'b1} + {carry, missing[1], missing[2]}) >> 1);
  endfunction

  // Totals 0 to 5 are early, prompt and late (I then Q), 6 and 7 the DPDCH,
  // whose code negates chips 2 and 3.
  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      group_total[2 * kind] = group_add(chip_i[kind][0], chip_i[kind][1], chip_i[kind][2], chip_i[kind][3],
                                        missing_i[2:0]);
      group_total[2 * kind + 1] = group_add(chip_q[kind][0], chip_q[kind][1], chip_q[kind][2], chip_q[kind][3],
                                            missing_q[2:0]);
      group_carry_next[2 * kind] = missing_i[3];
      group_carry_next[2 * kind + 1] = missing_q[3];
    end
    group_total[6] = group_add(chip_i[1][0], chip_i[1][1], ~chip_i[1][2], ~chip_i[1][3],
                               {~missing_i[2], missing_i[1:0]});
    group_total[7] = group_add(chip_q[1][0], chip_q[1][1], ~chip_q[1][2], ~chip_q[1][3],
                               {~missing_q[2], missing_q[1:0]});
    group_carry_next[6] = ~missing_i[3];
    group_carry_next[7] = ~missing_q[3];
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
    group_carry <= group_carry_next;
    sum_last <= window_last;
  end

  // ============================================================================
  // Accumulate DPCCH sums and DPDCH symbols
  // ============================================================================
  logic [5:0]         group;
  logic [5:0]         group_next;
  logic [5:0]         symbol_mask;
  logic               symbol_first;
  logic               symbol_end;
  logic signed [16:0] accumulator [6];
  logic signed [16:0] accumulator_next [6];

  // Sum plus carry in, formed as one adder one bit wider
  function automatic logic [16:0] accumulate(input logic [16:0] total, input logic [10:0] value,
                                             input logic carry);
    accumulate = 17'(({total, 1'b1} + {17'($signed(value)), carry}) >> 1);
  endfunction

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      symbol_mask[k] = spreading > 3'(k + 1);
    end
    group_next = start ? 6'd0 : group + 6'd1;
  end

  // Group position flags are registered one group ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      group <= 6'd0;
      symbol_first <= 1'b0;
      symbol_end <= 1'b0;
      symbol_valid <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      if (start || sum_valid) begin
        group <= group_next;
        symbol_first <= (group_next & symbol_mask) == 6'd0;
        symbol_end <= (group_next & symbol_mask) == symbol_mask;
      end
      symbol_valid <= sum_valid & symbol_end;
      sums_final <= sum_valid & sum_last;
    end
  end

  // The DPCCH sums are cleared at the start, which never meets a group.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      accumulator_next[k] = start ? 17'sd0 : accumulate(accumulator[k], group_sum[k], group_carry[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (start || sum_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // A symbol's first group selects a sum started from zero.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      symbol_i <= symbol_first ? accumulate(17'd0, group_sum[6], group_carry[6])
                               : accumulate(symbol_i, group_sum[6], group_carry[6]);
      symbol_q <= symbol_first ? accumulate(17'd0, group_sum[7], group_carry[7])
                               : accumulate(symbol_q, group_sum[7], group_carry[7]);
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
