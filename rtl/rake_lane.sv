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
  input  logic [3:0]   bank_valid,
  input  logic [3:0]   other_banks_busy,
  output logic         rec_req,
  output logic         rec_write,
  output logic         rec_user,
  output logic         rec_hold,
  output logic [10:0]  rec_index,
  output logic [63:0]  rec_wdata,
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
    SCAN,
    PICK,
    READ,
    WAIT,
    STREAM,
    FINGER_WRITE,
    USER_WRITE,
    FINISH
  } state_t;

  state_t state;

  // ============================================================================
  // Combining state, shared by the sequence and the memory port
  // ============================================================================
  logic               complete_pending;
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
  logic        user_stale;
  logic        first_finger;

  always_ff @(posedge clk) begin
    if (state == IDLE && user_assign) begin
      user_number <= user_index;
      user_spreading <= user_record[2:0];
      user_position <= user_record[10:3];
      user_pilot <= user_record[13:11];
      user_x <= user_record[38:14];
      user_y <= user_record[63:39];
      word_base <= batch_word_base;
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
  logic [15:0]      choice;
  logic [3:0]       pick_lowest;
  logic             pick_now;
  logic [3:0]       pick_index;
  logic             pick_found;
  logic [3:0]       finger_index;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      candidate[k] = remaining[k] & bank_valid[finger_bank[k]];
      preferred[k] = candidate[k] & ~other_banks_busy[finger_bank[k]];
    end
    choice = (preferred != 16'd0) ? preferred : candidate;
    pick_lowest = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (choice[k]) begin
        pick_lowest = 4'(k);
      end
    end
  end

  // ============================================================================
  // Finger record
  // ============================================================================
  logic               finger_active;
  logic               finger_antenna;
  logic [10:0]        finger_delay;
  logic signed [15:0] finger_weight_i;
  logic signed [15:0] finger_weight_q;
  logic signed [18:0] finger_accumulator;
  logic [2:0]         finger_offset;
  logic signed [7:0]  first_word_offset;
  logic               write_mode;

  assign first_word_offset = 8'(($signed({1'b0, rec_rdata[12:2]}) - 12'sd2) >>> 4);

  // ============================================================================
  // Despreading
  // ============================================================================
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
    .clk          (clk),
    .rst          (rst),
    .start        (stream_start),
    .offset       (finger_offset),
    .spreading    (user_spreading),
    .code_x       (user_x),
    .code_y       (user_y),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .symbol_valid (symbol_valid),
    .symbol_last  (symbol_last),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .sums_final   (sums_final),
    .early_i      (early_i),
    .early_q      (early_q),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .late_i       (late_i),
    .late_q       (late_q)
  );

  // ============================================================================
  // Shared multipliers: symbol weighting and the tail's power difference
  // ============================================================================
  logic               tail_symbol;
  logic               tail_weight;
  logic               tail_decide;
  logic signed [14:0] early_scaled [2];
  logic signed [14:0] late_scaled [2];
  logic               weigh_issue;
  logic [2:0]         weigh_stage;
  logic signed [16:0] operand_a [2];
  logic signed [15:0] operand_b [2];
  logic [32:0]        partial_sum [2];
  logic [32:0]        partial_carry [2];
  logic [32:0]        product_sum_next;
  logic [32:0]        product_carry_next;
  logic signed [32:0] product_sum;

  // The finger's last symbol waits a cycle so the power difference goes
  // first, as (e - l)(e + l) for each component.
  assign weigh_issue = (symbol_valid & ~symbol_last) | tail_symbol;

  assign early_scaled[0] = 15'(early_i >>> 2);
  assign early_scaled[1] = 15'(early_q >>> 2);
  assign late_scaled[0] = 15'(late_i >>> 2);
  assign late_scaled[1] = 15'(late_q >>> 2);

  always_ff @(posedge clk) begin
    if (sums_final) begin
      for (int k = 0; k < 2; k++) begin
        operand_a[k] <= 17'(early_scaled[k]) - 17'(late_scaled[k]);
        operand_b[k] <= 16'(early_scaled[k]) + 16'(late_scaled[k]);
      end
    end else begin
      operand_a[0] <= symbol_i;
      operand_b[0] <= finger_weight_i;
      operand_a[1] <= symbol_q;
      operand_b[1] <= finger_weight_q;
    end
  end

  rake_multiplier u_multiplier_0 (
    .clk           (clk),
    .multiplicand  (operand_a[0]),
    .multiplier    (operand_b[0]),
    .partial_sum   (partial_sum[0]),
    .partial_carry (partial_carry[0])
  );

  rake_multiplier u_multiplier_1 (
    .clk           (clk),
    .multiplicand  (operand_a[1]),
    .multiplier    (operand_b[1]),
    .partial_sum   (partial_sum[1]),
    .partial_carry (partial_carry[1])
  );

  // Four carry-save terms to two, then one carry-propagate add
  always_comb begin
    logic [31:0] majority;
    logic [32:0] level_1_sum;
    logic [32:0] level_1_carry;
    majority = (partial_sum[0][31:0] & partial_carry[0][31:0]) | (partial_sum[0][31:0] & partial_sum[1][31:0])
             | (partial_carry[0][31:0] & partial_sum[1][31:0]);
    level_1_sum = partial_sum[0] ^ partial_carry[0] ^ partial_sum[1];
    level_1_carry = {majority, 1'b0};
    majority = (level_1_sum[31:0] & level_1_carry[31:0]) | (level_1_sum[31:0] & partial_carry[1][31:0])
             | (level_1_carry[31:0] & partial_carry[1][31:0]);
    product_sum_next = level_1_sum ^ level_1_carry ^ partial_carry[1];
    product_carry_next = {majority, 1'b0};
  end

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next + product_carry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_stage <= 3'd0;
      tail_symbol <= 1'b0;
      tail_weight <= 1'b0;
      tail_decide <= 1'b0;
    end else begin
      weigh_stage <= {weigh_stage[1:0], weigh_issue};
      tail_symbol <= sums_final;
      tail_weight <= tail_symbol;
      tail_decide <= tail_weight;
    end
  end

  // ============================================================================
  // Channel weight update
  // ============================================================================
  logic [3:0]         position_digit;
  logic               pilot_batch;
  logic               pilot_negative;
  logic signed [17:0] estimate_source_i;
  logic signed [17:0] estimate_source_q;
  logic signed [16:0] estimate_half_i;
  logic signed [16:0] estimate_half_q;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [16:0] weight_error_i;
  logic signed [16:0] weight_error_q;
  logic signed [14:0] weight_step_i;
  logic signed [14:0] weight_step_q;

  assign position_digit = 4'(user_position % 8'd10);

  always_ff @(posedge clk) begin
    pilot_batch <= position_digit < {1'b0, user_pilot} + 4'd3;
    pilot_negative <= cfg_pilot[position_digit];
  end

  // E = (s APQ / 2, -s API / 2); only +32,768 can overflow
  always_comb begin
    estimate_source_i = pilot_negative ? -18'(prompt_q) : 18'(prompt_q);
    estimate_source_q = pilot_negative ? 18'(prompt_i) : -18'(prompt_i);
    estimate_half_i = 17'(estimate_source_i >>> 1);
    estimate_half_q = 17'(estimate_source_q >>> 1);
    weight_error_i = 17'(estimate_i) - 17'(finger_weight_i);
    weight_error_q = 17'(estimate_q) - 17'(finger_weight_q);
  end

  always_ff @(posedge clk) begin
    if (sums_final) begin
      estimate_i <= (estimate_half_i > 17'sd32767) ? 16'sd32767 : 16'(estimate_half_i);
      estimate_q <= (estimate_half_q > 17'sd32767) ? 16'sd32767 : 16'(estimate_half_q);
    end
    if (tail_symbol) begin
      weight_step_i <= 15'(weight_error_i >>> 2);
      weight_step_q <= 15'(weight_error_q >>> 2);
    end
  end

  // ============================================================================
  // Timing error and tracking step
  // ============================================================================
  logic signed [18:0] timing_error;
  logic signed [19:0] tracking_total;
  logic signed [20:0] above_limit;
  logic signed [20:0] below_limit;
  logic signed [18:0] tracking_saturated;
  logic               step_wanted;
  logic               step_down;
  logic               step_outside;
  logic [10:0]        stepped_delay;
  logic [1:0]         stepped_bank;
  logic               step_applied;
  logic               step_held;

  // acc + err >= T and acc + err <= -T become err >= T - acc and
  // err <= -T - acc, so the limits are formed while the squares run.
  always_ff @(posedge clk) begin
    if (sums_final) begin
      above_limit <= 21'($signed({1'b0, cfg_threshold})) - 21'(finger_accumulator);
      below_limit <= -21'($signed({1'b0, cfg_threshold})) - 21'(finger_accumulator);
    end
  end

  always_comb begin
    timing_error = 19'(product_sum >>> 12);
    tracking_total = 20'(finger_accumulator) + 20'(timing_error);
    if (tracking_total > 20'sd262143) begin
      tracking_saturated = 19'sd262143;
    end else if (tracking_total < -20'sd262144) begin
      tracking_saturated = -19'sd262144;
    end else begin
      tracking_saturated = 19'(tracking_total);
    end
    step_down = 21'(timing_error) >= above_limit;
    step_wanted = (cfg_threshold != 18'd0) & (step_down | (21'(timing_error) <= below_limit));
    step_outside = step_down ? (finger_delay == 11'd0) : (finger_delay == 11'd2047);
    stepped_delay = step_down ? finger_delay - 11'd1 : finger_delay + 11'd1;
    stepped_bank = {finger_antenna, ~finger_delay[0]};
    step_applied = step_wanted & ~step_outside & bank_valid[stepped_bank];
    step_held = step_wanted & ~step_outside & ~bank_valid[stepped_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_set <= 4'd0;
    end else begin
      tag_set <= (tail_decide & step_held) ? 4'(1 << stepped_bank) : 4'd0;
    end
  end

  // ============================================================================
  // Finger record registers
  // ============================================================================
  always_ff @(posedge clk) begin
    if (state == WAIT && rec_rvalid) begin
      finger_active <= rec_rdata[0];
      finger_antenna <= rec_rdata[1];
      finger_delay <= rec_rdata[12:2];
      finger_weight_i <= rec_rdata[28:13];
      finger_weight_q <= rec_rdata[44:29];
      finger_accumulator <= rec_rdata[63:45];
      finger_offset <= rec_rdata[5:3] - 3'd1;
      stream_bank <= {rec_rdata[1], rec_rdata[2]};
      stream_first <= word_base + 12'(first_word_offset);
    end
    if (tail_weight && pilot_batch) begin
      finger_weight_i <= finger_weight_i + 16'(weight_step_i);
      finger_weight_q <= finger_weight_q + 16'(weight_step_q);
    end
    if (tail_decide) begin
      if (step_applied) begin
        finger_delay <= stepped_delay;
      end
      if (step_wanted && !step_held) begin
        finger_accumulator <= 19'sd0;
      end else begin
        finger_accumulator <= tracking_saturated;
      end
    end
  end

  // ============================================================================
  // Lane sequence
  // ============================================================================
  assign pick_now = (state == PICK) | tail_decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      remaining <= 16'd0;
      scan_requests <= 5'd0;
      scan_responses <= 4'd0;
      pick_found <= 1'b0;
      user_stale <= 1'b0;
      first_finger <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      if (word_valid && word_stale) begin
        user_stale <= 1'b1;
      end
      if (pick_now) begin
        pick_found <= candidate != 16'd0;
        remaining <= remaining & ~(16'd1 << pick_lowest);
      end
      unique case (state)
        IDLE: begin
          if (user_assign) begin
            scan_requests <= 5'd0;
            scan_responses <= 4'd0;
            user_stale <= 1'b0;
            first_finger <= 1'b1;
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
        PICK: begin
          state <= (candidate != 16'd0) ? READ : USER_WRITE;
        end
        READ: begin
          if (rec_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rec_rvalid) begin
            stream_start <= 1'b1;
            first_finger <= 1'b0;
            state <= STREAM;
          end
        end
        STREAM: begin
          if (tail_decide) begin
            state <= FINGER_WRITE;
          end
        end
        FINGER_WRITE: begin
          if (rec_grant) begin
            state <= pick_found ? READ : USER_WRITE;
          end
        end
        USER_WRITE: begin
          if (rec_grant) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (weigh_stage == 3'd0 && !complete_pending) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN && rec_rvalid) begin
      finger_bank <= {{rec_rdata[1], rec_rdata[2]}, finger_bank[15:1]};
    end
    if (pick_now) begin
      pick_index <= pick_lowest;
    end
    if (state == READ && rec_grant) begin
      finger_index <= pick_index;
    end
    // The previous finger's last combining write (a read-modify-write at
    // SF 256) lands at the latest in the cycle of this record's read data, so
    // the mode and word index change only from here on.
    if (state == WAIT && rec_rvalid) begin
      write_mode <= first_finger;
    end
  end

  // ============================================================================
  // Record port
  // ============================================================================
  logic [7:0]  position_next;
  logic        frame_wrap;
  logic [24:0] x_advanced;
  logic [24:0] y_advanced;
  logic [24:0] x_frame_start;

  always_comb begin
    for (int m = 0; m < 25; m++) begin
      x_advanced[m] = ^(X_ADVANCE[m] & user_x);
      y_advanced[m] = ^(Y_ADVANCE[m] & user_y);
      x_frame_start[m] = ^(X_FRAME_BACK[m] & user_x);
    end
    frame_wrap = user_position >= 8'd149;
    position_next = frame_wrap ? 8'd0 : user_position + 8'd1;
  end

  always_comb begin
    rec_req = 1'b0;
    rec_write = 1'b0;
    rec_user = 1'b0;
    rec_hold = 1'b0;
    rec_index = {user_number, finger_index};
    rec_wdata = {finger_accumulator, finger_weight_q, finger_weight_i, finger_delay, finger_antenna, finger_active};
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
        rec_wdata = {frame_wrap ? 25'h1ffffff : y_advanced,
                     frame_wrap ? x_frame_start : x_advanced,
                     user_pilot, position_next, user_spreading};
      end
      IDLE, PICK, WAIT, STREAM, FINISH: begin
      end
    endcase
  end

  // ============================================================================
  // Symbol scaling and word assembly
  // ============================================================================
  logic [5:0]         symbols_landed;
  logic [5:0]         last_symbol;
  logic [3:0]         lane_used;
  logic signed [32:0] symbol_scaled;
  logic signed [11:0] symbol_out;
  logic [3:0][11:0]   word_symbols;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      last_symbol[k] = user_spreading <= 3'(6 - k);
    end
    lane_used[0] = 1'b1;
    lane_used[1] = user_spreading <= 3'd6;
    lane_used[2] = user_spreading <= 3'd5;
    lane_used[3] = user_spreading <= 3'd5;
    symbol_scaled = product_sum >>> (5'd15 + 5'(user_spreading));
    if (symbol_scaled > 33'sd2047) begin
      symbol_out = 12'sd2047;
    end else if (symbol_scaled < -33'sd2048) begin
      symbol_out = -12'sd2048;
    end else begin
      symbol_out = 12'(symbol_scaled);
    end
  end

  always_ff @(posedge clk) begin
    if (weigh_stage[2]) begin
      word_symbols[symbols_landed[1:0]] <= symbol_out;
    end
    if (read_returning) begin
      old_word <= combining_rdata;
    end
  end

  // The first finger of a user writes its words, later fingers add into them.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_landed <= 6'd0;
      word_index <= 4'd0;
      complete_pending <= 1'b0;
      lane_read <= 1'b0;
      read_returning <= 1'b0;
      old_ready <= 1'b0;
    end else begin
      lane_read <= weigh_stage[2] & ~write_mode & (symbols_landed[1:0] == 2'd0);
      read_returning <= lane_read;
      if (stream_start) begin
        symbols_landed <= 6'd0;
        word_index <= 4'd0;
      end else begin
        if (weigh_stage[2]) begin
          symbols_landed <= symbols_landed + 6'd1;
        end
        if (combine_write) begin
          word_index <= word_index + 4'd1;
        end
      end
      if (weigh_stage[2] && (symbols_landed[1:0] == 2'd3 || symbols_landed == last_symbol)) begin
        complete_pending <= 1'b1;
      end else if (combine_write) begin
        complete_pending <= 1'b0;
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
      combine_data[16 * l +: 16] = (write_mode ? 16'd0 : old_word[16 * l +: 16])
                                 + (lane_used[l] ? 16'(signed'(word_symbols[l])) : 16'd0);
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

  assign packet_push = (state == FINISH) & (weigh_stage == 3'd0) & ~complete_pending;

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
