// ==============================================================================
// rake_scheduler.sv    Batch start, user dispatch, table ports, table clear
// ==============================================================================

module rake_scheduler #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   tick,
    input  logic [11:0]            tick_word_base,
    input  logic [5:0]             newest_block,
    input  logic [3:0]             run_valid,
    input  logic [3:0]             gap,

    input  logic                   cfg_run,
    input  logic [7:0]             cfg_start,
    output logic [7:0]             batch_number,
    output logic                   init_done,
    output logic                   tick_lost,
    output logic                   batch_done,

    input  logic [LANES-1:0]       lane_free,
    input  logic [LANES-1:0]       lane_busy,
    output logic [LANES-1:0]       user_assign,
    output logic [6:0]             user_index,
    output logic [63:0]            user_record,
    output logic [11:0]            batch_word_base,
    output logic                   batch_expired,
    output logic [7:0]             batch_skip,
    output logic [3:0]             bank_valid,

    input  logic [LANES-1:0]       rec_req,
    input  logic [LANES-1:0]       rec_write,
    input  logic [LANES-1:0]       rec_user,
    input  logic [LANES-1:0]       rec_hold,
    input  logic [LANES-1:0]       rec_slot,
    input  logic [LANES-1:0][10:0] rec_index,
    input  logic [LANES-1:0][63:0] rec_wdata,
    input  logic [LANES-1:0][63:0] rec_finger_wdata,
    output logic [LANES-1:0]       rec_grant,
    output logic [LANES-1:0]       rec_rvalid,
    output logic [LANES-1:0][63:0] rec_rdata,

    input  logic                   host_req,
    input  logic                   host_write,
    input  logic                   host_user,
    input  logic [10:0]            host_index,
    input  logic [63:0]            host_wdata,
    output logic                   host_ack,
    output logic [63:0]            host_rdata,
    output logic [3:0]             host_tag_set,

    input  logic                   sym_idle,

    output logic [3:0]             finger_ce,
    output logic [3:0]             finger_we,
    output logic [3:0][7:0]        finger_addr,
    output logic [3:0][127:0]      finger_wdata,
    input  logic [3:0][127:0]      finger_rdata,

    output logic                   user_ce,
    output logic                   user_we,
    output logic [6:0]             user_addr,
    output logic [63:0]            user_wdata,
    input  logic [63:0]            user_rdata
);

  // Table ports 0 to 3 are the finger macros, port 4 the user table.
  localparam int PORTS     = 5;
  localparam int USER_PORT = 4;

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_FETCH,
    DISPATCH_ACCESS,
    DISPATCH_DATA,
    DISPATCH_OFFER,
    DISPATCH_DRAIN
  } dispatch_state_t;

  // ----------------------------------------------------------------------------
  // Table clear
  // ----------------------------------------------------------------------------

  logic       clear;
  logic [7:0] clear_addr;

  assign clear = ~init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      init_done  <= 1'b0;
    end else if (clear) begin
      clear_addr <= clear_addr + 8'd1;
      init_done  <= clear_addr == 8'd255;
    end
  end

  // ----------------------------------------------------------------------------
  // Batch start and queue
  // ----------------------------------------------------------------------------

  dispatch_state_t state;
  logic [6:0]      pointer;
  logic            running;
  logic            batch_end;
  logic            queued;
  logic [11:0]     queued_base;
  logic [3:0]      queued_valid;
  logic            tick_take;
  logic            slot_open;
  logic            start_tick;
  logic            start_queued;
  logic            queue_tick;

  assign running      = state != DISPATCH_IDLE;
  assign batch_end    = (state == DISPATCH_DRAIN) & ~|lane_busy & sym_idle;
  assign tick_take    = tick & cfg_run & init_done;
  assign slot_open    = ~running | (batch_end & ~queued);
  assign start_tick   = tick_take & slot_open;
  assign start_queued = batch_end & queued;
  assign queue_tick   = tick_take & ~slot_open & (~queued | batch_end);
  assign tick_lost    = tick_take & ~slot_open & queued & ~batch_end;
  assign batch_done   = batch_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued       <= 1'b0;
      queued_valid <= '0;
      bank_valid   <= '0;
    end else begin
      queued <= queue_tick | (queued & ~batch_end);

      if (queue_tick) begin
        queued_valid <= run_valid;
      end else begin
        queued_valid <= queued_valid & ~gap;
      end

      // A gap clears validity for the rest of the batch.
      if (start_tick) begin
        bank_valid <= run_valid;
      end else if (start_queued) begin
        bank_valid <= queued_valid & ~gap;
      end else begin
        bank_valid <= bank_valid & ~gap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_tick) begin
      queued_base <= tick_word_base;
    end
  end

  // Reset, because BATCH reads it
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_word_base <= '0;
    end else if (start_tick) begin
      batch_word_base <= tick_word_base;
    end else if (start_queued) begin
      batch_word_base <= queued_base;
    end
  end

  // ----------------------------------------------------------------------------
  // Dropped ticks
  // ----------------------------------------------------------------------------

  // Ticks dropped since the last one taken, modulo the 150 batches of a frame.
  // Each batch taken carries the count, and its lanes advance every user by
  // that many batches first. Clearing RUN discards the count, because software
  // sets the users' code state again before it sets RUN.
  logic [7:0] lost_count;
  logic [7:0] queued_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
      batch_skip <= '0;
    end else begin
      if (!cfg_run || start_tick || queue_tick) begin
        lost_count <= '0;
      end else if (tick_lost) begin
        lost_count <= (lost_count == 8'd149) ? 8'd0 : lost_count + 8'd1;
      end

      if (start_tick) begin
        batch_skip <= lost_count;
      end else if (start_queued) begin
        batch_skip <= queued_skip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_tick) begin
      queued_skip <= lost_count;
    end
  end

  // ----------------------------------------------------------------------------
  // Expired batches
  // ----------------------------------------------------------------------------

  // No finger reads above its batch base + 191, so once the newest slot is 512
  // words past the base every read of the batch is stale. The flags are sticky
  // because the 12-bit word difference wraps after 4,096 slots.
  logic running_late;
  logic queued_late;
  logic queued_expired;

  // Word bases are multiples of 64, so the lag is counted in blocks of 64 slots.
  assign running_late = 6'(newest_block - batch_word_base[11:6]) >= 6'd8;
  assign queued_late  = 6'(newest_block - queued_base[11:6]) >= 6'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_expired  <= 1'b0;
      queued_expired <= 1'b0;
    end else begin
      if (start_tick) begin
        batch_expired <= 1'b0;
      end else if (start_queued) begin
        batch_expired <= queued_expired;
      end else if (running && running_late) begin
        batch_expired <= 1'b1;
      end

      if (queue_tick) begin
        queued_expired <= 1'b0;
      end else if (queued && queued_late) begin
        queued_expired <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // User dispatch
  // ----------------------------------------------------------------------------

  logic             dispatch_request;
  logic             dispatch_win;
  logic             dispatch_in_flight;
  logic [LANES-1:0] free_pick;
  logic             user_held;
  logic [63:0]      user_data;

  // A user is fetched only once a lane is free, so the offer cycle always finds one.
  assign dispatch_request   = (state == DISPATCH_FETCH) & |lane_free;
  assign dispatch_in_flight = (state == DISPATCH_ACCESS) | (state == DISPATCH_DATA);

  always_comb begin
    logic found;
    free_pick = '0;
    found     = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && lane_free[lane]) begin
        free_pick[lane] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  assign user_assign = {LANES{(state == DISPATCH_OFFER) & (user_data[2:0] != 3'd0) & ~user_held}} & free_pick;
  assign user_index  = pointer;
  assign user_record = user_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= DISPATCH_IDLE;
      pointer <= '0;
    end else begin
      unique case (state)
        DISPATCH_IDLE: begin
          if (start_tick) begin
            state <= DISPATCH_FETCH;
          end
        end
        DISPATCH_FETCH: begin
          if (dispatch_win) begin
            state <= DISPATCH_ACCESS;
          end
        end
        DISPATCH_ACCESS: begin
          state <= DISPATCH_DATA;
        end
        DISPATCH_DATA: begin
          state <= DISPATCH_OFFER;
        end
        DISPATCH_OFFER: begin
          pointer <= pointer + 7'd1;
          if (pointer == 7'd127) begin
            state <= DISPATCH_DRAIN;
          end else begin
            state <= DISPATCH_FETCH;
          end
        end
        DISPATCH_DRAIN: begin
          if (batch_end) begin
            state <= (start_queued | start_tick) ? DISPATCH_FETCH : DISPATCH_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Record requests
  // ----------------------------------------------------------------------------

  logic [LANES-1:0]            user_cancel;
  logic [LANES-1:0]            finger_cancel;
  logic [LANES-1:0][1:0]       slot_cancel;
  logic [LANES-1:0][6:0]       user_hold;
  logic [LANES-1:0][1:0][10:0] finger_hold;
  logic [LANES-1:0][7:0]       lane_word;
  logic [LANES-1:0]            lane_half;
  logic [LANES-1:0][3:0]       lane_macro;
  logic [LANES-1:0][3:0]       lane_read_grant;
  logic [PORTS-1:0][LANES-1:0] port_grant;
  logic [LANES-1:0][3:0]       read_stage_1;
  logic [LANES-1:0][3:0]       read_stage_2;

  logic                        host_busy;
  logic                        host_live;
  logic [3:0]                  host_finger;
  logic [PORTS-1:0]            host_start;
  logic [PORTS-1:0]            host_grant;
  logic                        host_done;
  logic                        host_store;
  logic [PORTS-1:0]            host_read_1;
  logic [PORTS-1:0]            host_read_2;
  logic [PORTS-1:0][63:0]      port_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
    assign lane_word[lane] = rec_user[lane] ? {1'b0, rec_index[lane][6:0]}
                                            : {rec_index[lane][10:4], rec_index[lane][3]};
    assign lane_half[lane] = rec_index[lane][2];
    assign lane_macro[lane] = {4{~rec_user[lane]}} & (4'b0001 << rec_index[lane][1:0]);

    always_comb begin
      rec_grant[lane] = port_grant[USER_PORT][lane];
      for (int macro = 0; macro < 4; macro++) begin
        rec_grant[lane]              = rec_grant[lane] | port_grant[macro][lane];
        lane_read_grant[lane][macro] = port_grant[macro][lane] & ~rec_write[lane];
      end
    end
  end

  assign host_live   = host_req & ~host_busy;
  assign host_finger = {4{~host_user}} & (4'b0001 << host_index[1:0]);

  // ----------------------------------------------------------------------------
  // Finger table ports
  // ----------------------------------------------------------------------------

  for (genvar macro = 0; macro < 4; macro++) begin : gen_finger
    logic [LANES-1:0] lane_target;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_target
      assign lane_target[lane] = rec_req[lane] & lane_macro[lane][macro];
    end

    rake_table_port #(
        .LANES(LANES)
    ) u_port (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .clear_addr  (clear_addr),
        .lane_request(lane_target),
        .lane_write  (rec_write),
        .lane_addr   (lane_word),
        .lane_half   (lane_half),
        .lane_wdata  (rec_finger_wdata),
        .lane_cancel (finger_cancel),
        .lane_grant  (port_grant[macro]),
        .host_request(host_live & host_finger[macro]),
        .host_write  (host_write),
        .host_addr   ({host_index[10:4], host_index[3]}),
        .host_half   (host_index[2]),
        .host_wdata  (host_wdata),
        .host_start  (host_start[macro]),
        .host_grant  (host_grant[macro]),
        .macro_ce    (finger_ce[macro]),
        .macro_we    (finger_we[macro]),
        .macro_addr  (finger_addr[macro]),
        .macro_wdata (finger_wdata[macro]),
        .macro_rdata (finger_rdata[macro]),
        .read_data   (port_data[macro])
    );
  end

  // ----------------------------------------------------------------------------
  // User table port
  // ----------------------------------------------------------------------------

  // Every write is a read-modify-write over three cycles (read, read register,
  // write), so that a lane write-back keeps the host's SF and PILOT and a host
  // write to a live user keeps the code state. Configuration fields are SF
  // [2:0] and PILOT [13:11], the code state is POS [10:3], X and Y [63:14].
  localparam logic [63:0] CONFIG_FIELDS = 64'h0000_0000_0000_3807;

  logic [LANES-1:0] user_winner;
  logic             host_win;
  logic [6:0]       winner_addr;
  logic [LANES-1:0] user_owner;
  logic             dispatch_owner;
  logic             host_owner;
  logic [6:0]       access_addr;
  logic             user_rmw;
  logic             user_closed;
  logic             merge_wait;
  logic             merge_write;
  logic             merge_host;
  logic [LANES-1:0] merge_lane;
  logic [63:0]      merge_data;
  logic [63:0]      merge_mask;
  logic             stored_live;
  logic             host_full_write;
  logic             lane_store;
  logic [63:0]      write_data;

  // Lanes only write the user table, as they receive the record at dispatch.
  // Lane writes come first, then the dispatch read, then the host. The host is kept
  // off while a dispatched record is in flight, so its write lands inside the hold.
  always_comb begin
    logic found;
    user_winner = '0;
    found       = clear | user_closed;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && rec_req[lane] && rec_user[lane] && !user_owner[lane]) begin
        user_winner[lane] = 1'b1;
        found             = 1'b1;
      end
    end
    dispatch_win = !found && dispatch_request;
    found        = found | dispatch_request;
    host_win     = !found && host_live && host_user && !dispatch_in_flight;
  end

  always_comb begin
    winner_addr = ({7{dispatch_win}} & pointer) | ({7{host_win}} & host_index[6:0]);
    for (int lane = 0; lane < LANES; lane++) begin
      winner_addr = winner_addr | ({7{user_winner[lane]}} & rec_index[lane][6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      user_owner     <= '0;
      dispatch_owner <= 1'b0;
      host_owner     <= 1'b0;
      merge_wait     <= 1'b0;
      merge_write    <= 1'b0;
    end else begin
      user_owner     <= user_winner;
      dispatch_owner <= dispatch_win;
      host_owner     <= host_win;
      merge_wait     <= user_rmw;
      merge_write    <= merge_wait;
    end
  end

  assign user_rmw    = |user_owner | (host_owner & host_write);
  assign user_closed = user_rmw | merge_wait;

  // Held through a write's closed cycles
  always_ff @(posedge clk) begin
    if (!user_closed) begin
      access_addr <= winner_addr;
    end
  end

  // New fields of a write, taken in its read cycle
  always_comb begin
    write_data = {64{host_owner}} & host_wdata;
    for (int lane = 0; lane < LANES; lane++) begin
      write_data = write_data | ({64{user_owner[lane]}} & rec_wdata[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (user_rmw) begin
      merge_host <= host_owner;
      merge_lane <= user_owner;
      merge_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    user_data <= user_rdata;
  end

  // A host write to an inactive user stores the whole record and drops the
  // write-back of a lane that holds it. A lane's write-back of a record that the
  // host stored whole during the hold is not stored.
  assign stored_live     = user_data[2:0] != 3'd0;
  assign host_full_write = merge_write & merge_host & ~stored_live;
  assign lane_store      = |(merge_lane & ~user_cancel);
  assign merge_mask      = merge_host ? (stored_live ? CONFIG_FIELDS : '1) : ~CONFIG_FIELDS;

  // The table clear writes zero.
  assign user_wdata = {64{~clear}} & ((merge_mask & merge_data) | (~merge_mask & user_data));
  assign user_ce    = clear | user_rmw | dispatch_owner | (host_owner & ~host_write)
                    | (merge_write & (merge_host | lane_store));
  assign user_we    = clear | (merge_write & (merge_host | lane_store));
  assign user_addr  = clear ? clear_addr[6:0] : access_addr;

  assign port_grant[USER_PORT] = user_owner;
  assign host_start[USER_PORT] = host_win;
  assign host_grant[USER_PORT] = host_owner;
  assign port_data[USER_PORT]  = user_data;

  // ----------------------------------------------------------------------------
  // Activation at a named batch
  // ----------------------------------------------------------------------------

  // A user stored whole while RUN is set is held back until batch START begins.
  // The clear wins over an activation in the same cycle, so such a user runs in
  // that batch.
  logic         batch_start;
  logic [7:0]   batch_next;
  logic         start_release;
  logic [127:0] held_users;

  assign batch_start   = start_tick | start_queued;
  assign batch_next    = batch_number + 8'd1;
  assign start_release = batch_start & (batch_next == cfg_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_number <= '0;
      held_users   <= '0;
    end else begin
      if (batch_start) begin
        batch_number <= batch_next;
      end
      if (start_release) begin
        held_users <= '0;
      end else if (host_full_write & cfg_run) begin
        held_users[access_addr] <= 1'b1;
      end
    end
  end

  assign user_held = held_users[pointer];

  // ----------------------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_1 <= '0;
      read_stage_2 <= '0;
    end else begin
      read_stage_1 <= lane_read_grant;
      read_stage_2 <= read_stage_1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rec_rvalid[lane] = |read_stage_2[lane];
      rec_rdata[lane]  = '0;
      for (int macro = 0; macro < 4; macro++) begin
        rec_rdata[lane] = rec_rdata[lane] | ({64{read_stage_2[lane][macro]}} & port_data[macro]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Host port
  // ----------------------------------------------------------------------------

  assign host_store = |host_grant & host_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy   <= 1'b0;
      host_done   <= 1'b0;
      host_ack    <= 1'b0;
      host_read_1 <= '0;
      host_read_2 <= '0;
    end else begin
      host_busy   <= (host_busy & ~host_ack) | |host_start;
      host_done   <= |host_grant;
      host_ack    <= host_done;
      host_read_1 <= host_grant & {PORTS{~host_write}};
      host_read_2 <= host_read_1;
    end
  end

  always_comb begin
    host_rdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      host_rdata = host_rdata | ({64{host_read_2[port]}} & port_data[port]);
    end
  end

  // Bank of a stored active finger is 2 ANT + DELAY[0].
  assign host_tag_set = {4{host_store & ~host_user & host_wdata[0]}} & (4'b0001 << {host_wdata[1], host_wdata[2]});

  // ----------------------------------------------------------------------------
  // Record holds
  // ----------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        user_hold[lane]     <= '0;
        user_cancel[lane]   <= 1'b0;
        finger_hold[lane]   <= '0;
        slot_cancel[lane]   <= '0;
        finger_cancel[lane] <= 1'b0;
      end else begin
        if (user_assign[lane]) begin
          user_hold[lane]   <= pointer;
          user_cancel[lane] <= 1'b0;
        end else if (host_full_write & (access_addr == user_hold[lane])) begin
          user_cancel[lane] <= 1'b1;
        end

        for (int slot = 0; slot < 2; slot++) begin
          if (|lane_read_grant[lane] & rec_hold[lane] & (rec_slot[lane] == 1'(slot))) begin
            finger_hold[lane][slot] <= rec_index[lane];
            slot_cancel[lane][slot] <= 1'b0;
          end else if (host_store & ~host_user & (host_index == finger_hold[lane][slot])) begin
            slot_cancel[lane][slot] <= 1'b1;
          end
        end
        finger_cancel[lane] <= slot_cancel[lane][rec_slot[lane]];
      end
    end
  end

endmodule
