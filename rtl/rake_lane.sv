// ==============================================================================
// rake_lane.sv    Finger lane: align, descramble, despread, combine
// ==============================================================================

module rake_lane
  import rake_code_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [17:0]  cfg_threshold,
  input  logic [9:0]   cfg_pilot,
  output logic         lane_free,
  output logic         lane_busy,
  input  logic         user_assign,
  input  logic [6:0]   user_index,
  input  logic [63:0]  user_record,
  input  logic [11:0]  batch_word_base,
  input  logic [7:0]   batch_skip,
  input  logic [3:0]   bank_valid,
  input  logic [3:0]   other_banks_busy,
  output logic         rec_req,
  output logic         rec_write,
  output logic         rec_user,
  output logic         rec_hold,
  output logic         rec_slot,
  output logic [10:0]  rec_index,
  output logic [63:0]  rec_wdata,
  output logic [63:0]  rec_finger_wdata,
  input  logic         rec_grant,
  input  logic         rec_rvalid,
  input  logic [63:0]  rec_rdata,
  output logic         stream_start,
  output logic [1:0]   stream_bank,
  output logic [11:0]  stream_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         stream_busy,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_stale,
  input  logic         word_last,
  output logic [3:0]   tag_set,
  output logic         pkt_valid,
  output logic [4:0]   pkt_words,
  output logic         pkt_zero,
  output logic [15:0]  pkt_tuser,
  input  logic         pkt_done,
  input  logic         drain_ren,
  input  logic [3:0]   drain_word,
  output logic         drain_ready,
  output logic [63:0]  drain_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    ADVANCE,
    SCAN,
    PICK,
    READ,
    WAIT,
    FINGER_WRITE,
    USER_WRITE,
    FINISH
  } state_t;

  state_t state;

  // ============================================================================
  // Combining state, shared by the sequence and the memory port
  // ============================================================================
  logic               complete_pending;
  logic               final_pending;
  logic               lane_read;
  logic               read_returning;
  logic               old_ready;
  logic [63:0]        old_word;
  logic [3:0]         word_index;
  logic               combine_write;
  logic [63:0]        combine_data;
  logic [63:0]        combining_rdata;

  // ============================================================================
  // User held by the lane
  // ============================================================================
  logic [6:0]  user_number;
  logic [2:0]  user_spreading;
  logic [7:0]  user_position;
  logic [2:0]  user_pilot;
  logic [24:0] user_x;
  logic [24:0] user_y;
  logic [11:0] word_base;
  logic [7:0]  advance_count;
  logic        user_stale;
  logic        first_finger;
  logic [7:0]  position_next;
  logic        frame_wrap;
  logic [24:0] x_advanced;
  logic [24:0] y_advanced;
  logic [24:0] x_frame_start;

  // Batches of dropped ticks are stepped over one a cycle, as in the write-back.
  always_ff @(posedge clk) begin
    if (state == IDLE && user_assign) begin
      user_number <= user_index;
      user_spreading <= user_record[2:0];
      user_position <= user_record[10:3];
      user_pilot <= user_record[13:11];
      user_x <= user_record[38:14];
      user_y <= user_record[63:39];
      word_base <= batch_word_base;
    end else if (state == ADVANCE) begin
      user_position <= position_next;
      user_x <= frame_wrap ? x_frame_start : x_advanced;
      user_y <= frame_wrap ? 25'h1ffffff : y_advanced;
    end
  end

  // ============================================================================
  // Finger pick
  // ============================================================================
  logic [15:0]      remaining;
  logic [15:0][1:0] finger_bank;
  logic [4:0]       scan_requests;
  logic [3:0]       scan_responses;
  logic [15:0]      candidate;
  logic [15:0]      preferred;
  logic [15:0]      pick_one_hot;
  logic [3:0]       pick_lowest;
  logic             candidate_any;
  logic             pick_now;
  logic [3:0]       pick_index;
  logic [3:0]       finger_index;

  // OR of the bits at and below each position, in four doubling steps
  function automatic logic [15:0] prefix_or(input logic [15:0] value);
    logic [15:0] spread;
    spread = value;
    for (int step = 1; step < 16; step = step * 2) begin
      spread = spread | (spread << step);
    end
    prefix_or = spread;
  endfunction

  // Lowest preferred finger, else lowest candidate
  always_comb begin
    logic [15:0] candidate_prefix;
    logic [15:0] preferred_prefix;
    for (int k = 0; k < 16; k++) begin
      candidate[k] = remaining[k] & bank_valid[finger_bank[k]];
      preferred[k] = candidate[k] & ~other_banks_busy[finger_bank[k]];
    end
    candidate_prefix = prefix_or(candidate);
    preferred_prefix = prefix_or(preferred);
    candidate_any = candidate_prefix[15];
    pick_one_hot = preferred_prefix[15] ? preferred & ~(preferred_prefix << 1)
                                        : candidate & ~(candidate_prefix << 1);
    pick_lowest = 4'd0;
    for (int k = 1; k < 16; k++) begin
      pick_lowest = pick_lowest | ({4{pick_one_hot[k]}} & 4'(k));
    end
  end

  // ============================================================================
  // Finger record
  // ============================================================================
  logic               finger_antenna;
  logic [10:0]        finger_delay;
  logic signed [15:0] finger_weight_i;
  logic signed [15:0] finger_weight_q;
  logic signed [15:0] finger_weight [2];
  logic signed [18:0] finger_accumulator;
  logic [7:0]         finger_offset;
  logic signed [7:0]  first_word_offset;
  logic               write_mode;
  logic               next_full;
  logic               next_antenna;
  logic [10:0]        next_delay;
  logic signed [15:0] next_weight_i;
  logic signed [15:0] next_weight_q;
  logic signed [18:0] next_accumulator;
  logic               finger_load;
  logic               load_deferred;
  logic [63:0]        write_record;
  logic [3:0]         write_index;

  assign finger_weight[0] = finger_weight_i;
  assign finger_weight[1] = finger_weight_q;
  assign first_word_offset = 8'(($signed({1'b0, rec_rdata[12:2]}) - 12'sd2) >>> 4);

  // ============================================================================
  // Despreading
  // ============================================================================
  logic               despread_start;
  logic               symbol_valid;
  logic               symbol_last;
  logic signed [16:0] symbol_i;
  logic signed [16:0] symbol_q;
  logic               sums_final;
  logic signed [16:0] early_i;
  logic signed [16:0] early_q;
  logic signed [16:0] prompt_i;
  logic signed [16:0] prompt_q;
  logic signed [16:0] late_i;
  logic signed [16:0] late_q;

  rake_lane_despreader u_despreader (
    .clk           (clk),
    .rst           (rst),
    .start         (despread_start),
    .offset_select (finger_offset),
    .spreading     (user_spreading),
    .code_x        (user_x),
    .code_y        (user_y),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .symbol_valid  (symbol_valid),
    .symbol_last   (symbol_last),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .sums_final    (sums_final),
    .early_i       (early_i),
    .early_q       (early_q),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .late_i        (late_i),
    .late_q        (late_q)
  );

  // ============================================================================
  // Shared multipliers: symbol weighting and the tail's power difference
  // ============================================================================
  logic               tail_symbol;
  logic               tail_reduce;
  logic               tail_resolve;
  logic               tail_decide;
  logic signed [16:0] symbol [2];
  logic signed [14:0] early_scaled [2];
  logic signed [14:0] late_scaled [2];
  logic               weigh_issue;
  logic [3:0]         weigh_stage;
  logic               scan_active;
  logic signed [16:0] operand_a [2];
  logic [7:0]         digit_one [2];
  logic [7:0]         digit_two [2];
  logic [7:0]         digit_negative [2];
  logic [32:0]        partial_sum [2];
  logic [32:0]        partial_carry [2];
  logic [32:0]        tracking_row;
  logic [32:0]        reduced_sum;
  logic [32:0]        reduced_carry;
  logic               first_carry_next;
  logic [32:10]       product_sum;
  logic [32:10]       product_carry;
  logic               first_carry;
  logic [12:0]        middle_total;
  logic [23:12]       middle_bits;
  logic               middle_carry;
  logic [32:24]       high_sum;
  logic [32:24]       high_carry;
  logic [8:0]         high_total;
  logic signed [20:0] product_top;

  // The finger's last symbol waits a cycle so the power difference goes
  // first, as (e - l)(e + l) for each component.
  assign weigh_issue = (symbol_valid & ~symbol_last) | tail_symbol;

  assign symbol[0] = symbol_i;
  assign symbol[1] = symbol_q;
  assign early_scaled[0] = 15'(early_i >>> 2);
  assign early_scaled[1] = 15'(early_q >>> 2);
  assign late_scaled[0] = 15'(late_i >>> 2);
  assign late_scaled[1] = 15'(late_q >>> 2);

  // Radix-4 Booth digits, encoded here so the rows start from flops
  function automatic logic [23:0] booth_encode(input logic [15:0] multiplier);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    bits = {multiplier, 1'b0};
    for (int i = 0; i < 8; i++) begin
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      negative[i] = bits[2 * i + 2];
    end
    booth_encode = {negative, two, one};
  endfunction

  // Digits of e + l. The upper four are encoded for both carries into bit 8
  // and picked by the real one, so the encoding overlaps the low add.
  function automatic logic [23:0] power_digits(input logic [14:0] early, input logic [14:0] late);
    logic [8:0]  low;
    logic [15:0] sum_carry_clear;
    logic [15:0] sum_carry_set;
    low = {1'b0, early[7:0]} + {1'b0, late[7:0]};
    sum_carry_clear = {8'({early[14], early[14:8]} + {late[14], late[14:8]}), low[7:0]};
    sum_carry_set = {8'(({early[14], early[14:8], 1'b1} + {late[14], late[14:8], 1'b1}) >> 1), low[7:0]};
    power_digits = low[8] ? booth_encode(sum_carry_set) : booth_encode(sum_carry_clear);
  endfunction

  // Operands of the power difference or of the symbol weighting
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (sums_final) begin
        operand_a[k] <= 17'(early_scaled[k]) - 17'(late_scaled[k]);
        {digit_negative[k], digit_two[k], digit_one[k]} <= power_digits(early_scaled[k], late_scaled[k]);
      end else begin
        operand_a[k] <= symbol[k];
        {digit_negative[k], digit_two[k], digit_one[k]} <= booth_encode(finger_weight[k]);
      end
    end
  end

  rake_multiplier u_multiplier_0 (
    .clk            (clk),
    .multiplicand   (operand_a[0]),
    .digit_one      (digit_one[0]),
    .digit_two      (digit_two[0]),
    .digit_negative (digit_negative[0]),
    .partial_sum    (partial_sum[0]),
    .partial_carry  (partial_carry[0])
  );

  rake_multiplier u_multiplier_1 (
    .clk            (clk),
    .multiplicand   (operand_a[1]),
    .digit_one      (digit_one[1]),
    .digit_two      (digit_two[1]),
    .digit_negative (digit_negative[1]),
    .partial_sum    (partial_sum[1]),
    .partial_carry  (partial_carry[1])
  );

  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [31:0] majority;
    majority = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Both products and, for the power difference, the tracking accumulator
  // as acc 2^12, so that bits [32:12] of the sum are acc + err.
  always_comb begin
    logic [65:0] level_1;
    logic [65:0] level_2;
    logic [65:0] level_3;
    tracking_row = tail_reduce ? 33'(finger_accumulator) << 12 : 33'd0;
    level_1 = compress(partial_sum[0], partial_carry[0], tracking_row);
    level_2 = compress(level_1[32:0], level_1[65:33], partial_sum[1]);
    level_3 = compress(level_2[32:0], level_2[65:33], partial_carry[1]);
    reduced_sum = level_3[32:0];
    reduced_carry = level_3[65:33];
    first_carry_next = 1'(({1'b0, reduced_sum[9:0]} + {1'b0, reduced_carry[9:0]}) >> 10);
  end

  // The carry-propagate add runs over three stages: bits [9:0] with the
  // reduction, bits [23:10] next and bits [32:24] in the decision.
  always_ff @(posedge clk) begin
    product_sum <= reduced_sum[32:10];
    product_carry <= reduced_carry[32:10];
    first_carry <= first_carry_next;
  end

  // Bits [24:12] of the sum, bit 24 being the middle carry out
  assign middle_total = 13'(({1'b0, product_sum[23:10], 1'b1} + {1'b0, product_carry[23:10], first_carry}) >> 3);

  always_ff @(posedge clk) begin
    middle_bits <= middle_total[11:0];
    middle_carry <= middle_total[12];
    high_sum <= product_sum[32:24];
    high_carry <= product_carry[32:24];
  end

  assign high_total = 9'(({high_sum, 1'b1} + {high_carry, middle_carry}) >> 1);
  // Bits [32:12] of the sum
  assign product_top = {high_total, middle_bits};

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_stage <= 4'd0;
      tail_symbol <= 1'b0;
      tail_reduce <= 1'b0;
      tail_resolve <= 1'b0;
      tail_decide <= 1'b0;
    end else begin
      weigh_stage <= {weigh_stage[2:0], weigh_issue};
      tail_symbol <= sums_final;
      tail_reduce <= tail_symbol;
      tail_resolve <= tail_reduce;
      tail_decide <= tail_resolve;
    end
  end

  // ============================================================================
  // Channel weight update
  // ============================================================================
  logic [3:0]         position_digit;
  logic               pilot_batch;
  logic               pilot_negative;
  logic [16:0]        estimate_bits [2];
  logic               estimate_carry [2];
  logic signed [16:0] estimate_plus_weight [2];
  logic [17:0]        weight_total [2];

  always_ff @(posedge clk) begin
    position_digit <= 4'(user_position % 8'd10);
    pilot_batch <= position_digit < {1'b0, user_pilot} + 4'd3;
    pilot_negative <= cfg_pilot[position_digit];
  end

  // W + floor((E - W) / 4) is formed as floor((E + W + 2 W) / 4), E + W
  // first. E = (s APQ / 2, -s API / 2) enters as its bits, inverted when the
  // sum is negated, and a carry. Only a negated -65,536 overflows, so it
  // keeps the carry clear and ends at 32,767.
  always_comb begin
    estimate_bits[0] = 17'($signed(prompt_q[16:1] ^ {16{pilot_negative}}));
    estimate_carry[0] = pilot_negative & ~prompt_q[0] & (prompt_q != -17'sd65536);
    estimate_bits[1] = 17'($signed(prompt_i[16:1] ^ {16{~pilot_negative}}));
    estimate_carry[1] = ~pilot_negative & ~prompt_i[0] & (prompt_i != -17'sd65536);
    for (int k = 0; k < 2; k++) begin
      weight_total[k] = 18'(estimate_plus_weight[k]) + {finger_weight[k][15], finger_weight[k], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (sums_final) begin
      for (int k = 0; k < 2; k++) begin
        estimate_plus_weight[k] <= 17'(({estimate_bits[k], 1'b1} + {17'(finger_weight[k]), estimate_carry[k]}) >> 1);
      end
    end
  end

  // ============================================================================
  // Timing error and tracking step
  // ============================================================================
  logic signed [18:0] down_bound;
  logic signed [18:0] up_bound;
  logic [1:0]         down_carry;
  logic [1:0]         up_carry;
  logic               step_down;
  logic               step_up;
  logic signed [18:0] tracking_saturated;
  logic               step_enabled;
  logic [1:0]         stepped_bank;
  logic               down_applies;
  logic               up_applies;
  logic               down_held;
  logic               up_held;
  logic [10:0]        delay_down;
  logic [10:0]        delay_up;
  logic               step_held;
  logic               step_clears;

  // acc' >= T and acc' <= -T are the signs of S + C - T 2^12 and
  // S + C + (T - 1) 2^12. Each runs beside the add: the middle stage keeps
  // the two carries into bit 24, the decision adds the top bits.
  always_ff @(posedge clk) begin
    if (sums_final) begin
      step_enabled <= cfg_threshold != 18'd0;
      down_bound <= -19'($signed({1'b0, cfg_threshold}));
      up_bound <= 19'($signed({1'b0, cfg_threshold})) - 19'sd1;
    end
  end

  // Both carries into bit 24 of S + C + bound 2^12
  function automatic logic [1:0] middle_carries(input logic [11:0] bound_low);
    logic [23:10] a;
    logic [23:10] b;
    logic [23:10] c;
    logic [23:10] majority;
    a = product_sum[23:10];
    b = product_carry[23:10];
    c = {bound_low, 2'd0};
    majority = (a & b) | (a & c) | (b & c);
    middle_carries = {majority[23], 1'(({1'b0, a ^ b ^ c} + {majority[22:10], first_carry}) >> 14)};
  endfunction

  // Sign of S + C + bound 2^12, from the top bits and the middle carries
  function automatic logic top_negative(input logic [8:0] bound_high, input logic [1:0] carries);
    logic [31:24] majority;
    majority = (high_sum[31:24] & high_carry[31:24]) | (high_sum[31:24] & bound_high[7:0])
             | (high_carry[31:24] & bound_high[7:0]);
    top_negative = 1'(({high_sum ^ high_carry ^ bound_high, 1'b1} + {majority, carries}) >> 9);
  endfunction

  always_ff @(posedge clk) begin
    down_carry <= middle_carries(down_bound[11:0]);
    up_carry <= middle_carries(up_bound[11:0]);
  end

  // Bits [32:24] above 63 or below -64 put acc' outside 19 bits.
  always_comb begin
    step_down = ~top_negative(9'(down_bound >>> 12), down_carry);
    step_up = top_negative(9'(up_bound >>> 12), up_carry);
    if (!high_total[8] && high_total[7:6] != 2'd0) begin
      tracking_saturated = 19'sd262143;
    end else if (high_total[8] && high_total[7:6] != 2'd3) begin
      tracking_saturated = -19'sd262144;
    end else begin
      tracking_saturated = 19'(product_top);
    end
  end

  // Both step directions are prepared beside the comparison.
  always_comb begin
    stepped_bank = {finger_antenna, ~finger_delay[0]};
    down_applies = step_enabled & bank_valid[stepped_bank] & (finger_delay != 11'd0);
    up_applies = step_enabled & bank_valid[stepped_bank] & (finger_delay != 11'd2047);
    down_held = step_enabled & ~bank_valid[stepped_bank] & (finger_delay != 11'd0);
    up_held = step_enabled & ~bank_valid[stepped_bank] & (finger_delay != 11'd2047);
    delay_down = finger_delay - 11'd1;
    delay_up = finger_delay + 11'd1;
    step_held = (step_down & down_held) | (step_up & up_held);
    step_clears = step_enabled & (step_down | step_up) & ~step_held;
  end

  // Every active finger's bank is tagged again at user start, so that a tag
  // cleared by software while the bank still has fingers is set once more.
  assign scan_active = (state == SCAN) & rec_rvalid & rec_rdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_set <= 4'd0;
    end else begin
      tag_set <= ((tail_decide & step_held) ? 4'(1 << stepped_bank) : 4'd0)
               | (scan_active ? 4'(1 << {rec_rdata[1], rec_rdata[2]}) : 4'd0);
    end
  end

  // ============================================================================
  // Finger record registers
  // ============================================================================
  // Next finger, read while the current one streams
  always_ff @(posedge clk) begin
    if (state == WAIT && rec_rvalid) begin
      next_antenna <= rec_rdata[1];
      next_delay <= rec_rdata[12:2];
      next_weight_i <= rec_rdata[28:13];
      next_weight_q <= rec_rdata[44:29];
      next_accumulator <= rec_rdata[63:45];
      stream_bank <= {rec_rdata[1], rec_rdata[2]};
      stream_first <= word_base + 12'(first_word_offset);
    end
    if (stream_start) begin
      finger_offset <= 8'd1 << (next_delay[3:1] - 3'd1);
    end
  end

  // A stream that starts during the previous finger's tail takes its record
  // at that tail's decision, when the old values have gone to write_record.
  assign finger_load = (despread_start & ~(sums_final | tail_symbol | tail_reduce | tail_resolve))
                     | (tail_decide & load_deferred);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_deferred <= 1'b0;
    end else if (despread_start) begin
      load_deferred <= sums_final | tail_symbol | tail_reduce | tail_resolve;
    end else if (tail_decide) begin
      load_deferred <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finger_load) begin
      finger_antenna <= next_antenna;
      finger_delay <= next_delay;
      finger_weight_i <= next_weight_i;
      finger_weight_q <= next_weight_q;
      finger_accumulator <= next_accumulator;
      finger_index <= pick_index;
    end
    // The last symbol has taken the old weight in this same cycle.
    if (tail_symbol && pilot_batch) begin
      finger_weight_i <= 16'(weight_total[0] >> 2);
      finger_weight_q <= 16'(weight_total[1] >> 2);
    end
  end

  // Write-back data, so the next finger can load while the write waits
  always_ff @(posedge clk) begin
    if (tail_decide) begin
      write_record[63:45] <= step_clears ? 19'sd0 : tracking_saturated;
      write_record[44:13] <= {finger_weight_q, finger_weight_i};
      if (step_down && down_applies) begin
        write_record[12:2] <= delay_down;
      end else if (step_up && up_applies) begin
        write_record[12:2] <= delay_up;
      end else begin
        write_record[12:2] <= finger_delay;
      end
      write_record[1:0] <= {finger_antenna, 1'b1};
      write_index <= finger_index;
    end
  end

  // ============================================================================
  // Lane sequence
  // ============================================================================
  localparam logic [6:0] PICK_WORD = 7'd56;

  logic       record_runs;
  logic       read_allowed;
  logic       start_go;
  logic       stream_idle;
  logic       start_delayed;
  logic [1:0] unwritten;
  logic       write_pending;
  logic [6:0] words_received;
  logic       pick_open;
  logic       read_hold_slot;
  logic       write_hold_slot;

  // Two records at most are held: the next finger's and one not yet written
  // back, one in each of the scheduler's hold slots.
  assign read_allowed = ~next_full & ~unwritten[1] & ~write_pending & pick_open;
  assign pick_now = (state == PICK) & read_allowed;
  assign record_runs = rec_rdata[0] & bank_valid[{rec_rdata[1], rec_rdata[2]}];

  // A new stream is sent to the arbiter as the last word of the previous one
  // arrives. The despreader starts two cycles later, in the cycle of
  // sums_final, because its sums clear only then, and still a cycle ahead of
  // the new stream's first word.
  assign start_go = next_full & ~unwritten[1] & (stream_idle | (word_valid & word_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      remaining <= 16'd0;
      scan_requests <= 5'd0;
      scan_responses <= 4'd0;
      advance_count <= 8'd0;
      user_stale <= 1'b0;
      first_finger <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= start_go;
      if (start_go) begin
        first_finger <= 1'b0;
      end
      if (word_valid && word_stale) begin
        user_stale <= 1'b1;
      end
      if (pick_now) begin
        remaining <= remaining & ~pick_one_hot;
      end
      unique case (state)
        IDLE: begin
          if (user_assign) begin
            scan_requests <= 5'd0;
            scan_responses <= 4'd0;
            advance_count <= batch_skip;
            user_stale <= 1'b0;
            first_finger <= 1'b1;
            state <= (batch_skip != 8'd0) ? ADVANCE : SCAN;
          end
        end
        ADVANCE: begin
          advance_count <= advance_count - 8'd1;
          if (advance_count == 8'd1) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (rec_grant) begin
            scan_requests <= scan_requests + 5'd1;
          end
          if (rec_rvalid) begin
            remaining <= {rec_rdata[0], remaining[15:1]};
            scan_responses <= scan_responses + 4'd1;
            if (scan_responses == 4'd15) begin
              state <= PICK;
            end
          end
        end
        // Write-back first, then the next record, and the user ends once
        // every started finger is written back.
        PICK: begin
          if (write_pending) begin
            state <= FINGER_WRITE;
          end else if (pick_now && candidate_any) begin
            state <= READ;
          end else if (!candidate_any && !next_full && unwritten == 2'd0) begin
            state <= USER_WRITE;
          end
        end
        READ: begin
          if (rec_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rec_rvalid) begin
            state <= PICK;
          end
        end
        FINGER_WRITE: begin
          if (rec_grant) begin
            state <= PICK;
          end
        end
        USER_WRITE: begin
          if (rec_grant) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (weigh_stage == 4'd0 && !complete_pending) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The record read at the finger's start decides: one rewritten since the
  // scan as inactive or onto a bank not valid for the batch is skipped. The
  // bank is checked again every cycle until the stream starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_full <= 1'b0;
      stream_idle <= 1'b1;
      words_received <= 7'd0;
      pick_open <= 1'b1;
      start_delayed <= 1'b0;
      despread_start <= 1'b0;
      unwritten <= 2'd0;
      write_pending <= 1'b0;
      read_hold_slot <= 1'b0;
      write_hold_slot <= 1'b0;
      rec_slot <= 1'b0;
    end else begin
      if (state == WAIT && rec_rvalid) begin
        next_full <= record_runs;
      end else if (start_go) begin
        next_full <= 1'b0;
      end else begin
        next_full <= next_full & bank_valid[stream_bank];
      end

      // The next finger is picked near the end of the stream, so that the
      // bank preference sees the other lanes as they will be at its start.
      if (stream_start) begin
        words_received <= 7'd0;
      end else if (word_valid) begin
        words_received <= words_received + 7'd1;
      end
      if (start_go) begin
        pick_open <= 1'b0;
      end else if (word_valid && words_received == PICK_WORD) begin
        pick_open <= 1'b1;
      end

      start_delayed <= stream_start;
      despread_start <= start_delayed;
      if (start_go) begin
        stream_idle <= 1'b0;
      end else if (word_valid && word_last) begin
        stream_idle <= 1'b1;
      end

      if (tail_decide) begin
        write_pending <= 1'b1;
      end else if (state == FINGER_WRITE && rec_grant) begin
        write_pending <= 1'b0;
      end

      unwritten <= unwritten + {1'b0, start_go} - {1'b0, state == FINGER_WRITE && rec_grant};
      if (start_go) begin
        read_hold_slot <= ~read_hold_slot;
      end
      if (state == FINGER_WRITE && rec_grant) begin
        write_hold_slot <= ~write_hold_slot;
      end
      if (state == PICK) begin
        rec_slot <= write_pending ? write_hold_slot : read_hold_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN && rec_rvalid) begin
      finger_bank <= {{rec_rdata[1], rec_rdata[2]}, finger_bank[15:1]};
    end
    if (pick_now) begin
      pick_index <= pick_lowest;
    end
  end

  // ============================================================================
  // Record port
  // ============================================================================
  always_comb begin
    for (int m = 0; m < 25; m++) begin
      x_advanced[m] = ^(X_ADVANCE[m] & user_x);
      y_advanced[m] = ^(Y_ADVANCE[m] & user_y);
      x_frame_start[m] = ^(X_FRAME_BACK[m] & user_x);
    end
    frame_wrap = user_position >= 8'd149;
    position_next = frame_wrap ? 8'd0 : user_position + 8'd1;
  end

  // The two write data words are kept apart and neither depends on the state:
  // the user table takes rec_wdata only from a lane in USER_WRITE, a finger
  // table takes rec_finger_wdata only from a lane in FINGER_WRITE, so each
  // macro's write data starts at registers of the lane and not at its code
  // advance matrix or its state.
  assign rec_wdata = {frame_wrap ? 25'h1ffffff : y_advanced,
                      frame_wrap ? x_frame_start : x_advanced,
                      user_pilot, position_next, user_spreading};
  assign rec_finger_wdata = write_record;

  always_comb begin
    rec_req = 1'b0;
    rec_write = 1'b0;
    rec_user = 1'b0;
    rec_hold = 1'b0;
    rec_index = {user_number, write_index};
    unique case (state)
      SCAN: begin
        rec_req = ~scan_requests[4];
        rec_index = {user_number, scan_requests[3:0]};
      end
      READ: begin
        rec_req = 1'b1;
        rec_hold = 1'b1;
        rec_index = {user_number, pick_index};
      end
      FINGER_WRITE: begin
        rec_req = 1'b1;
        rec_write = 1'b1;
      end
      USER_WRITE: begin
        rec_req = 1'b1;
        rec_write = 1'b1;
        rec_user = 1'b1;
        rec_index = {4'd0, user_number};
      end
      IDLE, ADVANCE, PICK, WAIT, FINISH: begin
      end
    endcase
  end

  // ============================================================================
  // Symbol scaling and word assembly
  // ============================================================================
  logic [5:0]         symbols_landed;
  logic [5:0]         last_symbol;
  logic signed [11:0] symbol_out;
  logic [3:0][11:0]   word_symbols;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      last_symbol[k] = user_spreading <= 3'(6 - k);
    end
    symbol_out = 12'(product_top >>> (4'd3 + 4'(user_spreading)));
  end

  // A word's first symbol clears the rest, so unused symbols add zero. The
  // first finger of a user adds its words to zero.
  always_ff @(posedge clk) begin
    if (weigh_stage[3]) begin
      if (symbols_landed[1:0] == 2'd0) begin
        word_symbols <= {36'd0, symbol_out};
      end else begin
        word_symbols[symbols_landed[1:0]] <= symbol_out;
      end
    end
    if (read_returning) begin
      old_word <= combining_rdata;
    end else if (state == IDLE) begin
      old_word <= 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_landed <= 6'd0;
      word_index <= 4'd0;
      complete_pending <= 1'b0;
      final_pending <= 1'b0;
      write_mode <= 1'b1;
      lane_read <= 1'b0;
      read_returning <= 1'b0;
      old_ready <= 1'b0;
    end else begin
      lane_read <= weigh_stage[3] & ~write_mode & (symbols_landed[1:0] == 2'd0);
      read_returning <= lane_read;
      // The counts return to zero after a finger's last word, so the next
      // finger, which may start during this tail, needs no reset of them.
      if (weigh_stage[3]) begin
        symbols_landed <= (symbols_landed == last_symbol) ? 6'd0 : symbols_landed + 6'd1;
      end
      if (combine_write) begin
        word_index <= final_pending ? 4'd0 : word_index + 4'd1;
      end
      if (weigh_stage[3] && (symbols_landed[1:0] == 2'd3 || symbols_landed == last_symbol)) begin
        complete_pending <= 1'b1;
      end else if (combine_write) begin
        complete_pending <= 1'b0;
      end
      if (weigh_stage[3] && symbols_landed == last_symbol) begin
        final_pending <= 1'b1;
      end else if (combine_write) begin
        final_pending <= 1'b0;
      end

      // The first finger of a user writes its words, later ones add to them.
      if (state == IDLE) begin
        write_mode <= 1'b1;
      end else if (combine_write && final_pending) begin
        write_mode <= 1'b0;
      end
      if (read_returning) begin
        old_ready <= 1'b1;
      end else if (combine_write) begin
        old_ready <= 1'b0;
      end
    end
  end

  assign combine_write = complete_pending & (write_mode | old_ready);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      combine_data[16 * l +: 16] = old_word[16 * l +: 16] + 16'(signed'(word_symbols[l]));
    end
  end

  // ============================================================================
  // Combining memory and packet ring
  // ============================================================================
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [1:0]       packets;
  logic             packet_push;
  logic [15:0]      slot_tuser [3];
  logic [2:0]       slot_spreading [3];
  logic             slot_zero [3];

  assign packet_push = (state == FINISH) & (weigh_stage == 4'd0) & ~complete_pending;

  rake_rf_64x64 u_combining (
    .clk   (clk),
    .wen   (combine_write),
    .waddr ({write_slot, word_index}),
    .wdata (combine_data),
    .ren   (lane_read | drain_ren),
    .raddr (lane_read ? {write_slot, word_index} : {read_slot, drain_word}),
    .rdata (combining_rdata)
  );

  always_ff @(posedge clk) begin
    if (packet_push) begin
      slot_tuser[write_slot] <= {user_stale, user_number, user_position};
      slot_spreading[write_slot] <= user_spreading;
      slot_zero[write_slot] <= first_finger;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      packets <= 2'd0;
    end else begin
      if (packet_push) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pkt_done) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      packets <= packets + {1'b0, packet_push} - {1'b0, pkt_done};
    end
  end

  always_comb begin
    pkt_valid = packets != 2'd0;
    pkt_tuser = slot_tuser[read_slot];
    pkt_zero = slot_zero[read_slot];
    unique case (slot_spreading[read_slot])
      3'd1: pkt_words = 5'd16;
      3'd2: pkt_words = 5'd8;
      3'd3: pkt_words = 5'd4;
      3'd4: pkt_words = 5'd2;
      default: pkt_words = 5'd1;
    endcase
  end

  assign drain_ready = ~lane_read;
  assign drain_rdata = combining_rdata;
  assign lane_free = (state == IDLE) & (packets != 2'd3);
  assign lane_busy = (state != IDLE) | (packets != 2'd0);

endmodule
