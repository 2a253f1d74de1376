// ==============================================================================
// waggan_rake_tb.sv    Self-checking top-level testbench
// ==============================================================================

`timescale 1ns/1ps

module waggan_rake_tb;

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_TAGS       = 16'h0010;
  localparam logic [15:0] ADDR_TRACKING   = 16'h0014;
  localparam logic [15:0] ADDR_PILOT      = 16'h0018;
  localparam logic [15:0] ADDR_BANKS      = 16'h001C;
  localparam logic [15:0] ADDR_BATCH      = 16'h0020;
  localparam logic [15:0] ADDR_START      = 16'h0024;
  localparam logic [15:0] ADDR_USER       = 16'h1000;
  localparam logic [15:0] ADDR_FINGER     = 16'h4000;

  localparam logic [31:0] ID_VALUE        = 32'h5752_0A00;
  localparam int          CLEAR_CYCLES    = 256;
  localparam real         FABRIC_PERIOD   = 2.5;
  localparam real         FABRIC_OFFSET   = 0.3137;

  localparam int SOURCE_ZERO   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_FILE   = 2;
  localparam int SOURCE_BANK1  = 3;

  // ============================================================================
  // Ports and design
  // ============================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic [127:0] smp_tdata;
  logic         smp_tvalid;
  logic         smp_tready;
  logic [63:0]  sym_tdata;
  logic         sym_tvalid;
  logic         sym_tready;
  logic         sym_tlast;
  logic [15:0]  sym_tuser;
  logic [511:0] thru_in_data;
  logic [31:0]  thru_in_side;
  logic         thru_in_valid;
  logic [511:0] thru_out_data;
  logic [31:0]  thru_out_side;
  logic         thru_out_valid;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  waggan_rake dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .smp_tdata      (smp_tdata),
    .smp_tvalid     (smp_tvalid),
    .smp_tready     (smp_tready),
    .sym_tdata      (sym_tdata),
    .sym_tvalid     (sym_tvalid),
    .sym_tready     (sym_tready),
    .sym_tlast      (sym_tlast),
    .sym_tuser      (sym_tuser),
    .thru_in_data   (thru_in_data),
    .thru_in_side   (thru_in_side),
    .thru_in_valid  (thru_in_valid),
    .thru_out_data  (thru_out_data),
    .thru_out_side  (thru_out_side),
    .thru_out_valid (thru_out_valid),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ============================================================================
  // Run state
  // ============================================================================

  string  test_name;
  real    core_period;
  bit     failed;
  longint core_cycle;
  longint fabric_cycle;
  longint watchdog_limit;

  initial begin
    failed         = 0;
    core_cycle     = 0;
    fabric_cycle   = 0;
    watchdog_limit = 20000;
    core_period    = 0.868;
    test_name      = "";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
  end

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, fabric cycle %0d, %0.3f ns)",
               test_name, reason, core_cycle, fabric_cycle, $realtime);
    failed = 1;
    $finish;
  endfunction

  always @(posedge core_clk)
    if (core_cycle > watchdog_limit)
      fail($sformatf("watchdog: no completion within %0d core cycles", watchdog_limit));

  // ============================================================================
  // Clocks
  // ============================================================================

  initial begin
    core_clk = 0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Non-integer phase offset against core_clk
  initial begin
    fabric_clk = 0;
    #(FABRIC_OFFSET);
    forever begin
      fabric_clk = 1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // ============================================================================
  // Reset models
  // ============================================================================

  // Copies of the two-flop synchronizers. Bit 0 of a history is the domain
  // reset after the previous edge, bit 1 the one before. An output is judged
  // only where the last three are equal, so one register stage of lag is fine.
  logic [1:0] core_sync;
  logic [2:0] core_rst_history;
  logic [1:0] fabric_sync;
  logic [2:0] fabric_rst_history;
  bit         core_checks_on;
  bit         fabric_checks_on;
  real        core_reset_enter_time;
  real        core_reset_exit_time;
  real        fabric_reset_exit_time;
  int         fabric_reset_events;

  initial begin
    core_sync              = 2'b00;
    core_rst_history       = 3'b111;
    fabric_sync            = 2'b00;
    fabric_rst_history     = 3'b111;
    core_checks_on         = 0;
    fabric_checks_on       = 0;
    core_reset_enter_time  = 0.0;
    core_reset_exit_time   = 0.0;
    fabric_reset_exit_time = 0.0;
    fabric_reset_events    = 0;
  end

  function automatic bit core_in_reset();
    return core_rst_history == 3'b111;
  endfunction

  function automatic bit core_running();
    return core_rst_history == 3'b000;
  endfunction

  // ============================================================================
  // Stimulus state
  // ============================================================================

  // Chip source
  int           chip_source;
  int           feed_limit;
  int           feed_burst;
  int           feed_gap;
  int           feed_index;
  int           presented_index;
  int           chips_accepted;
  longint       last_accept_cycle;
  logic [127:0] file_chips [$];
  longint       tick_cycle [int];

  // Decoder side
  int           sym_ready_mode;
  int           sym_ready_percent;
  int           thru_percent;

  // AHB master
  bit           hready_hold_low;
  bit           hready_from_dut;

  initial begin
    chip_source       = SOURCE_ZERO;
    feed_limit        = 0;
    feed_burst        = 0;
    feed_gap          = 1;
    feed_index        = 0;
    presented_index   = -1;
    chips_accepted    = 0;
    last_accept_cycle = 0;
    sym_ready_mode    = 1;
    sym_ready_percent = 100;
    thru_percent      = 60;
    hready_hold_low   = 0;
    hready_from_dut   = 0;

    core_rst_n        = 0;
    fabric_rst_n      = 0;
    smp_tdata         = '0;
    smp_tvalid        = 0;
    sym_tready        = 0;
    thru_in_data      = '0;
    thru_in_side      = '0;
    thru_in_valid     = 0;
    ahb_hsel          = 0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = '0;
    scan_en           = 0;
    scan_in           = '0;
  end

  assign ahb_hready = hready_hold_low ? 1'b0 : (hready_from_dut ? ahb_hreadyout : 1'b1);

  // ============================================================================
  // Core domain drivers
  // ============================================================================

  // Every input changes at the falling edge, clear of gated-clock edges.
  always @(negedge core_clk) begin
    thru_in_valid = thru_percent > 0 && $urandom_range(99) < thru_percent;
    for (int i = 0; i < 16; i++)
      thru_in_data[32 * i +: 32] = $urandom;
    thru_in_side = $urandom;

    case (sym_ready_mode)
      0:       sym_tready = 0;
      1:       sym_tready = 1;
      default: sym_tready = ($urandom_range(99) < sym_ready_percent);
    endcase

    // A presented chip holds until it is accepted
    if (smp_tvalid && presented_index == feed_index) begin
      smp_tvalid = 1;
    end else if (feed_index < feed_limit
                 && (feed_index < feed_burst || core_cycle + 1 - last_accept_cycle >= longint'(feed_gap))) begin
      smp_tvalid      = 1;
      presented_index = feed_index;
      case (chip_source)
        SOURCE_FILE:   smp_tdata = file_chips[feed_index];
        SOURCE_RANDOM: smp_tdata = {$urandom, $urandom, $urandom, $urandom};
        SOURCE_BANK1:  smp_tdata = {64'h0, 16'($urandom), 16'h0, 16'($urandom), 16'h0};
        default:       smp_tdata = '0;
      endcase
    end else begin
      smp_tvalid      = 0;
      presented_index = -1;
      smp_tdata       = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ============================================================================
  // Packet bookkeeping
  // ============================================================================

  // Bench copies of the tables, as written over AHB
  logic [63:0] user_shadow [128];
  logic [63:0] finger_shadow [2048];
  logic [31:0] staging_shadow;

  // Per-user packet tracking, armed from the copies
  bit          user_active [128];
  int          user_sf [128];
  int          user_next_position [128];
  int          user_packets [128];
  bit          packet_zero_data;
  bit          batch_order_check;
  bit          position_by_tick;
  int          tick_skip;
  longint      batch_last_cycle [int];
  int          packets_received;
  longint      last_packet_cycle;

  // Packet log for run-specific checks
  int          log_user [$];
  int          log_batch [$];
  bit          log_stale [$];
  bit          log_zero [$];
  longint      log_cycle [$];

  // Expected packets of a scenario
  bit          replay_mode;
  int          expected_index [int];
  logic [15:0] expected_tuser [$];
  int          expected_count [$];
  int          expected_offset [$];
  logic [63:0] expected_words [$];
  bit          expected_seen [$];

  initial begin
    staging_shadow    = '0;
    packet_zero_data  = 0;
    batch_order_check = 1;
    position_by_tick  = 0;
    tick_skip         = 0;
    packets_received  = 0;
    last_packet_cycle = 0;
    replay_mode       = 0;
    for (int u = 0; u < 128; u++) begin
      user_shadow[u]        = '0;
      user_active[u]        = 0;
      user_sf[u]            = 0;
      user_next_position[u] = 0;
      user_packets[u]       = 0;
    end
    for (int r = 0; r < 2048; r++)
      finger_shadow[r] = '0;
  end

  function automatic int packet_length(input int sf);
    return sf <= 5 ? (16 >> (sf - 1)) : 1;
  endfunction

  function automatic int next_position(input int position);
    return position < 149 ? position + 1 : 0;
  endfunction

  function automatic void arm_packets();
    for (int u = 0; u < 128; u++) begin
      user_sf[u]            = int'(user_shadow[u][2:0]);
      user_active[u]        = user_sf[u] != 0;
      user_next_position[u] = int'(user_shadow[u][10:3]);
      user_packets[u]       = 0;
    end
    batch_last_cycle.delete();
    log_user.delete();
    log_batch.delete();
    log_stale.delete();
    log_zero.delete();
    log_cycle.delete();
    packets_received = 0;
  endfunction

  function automatic int active_users();
    int count = 0;
    for (int u = 0; u < 128; u++)
      if (user_active[u])
        count++;
    return count;
  endfunction

  function automatic void check_packet(input logic [15:0] tuser, input logic [63:0] words [$]);
    int user     = int'(tuser[14:8]);
    int position = int'(tuser[7:0]);
    int batch;
    bit zero     = 1;
    string name  = $sformatf("packet user %0d position %0d", user, position);

    // Properties of every packet
    if (!user_active[user])
      fail($sformatf("%s from an inactive user", name));
    // Where ticks are lost in an order the bench does not follow, a packet
    // may lead by up to the ticks seen so far, and the run checks the end.
    if (position_by_tick) begin
      if ((position - user_next_position[user] + 150) % 150 > tick_cycle.num())
        fail($sformatf("%s, more than %0d ticks past position %0d", name, tick_cycle.num(),
                       user_next_position[user]));
    end else if (position != user_next_position[user]) begin
      fail($sformatf("%s, expected position %0d", name, user_next_position[user]));
    end
    if (words.size() != packet_length(user_sf[user]))
      fail($sformatf("%s has %0d words, SF code %0d needs %0d", name, words.size(),
                     user_sf[user], packet_length(user_sf[user])));
    if (user_sf[user] == 6 && words[0][63:32] != '0)
      fail($sformatf("%s: unused symbols of SF 128 not zero", name));
    if (user_sf[user] == 7 && words[0][63:16] != '0)
      fail($sformatf("%s: unused symbols of SF 256 not zero", name));
    foreach (words[i])
      if (words[i] != '0)
        zero = 0;
    if (packet_zero_data)
      foreach (words[i])
        if (words[i] != '0)
          fail($sformatf("%s word %0d is %h, zero chips give zero symbols", name, i, words[i]));

    batch = user_packets[user];
    if (!tick_cycle.exists(batch + tick_skip))
      fail($sformatf("%s of batch %0d left before the tick of that batch", name, batch));
    if (batch_order_check)
      for (int u = 0; u < 128; u++)
        if (user_active[u] && user_packets[u] < batch)
          fail($sformatf("%s of batch %0d left before user %0d finished batch %0d", name, batch, u, batch - 1));

    user_packets[user]++;
    user_next_position[user] = next_position(position);
    batch_last_cycle[batch]  = core_cycle;
    last_packet_cycle        = core_cycle;
    packets_received++;
    log_user.push_back(user);
    log_batch.push_back(batch);
    log_stale.push_back(tuser[15]);
    log_zero.push_back(zero);
    log_cycle.push_back(core_cycle);

    // Exact contents of a scenario
    if (replay_mode) begin
      int key = int'(tuser[14:0]);
      int index;
      if (!expected_index.exists(key))
        fail($sformatf("%s is not listed in the scenario", name));
      index = expected_index[key];
      if (expected_seen[index])
        fail($sformatf("%s arrived twice", name));
      expected_seen[index] = 1;
      if (expected_tuser[index][15] != tuser[15])
        fail($sformatf("%s stale flag %0d, expected %0d", name, tuser[15], expected_tuser[index][15]));
      if (expected_count[index] != words.size())
        fail($sformatf("%s has %0d words, expected %0d", name, words.size(), expected_count[index]));
      foreach (words[i])
        if (words[i] != expected_words[expected_offset[index] + i])
          fail($sformatf("%s word %0d is %h, expected %h", name, i, words[i],
                         expected_words[expected_offset[index] + i]));
    end
  endfunction

  // ============================================================================
  // Core domain monitor
  // ============================================================================

  bit           thru_have_last;
  int           thru_beats;
  logic         thru_history_valid [2];
  logic [543:0] thru_history_beat [2];
  logic [543:0] thru_last_beat;

  bit           sym_previous_stall;
  logic [63:0]  sym_previous_data;
  logic         sym_previous_last;
  logic [15:0]  sym_previous_user;
  bit           in_packet;
  logic [15:0]  packet_tuser;
  logic [63:0]  packet_words [$];

  initial begin
    thru_have_last     = 0;
    thru_beats         = 0;
    thru_history_valid = '{0, 0};
    thru_history_beat  = '{'0, '0};
    thru_last_beat     = '0;
    sym_previous_stall = 0;
    sym_previous_data  = '0;
    sym_previous_last  = 0;
    sym_previous_user  = '0;
    in_packet          = 0;
    packet_tuser       = '0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_rst_history = {core_rst_history[1:0], !core_sync[1]};
    if (core_rst_history[1:0] == 2'b01)
      core_reset_enter_time = $realtime;

    // Through-bus: every beat two cycles later, last beat held
    if (thru_beats >= 2) begin
      if (thru_out_valid !== thru_history_valid[1])
        fail($sformatf("thru_out_valid %b, input two cycles earlier was %b", thru_out_valid, thru_history_valid[1]));
      if (thru_history_valid[1]) begin
        thru_last_beat = thru_history_beat[1];
        thru_have_last = 1;
      end
      if (thru_have_last && {thru_out_side, thru_out_data} !== thru_last_beat)
        fail(thru_history_valid[1] ? "thru_out data differs from the beat two cycles earlier"
                                   : "thru_out data changed while thru_out_valid is low");
    end
    thru_history_valid[1] = thru_history_valid[0];
    thru_history_beat[1]  = thru_history_beat[0];
    thru_history_valid[0] = thru_in_valid;
    thru_history_beat[0]  = {thru_in_side, thru_in_data};
    thru_beats++;

    // Samples
    if (core_checks_on) begin
      if ($isunknown(smp_tready))
        fail("smp_tready unknown");
      if (core_in_reset() && smp_tready)
        fail("smp_tready high during core reset");
      if (core_running() && !smp_tready)
        fail("smp_tready low out of reset");
    end
    if (core_rst_history[0]) begin
      chips_accepted = 0;
      feed_index     = 0;
      tick_cycle.delete();
      if (smp_tvalid)
        presented_index = 0;
    end else if (smp_tvalid && smp_tready) begin
      if (chips_accepted >= 767 && (chips_accepted - 767) % 256 == 0)
        tick_cycle[(chips_accepted - 767) / 256] = core_cycle;
      chips_accepted++;
      feed_index++;
      last_accept_cycle = core_cycle;
    end

    // Symbols
    if (core_checks_on) begin
      if ($isunknown(sym_tvalid))
        fail("sym_tvalid unknown");
      if (core_in_reset() && sym_tvalid)
        fail("sym_tvalid high during core reset");
      if (sym_tvalid && $isunknown({sym_tdata, sym_tlast, sym_tuser}))
        fail("sym_* unknown while valid");
      if (core_running() && sym_previous_stall) begin
        if (!sym_tvalid)
          fail("sym_tvalid dropped before the transfer");
        if (sym_tdata !== sym_previous_data || sym_tlast !== sym_previous_last || sym_tuser !== sym_previous_user)
          fail("sym_tdata, sym_tlast or sym_tuser changed while stalled");
      end
    end
    if (core_rst_history[0]) begin
      in_packet = 0;
      packet_words.delete();
    end else if (sym_tvalid && sym_tready) begin
      if (!in_packet) begin
        in_packet    = 1;
        packet_tuser = sym_tuser;
        packet_words.delete();
      end else if (sym_tuser !== packet_tuser) begin
        fail($sformatf("sym_tuser changed within a packet, %h then %h", packet_tuser, sym_tuser));
      end
      packet_words.push_back(sym_tdata);
      if (packet_words.size() > 16)
        fail("packet longer than 16 words");
      if (sym_tlast) begin
        in_packet = 0;
        check_packet(packet_tuser, packet_words);
      end
    end
    sym_previous_stall = sym_tvalid && !sym_tready && !core_rst_history[0];
    sym_previous_data  = sym_tdata;
    sym_previous_last  = sym_tlast;
    sym_previous_user  = sym_tuser;

    core_sync = {core_sync[0], core_rst_n};
    if (core_sync == 2'b11 && core_rst_history[0])
      core_reset_exit_time = $realtime;
  end

  // ============================================================================
  // Fabric domain monitor
  // ============================================================================

  bit          data_phase;
  bit          data_phase_early;
  bit          data_phase_write;
  logic [15:0] data_phase_address;
  bit          previous_error_first;
  int          ahb_taken_count;
  int          ahb_done_count;
  bit          ahb_done_error;
  logic [31:0] ahb_done_rdata;
  longint      ahb_taken_cycle;
  longint      ahb_done_cycle;
  real         ahb_taken_time;
  real         ahb_done_time;
  real         core_reset_irq_deadline;

  initial begin
    data_phase           = 0;
    data_phase_early     = 0;
    data_phase_write     = 0;
    data_phase_address   = '0;
    previous_error_first = 0;
    ahb_taken_count      = 0;
    ahb_done_count       = 0;
    ahb_done_error       = 0;
    ahb_done_rdata       = '0;
    ahb_taken_cycle      = 0;
    ahb_done_cycle       = 0;
    ahb_taken_time       = 0.0;
    ahb_done_time        = 0.0;
  end

  // A transfer whose address phase meets a rising edge at which the front end
  // is still in reset (bit 0 of the history set) is an early transfer and must
  // end with ERROR. A transfer in its data phase when a reset takes hold is
  // cut, and no response is judged in the two cycles in which that happens.
  always @(posedge fabric_clk) begin
    bit entering;

    fabric_cycle++;
    fabric_rst_history = {fabric_rst_history[1:0], !fabric_sync[1]};
    entering           = fabric_rst_history[0] && !fabric_rst_history[2];

    if (fabric_checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fail("ahb_hreadyout, ahb_hresp or irq unknown");
      if (fabric_rst_history == 3'b111 && (irq || (!data_phase && (!ahb_hreadyout || ahb_hresp))))
        fail($sformatf("during fabric reset hreadyout %b hresp %b irq %b, expected 1 0 0",
                       ahb_hreadyout, ahb_hresp, irq));
      if (!entering) begin
        if (previous_error_first && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response not completed in its second cycle");
        if (!previous_error_first && ahb_hresp && ahb_hreadyout)
          fail("ERROR response with hreadyout high in its first cycle");
        if (!data_phase && (!ahb_hreadyout || ahb_hresp))
          fail("hreadyout low or hresp high with no transfer in its data phase");
      end
      // Core reset reaches irq within four fabric cycles
      if (core_in_reset() && $realtime > core_reset_enter_time + 5.0 * FABRIC_PERIOD && irq)
        fail("irq high during core reset");
    end
    previous_error_first = ahb_hresp && !ahb_hreadyout && !entering;

    if (fabric_rst_history[1:0] == 2'b01) begin
      fabric_reset_events++;
      data_phase = 0;
    end else begin
      if (data_phase && ahb_hreadyout) begin
        data_phase     = 0;
        ahb_done_error = ahb_hresp;
        ahb_done_rdata = ahb_hrdata;
        ahb_done_cycle = fabric_cycle;
        ahb_done_time  = $realtime;
        ahb_done_count++;
        if (fabric_checks_on && data_phase_early && !ahb_hresp)
          fail($sformatf("%s of %h started before the AHB front end left fabric reset, answered OKAY",
                         data_phase_write ? "write" : "read", data_phase_address));
        if (fabric_checks_on && !ahb_hresp && !data_phase_write && $isunknown(ahb_hrdata))
          fail("ahb_hrdata unknown on an OKAY read");
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        data_phase         = 1;
        data_phase_early   = fabric_rst_history[0];
        data_phase_write   = ahb_hwrite;
        data_phase_address = ahb_haddr;
        ahb_taken_cycle    = fabric_cycle;
        ahb_taken_time     = $realtime;
        ahb_taken_count++;
      end
    end

    fabric_sync = {fabric_sync[0], fabric_rst_n};
    if (fabric_sync == 2'b11 && fabric_rst_history[0])
      fabric_reset_exit_time = $realtime;
  end

  always @(negedge fabric_clk)
    hready_from_dut = data_phase;

  // ============================================================================
  // AHB master
  // ============================================================================

  // One process drives every transfer and judges its answer, so that the
  // protocol and check code exists once. A posted command starts at the next
  // falling edge of fabric_clk. A fabric reset while it waits ends it with
  // reply_aborted set.
  localparam int COMMAND_RAW          = 0;
  localparam int COMMAND_WRITE        = 1;
  localparam int COMMAND_READ         = 2;
  localparam int COMMAND_EXPECT       = 3;
  localparam int COMMAND_ERROR        = 4;
  localparam int COMMAND_RECORD_WRITE = 5;
  localparam int COMMAND_RECORD_READ  = 6;

  bit          request_pending;
  int          request_kind;
  bit          request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic [63:0] request_expected;
  logic [2:0]  request_size;
  bit          request_compare;
  string       request_what;
  logic [63:0] reply_data;
  bit          reply_error;
  bit          reply_aborted;

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    int record;
    if (address >= ADDR_USER && address < ADDR_USER + 16'h0400) begin
      record = (int'(address) - int'(ADDR_USER)) >> 3;
      if (address[2])
        user_shadow[record] = {data, staging_shadow};
      else
        staging_shadow = data;
    end else if (address >= ADDR_FINGER && address < ADDR_FINGER + 16'h4000) begin
      record = (int'(address) - int'(ADDR_FINGER)) >> 3;
      if (address[2])
        finger_shadow[record] = {data, staging_shadow};
      else
        staging_shadow = data;
    end
  endfunction

  initial begin
    request_pending  = 0;
    request_kind     = COMMAND_RAW;
    request_write    = 0;
    request_address  = '0;
    request_data     = '0;
    request_expected = '0;
    request_size     = 3'd2;
    request_compare  = 0;
    request_what     = "";
    reply_data       = '0;
    reply_error      = 0;
    reply_aborted    = 0;
    forever begin
      @(negedge fabric_clk);
      if (request_pending) begin
        int    steps;
        int    resets;
        string name;

        steps         = request_kind >= COMMAND_RECORD_WRITE ? 2 : 1;
        resets        = fabric_reset_events;
        name          = request_what;
        reply_error   = 0;
        reply_aborted = 0;
        for (int step = 0; step < steps && !reply_aborted; step++) begin
          logic [15:0] address;
          int          taken;
          int          done;
          int          waited;

          address    = request_address + 16'(4 * step);
          taken      = ahb_taken_count;
          done       = ahb_done_count;
          waited     = 0;
          ahb_hsel   = 1;
          ahb_htrans = 2'b10;
          ahb_haddr  = address;
          ahb_hwrite = request_write;
          ahb_hsize  = request_size;
          while (ahb_taken_count == taken && fabric_reset_events == resets) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > 400)
              fail($sformatf("AHB address phase at %h never taken", address));
          end
          ahb_htrans = 2'b00;
          ahb_hwdata = request_data[32 * step +: 32];
          while (ahb_done_count == done && fabric_reset_events == resets) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > 400)
              fail($sformatf("AHB transfer at %h never completed", address));
          end
          ahb_hwdata    = $urandom;
          reply_aborted = fabric_reset_events != resets;
          if (reply_aborted) begin
            ahb_hsel = 0;
          end else begin
            reply_error |= ahb_done_error;
            reply_data[32 * step +: 32] = ahb_done_rdata;
            if (request_kind != COMMAND_RAW && request_kind != COMMAND_ERROR && ahb_done_error)
              fail($sformatf("%s: %s of %h answered ERROR", name, request_write ? "write" : "read", address));
            if (request_write && !ahb_done_error)
              shadow_write(address, request_data[32 * step +: 32]);
          end
        end

        if (request_kind != COMMAND_RAW && reply_aborted)
          fail($sformatf("%s: transfer at %h cut by a fabric reset", name, request_address));
        if (request_kind == COMMAND_ERROR && !reply_error)
          fail($sformatf("%s at %h (size %0d) answered OKAY, expected ERROR", name, request_address, request_size));
        if (request_compare && steps == 1 && reply_data[31:0] !== request_expected[31:0])
          fail($sformatf("%s: read %h from %h, expected %h", name, reply_data[31:0], request_address,
                         request_expected[31:0]));
        if (request_compare && steps == 2 && reply_data !== request_expected)
          fail($sformatf("%s: record at %h reads %h, expected %h", name, request_address, reply_data,
                         request_expected));
        request_pending = 0;
      end
    end
  end

  task automatic ahb_command(input int kind, input bit write, input logic [15:0] address,
                             input logic [63:0] data, input logic [2:0] size,
                             input bit compare, input logic [63:0] expected, input string what);
    request_kind     = kind;
    request_write    = write;
    request_address  = address;
    request_data     = data;
    request_size     = size;
    request_compare  = compare;
    request_expected = expected;
    request_what     = what;
    request_pending  = 1;
    wait (!request_pending);
  endtask

  // Starts a transfer without waiting for it
  task automatic ahb_post(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    request_kind     = COMMAND_RAW;
    request_write    = write;
    request_address  = address;
    request_data     = {32'h0, wdata};
    request_size     = 3'd2;
    request_compare  = 0;
    request_what     = "";
    request_pending  = 1;
  endtask

  task automatic ahb_wait(output logic [31:0] rdata, output bit error, output bit aborted);
    wait (!request_pending);
    rdata   = reply_data[31:0];
    error   = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    ahb_command(COMMAND_WRITE, 1, address, {32'h0, data}, 3'd2, 0, '0, "register write");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_command(COMMAND_READ, 0, address, '0, 3'd2, 0, '0, "register read");
    data = reply_data[31:0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    ahb_command(COMMAND_READ, 0, address, '0, 3'd2, 1, {32'h0, expected}, what);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    ahb_command(COMMAND_ERROR, write, address, '1, size, 0, '0, what);
  endtask

  task automatic record_write(input logic [15:0] address, input logic [63:0] value);
    ahb_command(COMMAND_RECORD_WRITE, 1, address, value, 3'd2, 0, '0, "record write");
  endtask

  task automatic record_read(input logic [15:0] address, output logic [63:0] value);
    ahb_command(COMMAND_RECORD_READ, 0, address, '0, 3'd2, 0, '0, "record read");
    value = reply_data;
  endtask

  task automatic record_expect(input logic [15:0] address, input logic [63:0] expected, input string what);
    ahb_command(COMMAND_RECORD_READ, 0, address, '0, 3'd2, 1, expected, what);
  endtask

  // ============================================================================
  // Records and code states
  // ============================================================================

  function automatic logic [15:0] user_address(input int user);
    return ADDR_USER + 16'(8 * user);
  endfunction

  function automatic logic [15:0] finger_address(input int user, input int finger);
    return ADDR_FINGER + 16'(8 * (16 * user + finger));
  endfunction

  function automatic logic [63:0] user_record(input int sf, input int position, input int pilot,
                                              input logic [24:0] x, input logic [24:0] y);
    return {y, x, 3'(pilot), 8'(position), 3'(sf)};
  endfunction

  function automatic logic [63:0] finger_record(input bit active, input bit antenna, input int delay,
                                                input logic [15:0] wi, input logic [15:0] wq,
                                                input logic [18:0] acc);
    return {acc, wq, wi, 11'(delay), antenna, active};
  endfunction

  function automatic logic [24:0] x_step(input logic [24:0] x, input int chips);
    for (int i = 0; i < chips; i++)
      x = {x[0] ^ x[3], x[24:1]};
    return x;
  endfunction

  function automatic logic [24:0] y_step(input logic [24:0] y, input int chips);
    for (int i = 0; i < chips; i++)
      y = {y[0] ^ y[1] ^ y[2] ^ y[3], y[24:1]};
    return y;
  endfunction

  function automatic logic [24:0] x_back(input logic [24:0] x, input int chips);
    for (int i = 0; i < chips; i++)
      x = {x[23:0], x[24] ^ x[2]};
    return x;
  endfunction

  // User write-back after one batch
  function automatic logic [63:0] user_after_batch(input logic [63:0] record);
    int          position = int'(record[10:3]);
    logic [24:0] x        = record[38:14];
    logic [24:0] y        = record[63:39];
    if (position < 149) begin
      x = x_step(x, 256);
      y = y_step(y, 256);
      position++;
    end else begin
      x = x_back(x, 38144);
      y = '1;
      position = 0;
    end
    return {y, x, record[13:11], 8'(position), record[2:0]};
  endfunction

  // Finger write-back after one pilot batch of zero chips: every sum is zero,
  // so the weight moves a quarter of the way to zero and nothing else changes.
  function automatic logic [63:0] finger_after_zero_pilot(input logic [63:0] record);
    logic signed [17:0] wi = 18'(signed'(record[28:13]));
    logic signed [17:0] wq = 18'(signed'(record[44:29]));
    wi = wi + ((-wi) >>> 2);
    wq = wq + ((-wq) >>> 2);
    return {record[63:45], wq[15:0], wi[15:0], record[12:0]};
  endfunction

  // ============================================================================
  // Common steps
  // ============================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic wait_chips(input int count);
    while (chips_accepted < count)
      @(negedge core_clk);
  endtask

  task automatic wait_packets(input int count);
    while (packets_received < count)
      @(negedge core_clk);
  endtask

  // Both ports low from time zero, held for 20 cycles of each clock
  task automatic power_up();
    fork
      begin
        core_cycles(4);
        core_checks_on = 1;
        core_cycles(16);
        core_rst_n = 1;
      end
      begin
        fabric_cycles(4);
        fabric_checks_on = 1;
        fabric_cycles(16);
        fabric_rst_n = 1;
      end
    join
    wait_core_side_ready();
  endtask

  // The AHB side sees the core leave reset two to three fabric cycles late
  task automatic wait_core_side_ready();
    while (!core_running())
      @(negedge core_clk);
    fabric_cycles(5);
  endtask

  // Core reset between two parts of a run. The tables are cleared, so the
  // bench copies and packet tracking start afresh.
  task automatic restart_core();
    feed_limit = 0;
    core_rst_n = 0;
    while (!core_in_reset())
      @(negedge core_clk);
    core_cycles(20);
    core_rst_n = 1;
    wait_core_side_ready();

    for (int u = 0; u < 128; u++)
      user_shadow[u] = '0;
    for (int r = 0; r < 2048; r++)
      finger_shadow[r] = '0;
    replay_mode      = 0;
    tick_skip        = 0;
    packet_zero_data = 0;
    sym_ready_mode   = 1;
    arm_packets();
  endtask

  task automatic start_feed(input int source, input int limit, input int burst, input int gap);
    chip_source = source;
    feed_burst  = burst;
    feed_gap    = gap;
    feed_limit  = limit;
  endtask

  // Ends the run once every armed user has sent the same number of packets
  // and nothing more leaves for a while.
  task automatic expect_batches(input int batches, input int quiet_cycles);
    wait_packets(batches * active_users());
    while (core_cycle < last_packet_cycle + longint'(quiet_cycles))
      @(negedge core_clk);
    if (packets_received != batches * active_users())
      fail($sformatf("%0d packets, expected %0d", packets_received, batches * active_users()));
    for (int u = 0; u < 128; u++)
      if (user_active[u] && user_packets[u] != batches)
        fail($sformatf("user %0d sent %0d packets, expected %0d", u, user_packets[u], batches));
  endtask

  task automatic finish_pass();
    int stale = 0;
    foreach (log_stale[i])
      stale += log_stale[i];
    if (in_packet)
      fail("packet left unfinished at the end of the run");
    @(negedge core_clk);
    $display("run %s: %0d packets since the last arm, %0d stale, %0d chips since reset, %0d core cycles",
             test_name, packets_received, stale, chips_accepted, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ============================================================================
  // Scenario files
  // ============================================================================

  logic [15:0] setup_address [$];
  logic [31:0] setup_data [$];
  longint      plan [5];
  logic [15:0] record_address [$];
  logic [63:0] record_value [$];

  function automatic int open_case(input string scenario, input string file);
    string path = {"tests/cases/", scenario, "/", file};
    int    fd   = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
    return fd;
  endfunction

  function automatic string next_line(input int fd, input string path);
    string line;
    if ($fgets(line, fd) == 0)
      fail({"unexpected end of ", path});
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    return line;
  endfunction

  function automatic void expect_end(input int fd, input string path);
    string line;
    while ($fgets(line, fd) != 0)
      if (line != "\n" && line != "")
        fail({"extra line in ", path, ": ", line});
    $fclose(fd);
  endfunction

  function automatic void load_scenario(input string scenario);
    int          fd;
    string       line;
    string       path;
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] word;
    logic [127:0] chip;
    int          count;
    int          words;

    path = {scenario, "/setup.hex"};
    fd   = open_case(scenario, "setup.hex");
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "")
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2 || line.len() < 13)
        fail({"bad line in ", path, ": ", line});
      setup_address.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(fd);

    path = {scenario, "/plan.hex"};
    fd   = open_case(scenario, "plan.hex");
    for (int i = 0; i < 5; i++)
      if ($sscanf(next_line(fd, path), "%h", plan[i]) != 1)
        fail({"bad line in ", path});
    expect_end(fd, path);

    path = {scenario, "/chips.hex"};
    fd   = open_case(scenario, "chips.hex");
    for (longint i = 0; i < plan[0]; i++) begin
      line = next_line(fd, path);
      if (line.len() != 32 || $sscanf(line, "%h", chip) != 1)
        fail({"bad line in ", path, ": ", line});
      file_chips.push_back(chip);
    end
    expect_end(fd, path);

    path = {scenario, "/packets.hex"};
    fd   = open_case(scenario, "packets.hex");
    if ($sscanf(next_line(fd, path), "%h", count) != 1)
      fail({"bad count in ", path});
    for (int p = 0; p < count; p++) begin
      if ($sscanf(next_line(fd, path), "%h %h", address, words) != 2 || words < 1 || words > 16)
        fail({"bad packet header in ", path});
      if (expected_index.exists(int'(address[14:0])))
        fail($sformatf("%s lists sym_tuser %h twice", path, address));
      expected_index[int'(address[14:0])] = p;
      expected_tuser.push_back(address);
      expected_count.push_back(words);
      expected_offset.push_back(expected_words.size());
      expected_seen.push_back(0);
      for (int i = 0; i < words; i++) begin
        line = next_line(fd, path);
        if (line.len() != 16 || $sscanf(line, "%h", word) != 1)
          fail({"bad word in ", path, ": ", line});
        expected_words.push_back(word);
      end
    end
    expect_end(fd, path);

    path = {scenario, "/records.hex"};
    fd   = open_case(scenario, "records.hex");
    if ($sscanf(next_line(fd, path), "%h", count) != 1)
      fail({"bad count in ", path});
    for (int r = 0; r < count; r++) begin
      if ($sscanf(next_line(fd, path), "%h %h", address, word) != 2)
        fail({"bad record line in ", path});
      record_address.push_back(address);
      record_value.push_back(word);
    end
    expect_end(fd, path);
  endfunction

  // ============================================================================
  // Scenario replay
  // ============================================================================

  task automatic replay(input string scenario, input int ready_percent, input bit check_irq, input bit print_figure);
    logic [63:0] value;
    int          batches;
    int          figure_batch;

    load_scenario(scenario);
    batches      = int'(plan[3]);
    figure_batch = int'(plan[4]);
    watchdog_limit = 200000 + plan[1] + (plan[0] - plan[1]) * plan[2] + 100000 * batches;

    power_up();
    foreach (setup_address[i])
      reg_write(setup_address[i], setup_data[i]);
    if (check_irq)
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
    arm_packets();
    replay_mode = 1;
    if (ready_percent < 100) begin
      sym_ready_mode    = 2;
      sym_ready_percent = ready_percent;
    end

    start_feed(SOURCE_FILE, int'(plan[0]), int'(plan[1]), int'(plan[2]));
    wait_chips(int'(plan[0]));
    expect_batches(batches, 400);
    foreach (expected_seen[i])
      if (!expected_seen[i])
        fail($sformatf("packet %h of the scenario never arrived", expected_tuser[i]));

    foreach (record_address[i]) begin
      record_read(record_address[i], value);
      if (value !== record_value[i])
        fail($sformatf("record at %h reads %h, expected %h", record_address[i], value, record_value[i]));
    end

    if (check_irq) begin
      irq_wait_high("irq on BATCH_DONE");
      reg_write(ADDR_STATUS, 32'h8);
      irq_expect(0, "irq after clearing BATCH_DONE");
    end

    if (print_figure) begin
      if (!tick_cycle.exists(figure_batch) || !batch_last_cycle.exists(figure_batch))
        fail($sformatf("batch %0d of the figure did not run", figure_batch));
      $display("FIGURE batch_cycles %0d", batch_last_cycle[figure_batch] - tick_cycle[figure_batch]);
    end
  endtask

  // ============================================================================
  // Run: init
  // ============================================================================

  task automatic run_init();
    logic [31:0] data;
    logic [63:0] value;
    real         clear_end;
    int          cleared_users [6] = '{0, 1, 63, 64, 126, 127};
    logic [31:0] patterns [4]      = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
    logic [15:0] unmapped [14]     = '{16'h0028, 16'h003C, 16'h0100, 16'h0420, 16'h0FFC, 16'h1400, 16'h2000,
                                       16'h3000, 16'h3FFC, 16'h8000, 16'h9000, 16'hC004, 16'hC008, 16'hFFFC};

    watchdog_limit = 40000;
    power_up();
    clear_end = core_reset_exit_time + CLEAR_CYCLES * core_period;

    // Reset values, read during the table clear
    reg_read(ADDR_STATUS, data);
    if ($realtime < clear_end - 4 * core_period && data !== 32'h0)
      fail($sformatf("STATUS %h during the table clear, expected 0", data));
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, "RUN written during the table clear");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    if ($realtime > clear_end - 4 * core_period)
      fail("register reads too slow to land inside the table clear");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(ADDR_TAGS, 32'h0, "TAGS reset value");
    reg_expect(ADDR_TRACKING, 32'h0, "TRACKING reset value");
    reg_expect(ADDR_PILOT, 32'h0, "PILOT reset value");
    reg_read(ADDR_BANKS, data);
    if (data[3:0] !== 4'h0)
      fail($sformatf("BANKS %h after reset, no bank may be valid", data));
    reg_expect(ADDR_BATCH, 32'h0, "BATCH reset value");
    reg_expect(ADDR_START, 32'h0, "START reset value");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // A table read waits for the clear
    record_read(finger_address(127, 15), value);
    if ($realtime < clear_end)
      fail("table read completed before the table clear ended");
    if (value !== '0)
      fail($sformatf("finger record 2047 reads %h after the clear", value));

    // INIT_DONE and the cleared tables
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after the table clear");
    foreach (cleared_users[i]) begin
      int user = cleared_users[i];
      record_expect(user_address(user), '0, "user record after the clear");
      record_expect(finger_address(user, (user * 5) % 16), '0, "finger record after the clear");
    end

    // Access types of every register
    foreach (patterns[i]) begin
      logic [31:0] pattern = patterns[i];
      reg_write(ADDR_ID, pattern);
      reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
      reg_write(ADDR_IRQ_ENABLE, pattern);
      reg_expect(ADDR_IRQ_ENABLE, pattern & 32'h0000_000A, "IRQ_ENABLE");
      reg_write(ADDR_TRACKING, pattern);
      reg_expect(ADDR_TRACKING, pattern & 32'h0003_FFFF, "TRACKING");
      reg_write(ADDR_PILOT, pattern);
      reg_expect(ADDR_PILOT, pattern & 32'h0000_03FF, "PILOT");
      reg_write(ADDR_START, pattern);
      reg_expect(ADDR_START, pattern & 32'h0000_00FF, "START");
      reg_write(ADDR_BATCH, pattern);
      reg_expect(ADDR_BATCH, 32'h0, "BATCH is read-only");
      reg_write(ADDR_STATUS, pattern);
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write with nothing set");
      reg_write(ADDR_TAGS, pattern);
      reg_expect(ADDR_TAGS, 32'h0, "TAGS after a write with nothing set");
      reg_write(ADDR_BANKS, pattern);
      reg_read(ADDR_BANKS, data);
      if (data[3:0] !== 4'h0 || data[31:20] !== '0 || data[7:4] !== '0)
        fail($sformatf("BANKS %h after a write, it is read-only", data));
      reg_write(ADDR_CONTROL, pattern);
      reg_expect(ADDR_CONTROL, pattern & 32'h1, "CONTROL");
    end
    irq_expect(0, "irq with no status bit set");

    // Distinct values, so that no register aliases another
    reg_write(ADDR_TRACKING, 32'h0002_D2B4);
    reg_write(ADDR_PILOT, 32'h0000_0169);
    reg_write(ADDR_START, 32'h0000_00C3);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0002);
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_ID, ID_VALUE, "ID among distinct values");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL among distinct values");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS among distinct values");
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE among distinct values");
    reg_expect(ADDR_TAGS, 32'h0, "TAGS among distinct values");
    reg_expect(ADDR_TRACKING, 32'h0002_D2B4, "TRACKING among distinct values");
    reg_expect(ADDR_PILOT, 32'h0000_0169, "PILOT among distinct values");
    reg_expect(ADDR_START, 32'h0000_00C3, "START among distinct values");
    reg_expect(ADDR_BATCH, 32'h0, "BATCH among distinct values");
    reg_read(ADDR_BANKS, data);
    if (data[3:0] !== 4'h0)
      fail($sformatf("BANKS %h among distinct values", data));
    reg_write(ADDR_TRACKING, 32'h0);
    reg_write(ADDR_PILOT, 32'h0);
    reg_write(ADDR_START, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_CONTROL, 32'h0);

    // Ignored address phases
    ignored_phases();

    // ERROR cases leave state alone
    reg_write(ADDR_TRACKING, 32'h0001_2345);
    expect_error(1, ADDR_TRACKING, 3'd1, "halfword write");
    expect_error(1, ADDR_TRACKING, 3'd0, "byte write");
    expect_error(1, ADDR_TRACKING, 3'd3, "doubleword write");
    expect_error(1, ADDR_TRACKING, 3'd6, "size 6 write");
    expect_error(0, ADDR_TRACKING, 3'd4, "size 4 read");
    expect_error(0, ADDR_TRACKING, 3'd1, "halfword read");
    expect_error(1, ADDR_TRACKING + 16'd1, 3'd2, "unaligned write");
    expect_error(1, ADDR_TRACKING + 16'd2, 3'd2, "unaligned write");
    expect_error(0, ADDR_PILOT + 16'd3, 3'd2, "unaligned read");
    expect_error(1, user_address(3) + 16'd2, 3'd2, "unaligned record write");
    foreach (unmapped[i]) begin
      logic [15:0] address = unmapped[i];
      expect_error(1, address, 3'd2, "unmapped write");
      expect_error(0, address, 3'd2, "unmapped read");
    end
    reg_expect(ADDR_TRACKING, 32'h0001_2345, "TRACKING after refused writes");
    record_expect(user_address(3), '0, "user record after a refused write");

    // Record staging and holding registers
    record_write(finger_address(5, 2), 64'h0123_4567_89AB_CDEF);
    reg_write(finger_address(6, 3), 32'h1357_9BDF);
    record_expect(finger_address(6, 3), '0, "finger record after a low-half write only");
    record_expect(finger_address(5, 2), 64'h0123_4567_89AB_CDEF, "finger record");
    reg_write(finger_address(6, 3) + 16'd4, 32'h0246_8ACE);
    record_expect(finger_address(6, 3), 64'h0246_8ACE_1357_9BDF, "finger record from the staging register");
    reg_write(finger_address(7, 9), 32'hFEED_F00D);
    reg_write(finger_address(7, 10) + 16'd4, 32'h0BAD_CAFE);
    record_expect(finger_address(7, 10), 64'h0BAD_CAFE_FEED_F00D, "high-half write takes the last low half");
    reg_read(finger_address(5, 2), data);
    reg_read(finger_address(6, 3), data);
    reg_expect(finger_address(5, 2) + 16'd4, 32'h0246_8ACE, "high half of the record read last");
    record_write(user_address(77), 64'h8000_0000_0000_0000);
    record_expect(user_address(77), 64'h8000_0000_0000_0000, "user record");
    for (int bit_index = 0; bit_index < 64; bit_index += 9)
      begin
        record_write(user_address(bit_index), 64'h1 << bit_index);
        record_write(finger_address(bit_index, bit_index % 16), ~(64'h1 << bit_index));
      end
    for (int bit_index = 0; bit_index < 64; bit_index += 9)
      begin
        record_expect(user_address(bit_index), 64'h1 << bit_index, "user record bit");
        record_expect(finger_address(bit_index, bit_index % 16), ~(64'h1 << bit_index), "finger record bit");
        record_write(user_address(bit_index), '0);
        record_write(finger_address(bit_index, bit_index % 16), '0);
      end
    record_write(finger_address(5, 2), '0);
    record_write(finger_address(6, 3), '0);
    record_write(finger_address(7, 10), '0);
    record_write(user_address(77), '0);
    reg_write(ADDR_TAGS, 32'h0000_000F);
    reg_expect(ADDR_TAGS, 32'h0, "TAGS after clearing every bank");

    // Tags: set by an active finger write, cleared by writing one
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0] record = finger_record(1, bank[1], 2 * bank + bank[0] + 100, 16'h0, 16'h0, 19'h0);
      reg_write(finger_address(20 + bank, 0), record[31:0]);
      reg_expect(ADDR_TAGS, 32'(4'hF >> (4 - bank)), "TAGS after a low-half write");
      reg_write(finger_address(20 + bank, 0) + 16'd4, 32'h0);
      reg_expect(ADDR_TAGS, 32'(4'hF >> (3 - bank)), "TAGS after active finger writes");
    end
    reg_write(ADDR_TAGS, 32'h0000_0005);
    reg_expect(ADDR_TAGS, 32'h0000_000A, "TAGS after clearing banks 0 and 2");
    reg_write(ADDR_TAGS, 32'h0000_0002);
    reg_expect(ADDR_TAGS, 32'h0000_0008, "TAGS after clearing bank 1");
    reg_write(ADDR_TAGS, 32'h0000_0008);
    reg_expect(ADDR_TAGS, 32'h0, "TAGS after clearing bank 3");
    for (int bank = 0; bank < 4; bank++)
      record_write(finger_address(20 + bank, 0), '0);
    reg_expect(ADDR_TAGS, 32'h0, "TAGS after inactive finger writes");

    init_batches();
  endtask

  task automatic irq_expect(input bit level, input string what);
    fabric_cycles(6);
    if (irq !== level)
      fail($sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  // The batch ends once the scheduler has passed every user, which can be
  // some time after the last packet has left.
  task automatic irq_wait_high(input string what);
    int waited = 0;
    while (irq !== 1'b1) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("%s: irq still low after 400 fabric cycles", what));
    end
  endtask

  // Address phases that must not start a transfer: hsel low, htrans IDLE or
  // BUSY, and hready held low by another subordinate.
  task automatic ignored_phases();
    int taken;
    int done;

    @(negedge fabric_clk);
    taken      = ahb_taken_count;
    done       = ahb_done_count;
    ahb_hsel   = 0;
    ahb_htrans = 2'b10;
    ahb_haddr  = ADDR_PILOT;
    ahb_hwrite = 1;
    ahb_hsize  = 3'd2;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_0155;
    ahb_hsel   = 1;
    ahb_htrans = 2'b01;
    @(negedge fabric_clk);
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    if (ahb_taken_count != taken)
      fail("bench took an address phase with hsel low or htrans not NONSEQ");

    hready_hold_low = 1;
    ahb_htrans      = 2'b10;
    ahb_haddr       = ADDR_TRACKING;
    fabric_cycles(3);
    hready_hold_low = 0;
    @(negedge fabric_clk);
    if (ahb_taken_count != taken + 1)
      fail("bench lost the address phase held over hready low");
    ahb_htrans = 2'b00;
    ahb_hsel   = 0;
    ahb_hwdata = 32'h0000_0123;
    while (ahb_done_count == done)
      @(negedge fabric_clk);
    if (ahb_done_error)
      fail("write after an hready wait answered ERROR");
    reg_expect(ADDR_PILOT, 32'h0, "PILOT after ignored address phases");
    reg_expect(ADDR_TRACKING, 32'h0000_0123, "TRACKING written once hready rose");
  endtask

  // RUN, BATCH_DONE, TICK_LOST and the interrupt
  task automatic init_batches();
    logic [31:0] data;

    record_write(user_address(9), user_record(7, 5, 0, 25'h000_1234, '1));
    record_write(user_address(40), user_record(3, 70, 2, 25'h100_0000, 25'h1AB_CDEF));
    arm_packets();
    packet_zero_data = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_CONTROL, 32'h1);

    // Batch 0
    start_feed(SOURCE_RANDOM, 900, 900, 1);
    wait_chips(900);
    wait_packets(2);
    reg_read(ADDR_BANKS, data);
    if (data[19:8] !== 12'd224 || data[3:0] !== 4'h0)
      fail($sformatf("BANKS %h after 900 chips with no tag, expected newest word 224", data));
    irq_wait_high("irq on BATCH_DONE");
    reg_expect(ADDR_STATUS, 32'h9, "STATUS after batch 0");
    reg_expect(ADDR_BATCH, 32'h0000_0001, "BATCH after batch 0, the first to start");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h9, "STATUS after clearing TICK_LOST only");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    irq_expect(0, "irq with BATCH_DONE masked");
    reg_write(ADDR_IRQ_ENABLE, 32'hA);
    irq_expect(1, "irq with BATCH_DONE enabled again");
    reg_write(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing BATCH_DONE");
    irq_expect(0, "irq after clearing BATCH_DONE");

    // Batch 1 held by the decoder: batch 2 queued, batch 3 lost
    sym_ready_mode = 0;
    start_feed(SOURCE_RANDOM, 1540, 1540, 1);
    wait_chips(1540);
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS with a tick lost");
    irq_expect(1, "irq on TICK_LOST");
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    irq_expect(0, "irq with TICK_LOST masked");
    sym_ready_mode = 1;
    wait_packets(6);
    core_cycles(600);
    if (packets_received != 6)
      fail($sformatf("%0d packets after batches 0 to 2, a lost tick must not run", packets_received));
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after batches 1 and 2");
    reg_expect(ADDR_BATCH, 32'h0000_8003, "BATCH after the queued batch 2");
    reg_write(ADDR_STATUS, 32'hA);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing both bits");
    irq_expect(0, "irq after clearing both bits");

    // A tick with RUN clear is ignored
    reg_write(ADDR_CONTROL, 32'h0);
    start_feed(SOURCE_RANDOM, 1800, 1800, 1);
    wait_chips(1800);
    core_cycles(400);
    if (packets_received != 6)
      fail("batch ran with RUN clear");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after an ignored tick");

    // RUN set again. The fourth batch to run starts at tick 5, because
    // tick 3 was lost and tick 4 ignored.
    reg_write(ADDR_CONTROL, 32'h1);
    tick_skip = 2;
    start_feed(SOURCE_RANDOM, 2060, 2060, 1);
    wait_chips(2060);
    expect_batches(4, 300);
    reg_expect(ADDR_BATCH, 32'h0001_4004, "BATCH after four batch starts from six ticks");
  endtask

  // ============================================================================
  // Run: core_reset
  // ============================================================================

  task automatic setup_zero_users();
    reg_write(ADDR_PILOT, 32'h0000_02C5);
    reg_write(ADDR_TRACKING, 32'h0000_1000);
    for (int user = 0; user < 6; user++) begin
      record_write(user_address(user * 7), user_record(1 + user, 10 * user + 3, user % 8, 25'h0ABC + 25'(user), '1));
      for (int finger = 0; finger < 3; finger++)
        record_write(finger_address(user * 7, finger * 5),
                     finger_record(1, finger[0], 64 * user + 32 * finger + 9, 16'h1000, 16'hF000, 19'h00100));
    end
  endtask

  // No write-back of a batch cut by the reset may land after the clear
  task automatic check_cleared_setup(input string what);
    for (int user = 0; user < 6; user++) begin
      record_expect(user_address(user * 7), '0, {"user record ", what});
      for (int finger = 0; finger < 3; finger++)
        record_expect(finger_address(user * 7, finger * 5), '0, {"finger record ", what});
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [63:0] value;
    bit          error;
    bit          aborted;
    real         clear_end;

    watchdog_limit = 30000;
    thru_percent   = 100;
    power_up();
    setup_zero_users();
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data  = 1;
    sym_ready_mode    = 2;
    sym_ready_percent = 40;

    // Batch 0 done, batch 1 held with batch 2 queued and batch 3 lost
    start_feed(SOURCE_ZERO, 1600, 1600, 1);
    wait_packets(6);
    irq_wait_high("irq on BATCH_DONE");
    wait_chips(1024);
    sym_ready_mode = 0;
    wait_chips(1540);
    reg_expect(ADDR_STATUS, 32'hB, "STATUS before core reset");
    sym_ready_mode = 2;
    while (!(in_packet && packet_words.size() < 8 && user_sf[packet_tuser[14:8]] == 1))
      @(negedge core_clk);

    // Reset in mid-packet with a record read in flight. The held chip
    // becomes chip 0 after the reset and the feed then pauses.
    feed_limit = 1;
    fork
      begin
        logic [31:0] rdata;
        bit          read_error;
        bit          read_aborted;
        ahb_post(0, user_address(7), '0);
        ahb_wait(rdata, read_error, read_aborted);
      end
      core_rst_n = 0;
    join
    while (!core_in_reset())
      @(negedge core_clk);
    fabric_cycles(5);
    for (int i = 0; i < 2; i++) begin
      expect_error(0, ADDR_ID, 3'd2, "read during core reset");
      expect_error(1, ADDR_CONTROL, 3'd2, "write during core reset");
    end
    expect_error(0, user_address(7), 3'd2, "record read during core reset");

    // Access in the first fabric cycle after the core leaves reset
    release_core_reset_aligned(error);
    if (!error)
      fail("access in the first fabric cycle after core reset answered OKAY, expected ERROR");
    for (int u = 0; u < 128; u++)
      user_shadow[u] = '0;
    for (int r = 0; r < 2048; r++)
      finger_shadow[r] = '0;
    arm_packets();
    clear_end = core_reset_exit_time + CLEAR_CYCLES * core_period;

    // Registers complete at once, tables after the clear
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h right after core reset, expected 0", data));
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    reg_expect(ADDR_TAGS, 32'h0, "TAGS after core reset");
    if ($realtime > clear_end - 4 * core_period)
      fail("register reads after core reset too slow to land inside the table clear");
    record_read(user_address(7), value);
    if ($realtime < clear_end)
      fail("table read after core reset completed before the table clear ended");
    if (value !== '0)
      fail($sformatf("user record 7 reads %h after core reset", value));
    check_cleared_setup("after core reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after the table clear");
    reg_expect(ADDR_TRACKING, 32'h0, "TRACKING after core reset");
    reg_expect(ADDR_PILOT, 32'h0, "PILOT after core reset");
    irq_expect(0, "irq after core reset");

    // Traffic again, with the chip count restarted
    record_write(user_address(100), user_record(4, 148, 1, 25'h0001, 25'h1FF_FFFF));
    record_write(user_address(101), user_record(7, 0, 0, 25'h1000, 25'h1FF_FFFF));
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    sym_ready_mode    = 2;
    sym_ready_percent = 70;
    start_feed(SOURCE_ZERO, 1030, 1030, 1);
    wait_chips(1030);
    expect_batches(2, 300);
    check_cleared_setup("after batches that followed core reset");
    reg_read(ADDR_BANKS, data);
    if (data[19:8] !== 12'd256)
      fail($sformatf("BANKS newest word %0d after 1,030 chips since reset, expected 256", data[19:8]));

    // Table writes at the top addresses as soon as the AHB side answers
    feed_limit = 0;
    reg_write(ADDR_START, 32'h0000_005A);
    record_write_after_core_reset(user_address(127), 64'hC3A5_0F1E_2D3C_4B5E, 0, error);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a record write held by the table clear");
    record_expect(user_address(127), 64'hC3A5_0F1E_2D3C_4B5E, "user record 127 written right after core reset");
    record_write_after_core_reset(finger_address(127, 15), 64'h8765_4321_0FED_CBA9, 0, error);
    record_expect(finger_address(127, 15), 64'h8765_4321_0FED_CBA9, "finger record 2047 written right after core reset");
    record_expect(user_address(127), '0, "user record 127 cleared by the next core reset");

    // Core reset while the write waits for the table clear
    record_write_after_core_reset(user_address(127), 64'h1111_2222_3333_4445, 1, error);
    record_expect(user_address(127), '0, "user record 127 after its write was cut by a core reset");

    // BATCH and START after core resets that followed batches
    reg_expect(ADDR_BATCH, 32'h0, "BATCH after core reset");
    reg_expect(ADDR_START, 32'h0, "START after core reset");
  endtask

  // Releases a fresh core reset and writes one record at once, retrying the
  // low half until the AHB side stops answering ERROR. The high half must then
  // wait for the table clear and end OKAY, or with cut set, a second core reset
  // is asserted while it waits and it must end with ERROR.
  task automatic record_write_after_core_reset(input logic [15:0] address, input logic [63:0] value,
                                               input bit cut, output bit error);
    logic [31:0] rdata;
    bit          aborted;
    int          tries;
    real         clear_end;

    core_rst_n = 0;
    while (!core_in_reset())
      @(negedge core_clk);
    fabric_cycles(8);
    core_rst_n = 1;

    tries = 0;
    do begin
      ahb_post(1, address, value[31:0]);
      ahb_wait(rdata, error, aborted);
      tries++;
      if (tries > 10)
        fail($sformatf("low half at %h still answered ERROR 10 transfers after core reset", address));
    end while (error);
    if (tries < 2)
      fail($sformatf("low half at %h answered OKAY at once, so the write did not meet the core reset", address));
    clear_end = core_reset_exit_time + CLEAR_CYCLES * core_period;

    fork
      begin
        ahb_post(1, address + 16'd4, value[63:32]);
        ahb_wait(rdata, error, aborted);
      end
      if (cut) begin
        fabric_cycles(20);
        core_rst_n = 0;
      end
    join
    if (aborted)
      fail($sformatf("record write at %h cut by a fabric reset", address));

    if (cut) begin
      if (!error)
        fail($sformatf("record write at %h answered OKAY although a core reset met it during the table clear",
                       address));
      if (ahb_done_time > clear_end)
        fail($sformatf("record write at %h ended after the table clear it waited for", address));
      while (!core_in_reset())
        @(negedge core_clk);
      fabric_cycles(8);
      core_rst_n = 1;
      wait_core_side_ready();
    end else begin
      if (error)
        fail($sformatf("record write at %h right after core reset answered ERROR", address));
      if (ahb_done_time < clear_end)
        fail($sformatf("record write at %h ended %0.1f ns before the table clear ended", address,
                       clear_end - ahb_done_time));
    end
  endtask

  // Raises core_rst_n so that the core leaves reset while fabric_clk is high,
  // and starts a read at the next falling edge, so that the first fabric
  // edge after the core leaves reset takes its address phase.
  task automatic release_core_reset_aligned(output bit error);
    real         leave;
    real         phase;
    real         taken_after;
    logic [31:0] rdata;
    bit          aborted;
    int          tries = 0;

    forever begin
      @(negedge core_clk);
      leave = $realtime + 1.5 * core_period;
      phase = leave - FABRIC_OFFSET - FABRIC_PERIOD * $floor((leave - FABRIC_OFFSET) / FABRIC_PERIOD);
      if (phase > 0.1 && phase < FABRIC_PERIOD / 2.0 - 0.1)
        break;
      tries++;
      if (tries > 50)
        fail("no aligned release found");
    end
    core_rst_n = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    ahb_post(0, ADDR_ID, '0);
    ahb_wait(rdata, error, aborted);
    taken_after = ahb_taken_time - core_reset_exit_time;
    if (taken_after <= 0.0 || taken_after > FABRIC_PERIOD)
      fail($sformatf("aligned access taken %0.3f ns after the core left reset", taken_after));
  endtask

  // ============================================================================
  // Run: fabric_reset
  // ============================================================================

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [63:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    longint      latency;
    longint      resets_at;

    watchdog_limit = 30000;
    power_up();
    setup_zero_users();
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data  = 1;
    sym_ready_mode    = 2;
    sym_ready_percent = 50;
    start_feed(SOURCE_ZERO, 1270, 1030, 2);
    wait_packets(6);
    irq_wait_high("irq on BATCH_DONE");

    // Latency of a record write
    reg_write(finger_address(90, 3), 32'h1111_2222);
    ahb_post(1, finger_address(90, 3) + 16'd4, 32'h3333_4444);
    ahb_wait(rdata, error, aborted);
    latency = ahb_done_cycle - ahb_taken_cycle;
    if (error || latency < 5)
      fail($sformatf("record write took %0d fabric cycles, too few to cut it with a reset", latency));

    // Reset the fabric side with the next record write in flight
    wait_chips(1030);
    reg_write(finger_address(91, 7), 32'h5555_6666);
    @(negedge fabric_clk);
    fork
      begin
        ahb_post(1, finger_address(91, 7) + 16'd4, 32'h7777_8888);
        ahb_wait(rdata, error, aborted);
      end
      begin
        while (!data_phase)
          @(negedge fabric_clk);
        fabric_cycles(int'(latency) - 5);
        fabric_rst_n = 0;
      end
    join
    if (!aborted)
      fail("record write completed before the fabric reset took effect");
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    fabric_cycles(20);

    // First cycle after the front end leaves reset, the third rising edge
    // after fabric_rst_n rises
    fabric_rst_n = 1;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    ahb_post(0, finger_address(91, 7), '0);
    ahb_wait(data, error, aborted);
    if (ahb_taken_time - fabric_reset_exit_time > FABRIC_PERIOD + 0.01)
      fail("access after fabric reset not taken in the first cycle");
    if (error || aborted)
      fail("access in the first cycle after fabric reset not served");
    if (data !== 32'h5555_6666)
      fail($sformatf("record written across the fabric reset has low half %h", data));
    reg_expect(finger_address(91, 7) + 16'd4, 32'h7777_8888, "record written across the fabric reset");
    record_expect(finger_address(90, 3), 64'h3333_4444_1111_2222, "record written before the fabric reset");
    irq_expect(1, "irq after fabric reset with BATCH_DONE still set");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL kept over a fabric reset");

    feed_gap = 1;
    wait_chips(1270);
    expect_batches(2, 300);

    // The table clear after a core reset holds a record write in the core
    // half for up to 256 core cycles. A fabric reset cuts its transfer, and
    // a write in the first cycle after must wait for that half, then run.
    feed_limit = 0;
    core_rst_n = 0;
    while (!core_in_reset())
      @(negedge core_clk);
    fabric_cycles(5);
    core_rst_n = 1;
    wait_core_side_ready();
    reg_write(user_address(12), 32'h2468_ACE0);
    @(negedge fabric_clk);
    fork
      begin
        ahb_post(1, user_address(12) + 16'd4, 32'h1357_9BDF);
        ahb_wait(rdata, error, aborted);
      end
      begin
        while (!data_phase)
          @(negedge fabric_clk);
        fabric_cycles(10);
        fabric_rst_n = 0;
      end
    join
    if (!aborted)
      fail("record write during the table clear completed before the fabric reset");
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    fabric_cycles(16);
    if ($realtime > core_reset_exit_time + (CLEAR_CYCLES - 40) * core_period)
      fail("fabric reset ended too late to meet the record write still waiting");

    fabric_rst_n = 1;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    ahb_post(1, ADDR_PILOT, 32'h0000_02A5);
    ahb_wait(rdata, error, aborted);
    if (error || aborted)
      fail("write after a fabric reset that cut a waiting record write not served");
    reg_expect(ADDR_PILOT, 32'h0000_02A5, "PILOT written while the cut record write waited");
    record_expect(user_address(12), 64'h1357_9BDF_2468_ACE0, "record write cut on the AHB side by a fabric reset");

    // Transfers in the first cycles after a fabric reset
    reg_write(ADDR_TRACKING, 32'h0000_0100);
    fabric_reset_access(1, 1, 32'h0000_0101, error);
    if (!error)
      fail("write in the first cycle after fabric reset answered OKAY, expected ERROR");
    reg_expect(ADDR_TRACKING, 32'h0000_0100, "TRACKING after a write in the first cycle after fabric reset");
    fabric_reset_access(2, 1, 32'h0000_0102, error);
    if (!error)
      fail("write in the second cycle after fabric reset answered OKAY, expected ERROR");
    reg_expect(ADDR_TRACKING, 32'h0000_0100, "TRACKING after a write in the second cycle after fabric reset");
    fabric_reset_access(3, 1, 32'h0000_0103, error);
    if (error)
      fail("write in the third cycle after fabric reset answered ERROR, expected OKAY");
    reg_expect(ADDR_TRACKING, 32'h0000_0103, "TRACKING after a write in the third cycle after fabric reset");
    fabric_reset_access(6, 1, 32'h0000_0106, error);
    if (error)
      fail("write in the sixth cycle after fabric reset answered ERROR, expected OKAY");
    reg_expect(ADDR_TRACKING, 32'h0000_0106, "TRACKING after a write in the sixth cycle after fabric reset");
    fabric_reset_access(1, 0, 32'h0, error);
    if (!error)
      fail("read in the first cycle after fabric reset answered OKAY, expected ERROR");
    fabric_reset_access(0, 1, 32'h0000_0107, error);
    if (!error)
      fail("write during fabric reset answered OKAY, expected ERROR");
    reg_expect(ADDR_TRACKING, 32'h0000_0106, "TRACKING after a write during fabric reset");

    // Transfers in their data phase when the reset takes hold
    reg_write(ADDR_START, 32'h0000_005A);
    reg_write(ADDR_TRACKING, 32'h0001_2345);
    for (int offset = 0; offset < 4; offset++) begin
      reg_expect(ADDR_START, 32'h0000_005A, "START read before a cut read");
      fabric_reset_cut(0, ADDR_TRACKING, 32'h0, offset, 1, "TRACKING read");
      reg_read(ADDR_TRACKING, data);
      fabric_reset_cut(1, ADDR_TRACKING, data ^ 32'h0000_0F0F, offset, 1, "TRACKING write");
      reg_read(ADDR_TRACKING, value[31:0]);
      if (value[31:0] !== data && value[31:0] !== (data ^ 32'h0000_0F0F))
        fail($sformatf("TRACKING %h after a write cut by fabric reset, expected %h or %h", value[31:0], data,
                       data ^ 32'h0000_0F0F));
      fabric_reset_cut(0, 16'h0028, 32'h0, offset - 2, 0, "unmapped read");
    end
  endtask

  // Drives one transfer with its address phase at rising edge 0 and lowers
  // fabric_rst_n at the falling edge after rising edge fall_edge, so that the
  // front end is in reset from rising edge fall_edge + 2. The response that a
  // rising edge takes is sampled at the falling edge before it, which holds
  // because hreadyout and hresp come from flops alone. A transfer still open
  // once the front end is in reset must end with both ERROR cycles.
  task automatic fabric_reset_cut(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  input int fall_edge, input bit must_cut, input string what);
    string name;
    int    taken;
    bit    ended;
    bit    cut;
    bit    ready_before;
    bit    resp_before;

    name         = $sformatf("%s with fabric_rst_n falling after edge %0d of the transfer", what, fall_edge);
    taken        = ahb_taken_count;
    ended        = 0;
    cut          = 0;
    ready_before = 1;
    resp_before  = 0;
    for (int step = -2; !ended || step <= fall_edge; step++) begin
      @(negedge fabric_clk);
      if (step == fall_edge)
        fabric_rst_n = 0;
      if (step == -1) begin
        ahb_hsel   = 1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = 3'd2;
      end
      if (step == 0) begin
        ahb_hsel   = 0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        if (ahb_taken_count != taken + 1)
          fail($sformatf("%s: address phase not taken", name));
      end
      if (step >= 0 && !ended) begin
        if (ahb_hreadyout) begin
          ended = 1;
          cut   = !fabric_sync[1];
          if (cut && !(ahb_hresp && !ready_before && resp_before))
            fail($sformatf("%s: ended with hresp %b after hreadyout %b hresp %b, expected the two ERROR cycles",
                           name, ahb_hresp, ready_before, resp_before));
        end
        ready_before = ahb_hreadyout;
        resp_before  = ahb_hresp;
        if (step > 12)
          fail($sformatf("%s: not ended 12 cycles after the reset", name));
      end
    end
    if (must_cut && !cut)
      fail($sformatf("%s: ended before the front end entered reset", name));

    fabric_cycles(16);
    fabric_rst_n = 1;
    fabric_cycles(4);
  endtask

  // Holds a fabric reset for 17 cycles and starts one TRACKING access with its
  // address phase at rising edge start_edge after fabric_rst_n rises (1 for
  // the first), or during the reset for start_edge 0. A transfer is posted at
  // the rising edge before the falling edge that drives it, which keeps the
  // bench master clear of the edge at which fabric_rst_n changes.
  task automatic fabric_reset_access(input int start_edge, input bit write, input logic [31:0] wdata,
                                     output bit error);
    logic [31:0] rdata;
    bit          aborted;
    real         release_time;
    int          taken_edge;

    fabric_rst_n = 0;
    fabric_cycles(8);
    if (start_edge == 0) begin
      @(posedge fabric_clk);
      ahb_post(write, ADDR_TRACKING, wdata);
      ahb_wait(rdata, error, aborted);
    end
    fabric_cycles(8);

    @(posedge fabric_clk);
    if (start_edge == 1)
      ahb_post(write, ADDR_TRACKING, wdata);
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    release_time = $realtime;
    for (int rise = 1; rise < start_edge; rise++) begin
      @(posedge fabric_clk);
      if (rise == start_edge - 1)
        ahb_post(write, ADDR_TRACKING, wdata);
    end

    if (start_edge > 0) begin
      ahb_wait(rdata, error, aborted);
      taken_edge = int'($floor((ahb_taken_time - release_time) / FABRIC_PERIOD)) + 1;
      if (taken_edge != start_edge)
        fail($sformatf("access meant for edge %0d after fabric reset taken at edge %0d", start_edge, taken_edge));
    end
    if (aborted)
      fail("access around a fabric reset cut by that reset");
    fabric_cycles(4);
  endtask

  // ============================================================================
  // Run: host_race
  // ============================================================================

  // Every finger sits on bank 0, so lane 0 streams it almost without a gap and
  // the fingers of lanes 1 and 2 stay held for hundreds of cycles.
  task automatic run_host_race();
    logic [63:0] user_before [3];
    logic [63:0] user_read;
    logic [63:0] user_host;
    logic [63:0] finger_host;
    logic [63:0] other_host;
    logic [63:0] value;
    logic [63:0] expected;
    logic [63:0] finger_start;
    logic [63:0] finger_moved;
    logic [63:0] finger_idle;
    int          fingers [3];

    watchdog_limit = 20000;
    fingers = '{16, 6, 4};
    power_up();
    reg_write(ADDR_PILOT, 32'h0000_0155);
    for (int user = 0; user < 3; user++) begin
      user_before[user] = user_record(2 + user, 20 + user, 7, 25'h0F0F0F0 + 25'(user), '1);
      record_write(user_address(user), user_before[user]);
      for (int finger = 0; finger < fingers[user]; finger++)
        record_write(finger_address(user, finger),
                     finger_record(1, 0, 4 * finger + 40 * user, 16'(400 + 100 * finger), 16'(-800 - 64 * user),
                                   19'(1000 * finger)));
    end
    record_write(finger_address(2, 4 + 8), finger_record(0, 1, 1000, 16'h1234, 16'h5678, 19'h1));
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data = 1;

    // Batch 0 skips every finger, batch 1 runs them
    start_feed(SOURCE_ZERO, 1100, 1024, 16);
    wait_chips(1024);
    core_cycles(300);

    // Held user record, held finger record, other half of a held word. User 1
    // is live, so the host changes its SF alone and the lane's advance stays.
    record_expect(finger_address(2, 0), finger_shadow[32], "held finger record read by the host");
    record_read(user_address(1), user_read);
    if (user_read !== user_after_batch(user_before[1]))
      fail($sformatf("held user record 1 reads %h, expected %h", user_read, user_after_batch(user_before[1])));
    user_host   = {user_read[63:3], 3'd6};
    finger_host = finger_record(1, 0, 30, 16'h7FFF, 16'h8001, 19'h4_0000);
    other_host  = finger_record(0, 1, 1901, 16'hBEEF, 16'h0042, 19'h7_FFFF);
    record_write(user_address(1), user_host);
    record_write(finger_address(1, 0), finger_host);
    record_write(finger_address(2, 4), other_host);
    for (int user = 0; user < 3; user++)
      if (user_packets[user] != 1)
        fail($sformatf("user %0d finished batch 1 before the host writes ended, so nothing was held", user));

    expect_batches(2, 300);
    core_cycles(100);
    record_expect(user_address(0), user_after_batch(user_after_batch(user_before[0])), "user 0 after two batches");
    record_expect(user_address(1), user_after_batch(user_host),
                  "live user 1 after an SF write while held: host SF, lane POS, X and Y");
    record_expect(user_address(2), user_after_batch(user_after_batch(user_before[2])), "user 2 after two batches");
    record_expect(finger_address(1, 0), finger_host, "finger written by the host while held");
    record_expect(finger_address(2, 4), other_host, "other half of a held finger word");
    record_expect(finger_address(2, 12), finger_record(0, 1, 1000, 16'h1234, 16'h5678, 19'h1),
                  "inactive finger untouched");
    for (int user = 0; user < 3; user++)
      for (int finger = 0; finger < fingers[user]; finger++) begin
        if (user == 1 && finger == 0)
          continue;
        expected = finger_after_zero_pilot(finger_shadow[16 * user + finger]);
        record_expect(finger_address(user, finger), expected,
                      $sformatf("user %0d finger %0d after a pilot batch of zero chips", user, finger));
      end

    // Finger 15 rewritten between the lane's scan and its start. Only bank 1
    // carries signal, so the fingers on banks 0 and 2 add zero and any stream
    // of bank 1 shows in the packet.
    restart_core();
    finger_start = finger_record(1, 0, 24, 16'h3000, 16'hD000, 19'h0);
    finger_moved = finger_record(1, 0, 25, 16'h7000, 16'h7000, 19'h0_0456);
    finger_idle  = finger_record(0, 0, 24, 16'h1357, 16'hE000, 19'h0_0123);
    record_write(finger_address(9, 0), finger_record(1, 0, 33, 16'h0, 16'h0, 19'h0));
    record_write(finger_address(9, 0), '0);
    record_write(user_address(0), user_record(7, 40, 7, 25'h0_5A5A, '1));
    for (int finger = 0; finger < 6; finger++)
      record_write(finger_address(0, finger),
                   finger_record(1, finger[0], 2 + 4 * finger, 16'h2000, 16'hE000, 19'h0));
    record_write(finger_address(0, 15), finger_start);
    reg_expect(ADDR_TAGS, 32'h7, "TAGS with banks 0 to 2 tagged");
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data = 0;

    // Bank 1 written up to slot 150, then untagged and not valid for batch 1
    start_feed(SOURCE_BANK1, 1300, 768, 6);
    wait_chips(600);
    reg_write(ADDR_TAGS, 32'h2);
    reg_expect(ADDR_TAGS, 32'h5, "TAGS after clearing bank 1");
    reg_write(finger_address(0, 15), finger_moved[31:0]);
    finger_race(1, finger_moved, "finger 15 moved onto bank 1");

    record_write(finger_address(0, 15), finger_start);
    reg_write(finger_address(0, 15), finger_idle[31:0]);
    finger_race(2, finger_idle, "finger 15 written with ACT clear");
    expect_batches(3, 300);
  endtask

  // Completes the high-half write of finger 15 of user 0 between 60 and 250
  // cycles after the tick of a batch: after the lane's scan and before the
  // finger's start, which follows six fingers of about 70 cycles.
  task automatic finger_race(input int batch, input logic [63:0] host, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    longint      lag;

    if (tick_cycle.exists(batch))
      fail($sformatf("%s: setup ended after the tick of batch %0d", what, batch));
    while (!tick_cycle.exists(batch))
      @(negedge core_clk);
    core_cycles(50);
    ahb_post(1, finger_address(0, 15) + 16'd4, host[63:32]);
    ahb_wait(rdata, error, aborted);
    lag = core_cycle - tick_cycle[batch];
    if (error || aborted)
      fail($sformatf("%s: high-half write not served", what));
    if (lag < 60 || lag > 250 || user_packets[0] != batch)
      fail($sformatf("%s: write ended %0d cycles after the tick of batch %0d, outside the lane's hold", what, lag,
                     batch));

    while (user_packets[0] <= batch)
      @(negedge core_clk);
    if (!log_zero[log_zero.size() - 1])
      fail($sformatf("%s: packet of batch %0d not zero, bank 1 words entered it", what, batch));
    record_expect(finger_address(0, 15), host,
                  $sformatf("%s: record after batch %0d, expected as the host wrote it", what, batch));
  endtask

  // ============================================================================
  // Run: user_start
  // ============================================================================

  // Tick 0 is ignored with RUN clear, so batch k is the k-th to start and
  // BATCH.NUMBER equals k. Users 0 to 2 hold lanes 0 to 2 as in host_race.
  // User 5 has an active finger on bank 3 and an inactive one on bank 2, and
  // user 6 is inactive with an active finger on bank 1. Users 3, 4 and 8 to
  // 127 are activated in batches 3 and 4 and held for batch START.
  // Every eighth of them has two fingers on bank 3. A lane that runs one falls
  // out of step with the lanes running users without fingers, so user
  // write-backs of two lanes often arrive in one cycle or during a write's
  // read-modify-write.
  localparam int START_LAST_BATCH = 8;

  // Batch number from the packet's leaving time. Every batch of this run ends
  // long before the next tick, so a packet belongs to the last tick before it.
  function automatic int batch_of_cycle(input longint cycle);
    int number = 0;
    for (int batch = 1; batch <= START_LAST_BATCH; batch++)
      if (tick_cycle.exists(batch) && tick_cycle[batch] < cycle)
        number = batch;
    return number;
  endfunction

  task automatic run_user_start();
    logic [31:0] data;
    logic [63:0] user_initial [3];
    logic [63:0] user_expected;
    logic [63:0] stopped_read;
    logic [63:0] reloaded_read;
    logic [63:0] reloaded_host;
    logic [63:0] activated_host;
    int          fingers [3];
    int          start_batch;
    int          written_after [int];
    int          first_batch [int];
    int          start_users [$];
    logic [63:0] start_records [int];
    bit          waiting;

    watchdog_limit = 80000;
    for (int user = 3; user < 128; user++)
      if (!(user inside {5, 6, 7}))
        start_users.push_back(user);
    fingers = '{16, 6, 4};
    power_up();
    for (int user = 0; user < 3; user++) begin
      user_initial[user] = user_record(2 + user, 20 + user, 7, 25'h0F0F0F0 + 25'(user), '1);
      record_write(user_address(user), user_initial[user]);
      for (int finger = 0; finger < fingers[user]; finger++)
        record_write(finger_address(user, finger),
                     finger_record(1, 0, 4 * finger + 40 * user, 16'h0400, 16'hFC00, 19'h0));
    end
    record_write(user_address(5), user_record(1, 15, 3, 25'h1234567, 25'h0ABCDEF));
    record_write(finger_address(5, 0), finger_record(1, 1, 301, 16'h4000, 16'hC000, 19'h0));
    record_write(finger_address(5, 8), finger_record(0, 1, 500, 16'h4000, 16'h4000, 19'h0));
    record_write(user_address(6), user_record(0, 30, 3, 25'h0000001, '1));
    record_write(finger_address(6, 0), finger_record(1, 0, 77, 16'h4000, 16'h0000, 19'h0));
    foreach (start_users[i]) begin
      int user = start_users[i];
      if (user % 8 == 0)
        for (int finger = 0; finger < 2; finger++)
          record_write(finger_address(user, 3 * finger + user % 3),
                       finger_record(1, 1, 2 * ((13 * user + 5 * finger) % 700) + 1, 16'h4000, 16'h4000, 19'h0));
    end
    reg_expect(ADDR_TAGS, 32'hB, "TAGS after the setup writes");
    arm_packets();
    tick_skip = 1;

    // Tick 0 with RUN clear starts no batch
    start_feed(SOURCE_RANDOM, 800, 800, 1);
    wait_chips(800);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_BATCH, 32'h0, "BATCH after a tick with RUN clear");
    start_feed(SOURCE_RANDOM, 256 * START_LAST_BATCH + 800, 800, 20);
    wait_chips(1024);
    reg_expect(ADDR_BATCH, 32'h0000_4001, "BATCH in the first batch to start, at tick 1");

    // Tag of bank 3 cleared while user 5's finger on it is active
    wait_packets(4);
    reg_write(ADDR_TAGS, 32'hA);
    if (tick_cycle.exists(2))
      fail("tags cleared after tick 2, too late for the run");
    reg_expect(ADDR_TAGS, 32'h1, "TAGS after clearing banks 1 and 3");

    // User 5's start in batch 2 sets the tag again, although bank 3 is not
    // valid for that batch. User 6 is never started and bank 1 stays clear.
    while (user_packets[5] < 2)
      @(negedge core_clk);
    reg_expect(ADDR_TAGS, 32'h9, "TAGS after user 5 started in batch 2");

    // Live and inactive user writes while lanes 1 and 2 hold users 1 and 2
    wait_chips(256 * 3 + 768);
    core_cycles(300);
    reg_read(ADDR_BATCH, data);
    if (data !== 32'h0000_C003)
      fail($sformatf("BATCH %h in batch 3, expected 0000c003", data));
    start_batch = int'(data[7:0]) + 3;
    reg_write(ADDR_START, 32'(start_batch));
    record_read(user_address(1), stopped_read);
    record_write(user_address(1), {stopped_read[63:3], 3'd0});
    record_read(user_address(2), reloaded_read);
    record_write(user_address(2), {reloaded_read[63:3], 3'd0});
    reloaded_host = user_record(2, 100, 5, 25'h1C0FFEE, 25'h0BADBAD);
    record_write(user_address(2), reloaded_host);
    activated_host = user_record(3, 40, 4, 25'h1000777, '1);
    record_write(user_address(7), activated_host);
    for (int user = 0; user < 3; user++)
      if (user_packets[user] != 2)
        fail($sformatf("user %0d finished batch 3 before the host writes ended, so nothing was held", user));
    if (stopped_read !== user_after_batch(user_after_batch(user_initial[1])))
      fail($sformatf("held user record 1 reads %h in batch 3, expected %h", stopped_read,
                     user_after_batch(user_after_batch(user_initial[1]))));

    // Bench copies from batch 4 on: user 1 stops, users 2 and 7 start in batch START
    while (user_packets[1] < 3 || user_packets[2] < 3)
      @(negedge core_clk);
    user_active[1]        = 0;
    user_sf[2]            = 2;
    user_next_position[2] = 100;
    user_packets[2]       = start_batch - 1;
    user_active[7]        = 1;
    user_sf[7]            = 3;
    user_next_position[7] = 40;
    user_packets[7]       = start_batch - 1;

    // Records after batch 3
    record_expect(user_address(1), user_after_batch({stopped_read[63:3], 3'd0}),
                  "user 1 after SF 0 written while held: inactive, POS, X and Y advanced");
    record_expect(user_address(2), reloaded_host,
                  "user 2 written whole while held after SF 0: host record, lane write-back dropped");
    record_expect(user_address(7), activated_host, "user 7 activated in batch 3 for batch START");
    if (tick_cycle.exists(4))
      fail("records after batch 3 read after tick 4, too late for the run");

    // Activations while RUN is set, each with its own code state
    foreach (start_users[i]) begin
      int user = start_users[i];
      start_records[user] = user_record(1 + user % 7, (user * 37) % 150, user % 8,
                                        25'h0A5_5A5A ^ 25'(user * 32'h3_1F4B), 25'h1FF_FFFF ^ 25'(user << 11));
      record_write(user_address(user), start_records[user]);
      user_active[user]        = 1;
      user_sf[user]            = 1 + user % 7;
      user_next_position[user] = (user * 37) % 150;
      user_packets[user]       = start_batch - 1;
      written_after[user]      = 0;
      first_batch[user]        = 0;
    end
    if (tick_cycle.exists(start_batch))
      fail("activations ended after the tick of batch START, too late for the run");

    // Every active user through the last batch
    waiting = 1;
    while (waiting) begin
      @(negedge core_clk);
      waiting = 0;
      for (int user = 0; user < 128; user++)
        if (user_active[user] && user_packets[user] < START_LAST_BATCH)
          waiting = 1;
    end
    while (core_cycle < last_packet_cycle + 400)
      @(negedge core_clk);
    for (int user = 0; user < 128; user++)
      if (user_active[user] && user_packets[user] != START_LAST_BATCH)
        fail($sformatf("user %0d sent packets up to batch %0d, expected %0d", user, user_packets[user],
                       START_LAST_BATCH));

    // Packets by batch number. User 2 was dispatched in batch 3 before its
    // writes, so only its packets after that batch count.
    written_after = '{2: 3, 7: 0};
    first_batch   = '{2: 0, 7: 0};
    foreach (log_user[i]) begin
      int user   = log_user[i];
      int number = batch_of_cycle(log_cycle[i]);
      if (user == 1 && number > 3)
        fail($sformatf("user 1 sent a packet in batch %0d after SF 0 was written in batch 3", number));
      if (first_batch.exists(user) && number > written_after[user] && first_batch[user] == 0)
        first_batch[user] = number;
      if (user == 5 && number >= 2 && number < 6 && !log_zero[i])
        fail($sformatf("user 5 packet of batch %0d not zero, its finger's bank is not valid then", number));
      if (user == 5 && (number < 2 || number >= 6) && log_zero[i])
        fail($sformatf("user 5 packet of batch %0d is zero, its finger must run once bank 3 is valid", number));
      if (start_records.exists(user) && user % 8 != 0 && !log_zero[i])
        fail($sformatf("user %0d packet of batch %0d not zero, the user has no active finger", user, number));
    end
    foreach (first_batch[user])
      if (first_batch[user] != start_batch)
        fail($sformatf("user %0d first ran in batch %0d after its host write, expected batch START %0d",
                       user, first_batch[user], start_batch));

    // Records after the last batch
    user_expected = user_initial[0];
    repeat (START_LAST_BATCH)
      user_expected = user_after_batch(user_expected);
    record_expect(user_address(0), user_expected, "user 0 after every batch");
    record_expect(user_address(1), user_after_batch({stopped_read[63:3], 3'd0}),
                  "user 1 kept while inactive");
    user_expected = reloaded_host;
    repeat (START_LAST_BATCH - start_batch + 1)
      user_expected = user_after_batch(user_expected);
    record_expect(user_address(2), user_expected, "user 2 after its batches from START");
    user_expected = activated_host;
    repeat (START_LAST_BATCH - start_batch + 1)
      user_expected = user_after_batch(user_expected);
    record_expect(user_address(7), user_expected, "user 7 after its batches from START");
    foreach (start_users[i]) begin
      user_expected = start_records[start_users[i]];
      repeat (START_LAST_BATCH - start_batch + 1)
        user_expected = user_after_batch(user_expected);
      record_expect(user_address(start_users[i]), user_expected,
                    $sformatf("user %0d after its batches from START", start_users[i]));
    end
    reg_expect(ADDR_BATCH, {12'h0, 12'(64 * START_LAST_BATCH), 8'(START_LAST_BATCH)},
               "BATCH after the last batch");
    reg_expect(ADDR_TAGS, 32'h9, "TAGS at the end");
    check_full_batch();
  endtask

  // ============================================================================
  // Full batch on banks 0 and 2
  // ============================================================================

  // 128 users with 16 active fingers each at even delays, so banks 0 and 2
  // carry 1,024 fingers and 66,560 reads each. Batch 0 finds every bank stale
  // and ends before tick 1. Batch 1 runs with chips at the real rate.
  // Fingers draw their antenna and delay from 32 shared low halves, so that
  // one staging write serves every record of a group and the setup costs
  // about one transfer a record.
  task automatic check_full_batch();
    logic [63:0] group_record [32];
    int          group_members [32][$];
    int          order [2048];
    longint      cycles;

    watchdog_limit = core_cycle + 250000;
    restart_core();

    // Balanced antennas, random even delays
    for (int group = 0; group < 32; group++)
      group_record[group] = finger_record(1, group >= 16, 2 * $urandom_range(1023), 16'h1000, 16'h0, 19'h0);
    for (int record = 0; record < 2048; record++)
      order[record] = record;
    for (int record = 2047; record > 0; record--) begin
      int other = $urandom_range(record);
      int value = order[record];
      order[record] = order[other];
      order[other]  = value;
    end
    for (int i = 0; i < 2048; i++)
      group_members[16 * (i / 1024) + $urandom_range(15)].push_back(order[i]);

    // Finger records by group, then users
    foreach (group_members[group]) begin
      if (group_members[group].size() == 0)
        continue;
      reg_write(ADDR_FINGER + 16'(8 * group_members[group][0]), group_record[group][31:0]);
      foreach (group_members[group][i])
        reg_write(ADDR_FINGER + 16'(8 * group_members[group][i]) + 16'd4,
                  {group_record[group][63:45], 13'($urandom)});
    end
    for (int user = 0; user < 128; user++)
      record_write(user_address(user), user_record(1 + user % 7, $urandom_range(149), user % 8,
                                                   25'($urandom), 25'($urandom)));
    reg_expect(ADDR_TAGS, 32'h5, "TAGS with every finger on banks 0 and 2");
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();

    // Batch 0, then chips at one per 300 cycles from tick 1
    start_feed(SOURCE_RANDOM, 1024 + 300, 768, 12);
    wait_chips(1024);
    feed_gap = 300;
    if (packets_received != 128)
      fail($sformatf("%0d packets of batch 0 at tick 1, batch 1 must start on time", packets_received));

    // Tick to last packet of batch 1
    wait_packets(256);
    cycles = batch_last_cycle[1] - tick_cycle[1];
    $display("FIGURE batch_cycles %0d", cycles);
    if (cycles > 76800)
      fail($sformatf("full batch on two banks took %0d cycles from its tick, the batch period is 76,800", cycles));
    foreach (log_stale[i])
      if (log_batch[i] == 1 && log_stale[i])
        fail($sformatf("user %0d stale in a full batch on two banks", log_user[i]));
  endtask

  // ============================================================================
  // Run: overrun
  // ============================================================================

  // Users 0 to 8 fill the three combining rings while the decoder stalls.
  // Users 9 to 14 run after about 90 more words have been written: the even ones
  // at delay 0 read overwritten words, the odd ones at 300 chips do not.
  localparam int LAG_NEWEST_SLOT = 64 + 4096 + 100;

  task automatic run_overrun();
    watchdog_limit = 60000;
    power_up();
    for (int user = 0; user < 15; user++) begin
      int delay = (user >= 9 && user % 2 == 0) ? 0 : 1200;
      record_write(user_address(user), user_record(5, 30 + user, 1, 25'h0001 + 25'(user), '1));
      record_write(finger_address(user, 0), finger_record(1, 0, delay, 16'h2000, 16'h0000, 19'h0));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data = 0;

    start_feed(SOURCE_RANDOM, 1023, 1023, 1);
    wait_packets(15);
    sym_ready_mode = 0;
    start_feed(SOURCE_RANDOM, 1380, 1023, 8);
    wait_chips(1380);
    sym_ready_mode = 1;
    start_feed(SOURCE_RANDOM, 1450, 1023, 64);
    expect_batches(3, 500);

    foreach (log_user[i]) begin
      bit expected = log_batch[i] == 1 && log_user[i] >= 9 && log_user[i] % 2 == 0;
      if (log_stale[i] != expected)
        fail($sformatf("user %0d batch %0d stale flag %0d, expected %0d",
                       log_user[i], log_batch[i], log_stale[i], expected));
    end

  endtask

  // Reads of the running and the queued batch that lag the newest slot by
  // 4,096 words and more
  task automatic overrun_long_lag();
    logic [31:0] data;
    longint      release_cycle;
    int          late_packets;

    restart_core();
    for (int user = 0; user < 16; user++) begin
      record_write(user_address(user), user_record(7, 60 + user, 2, 25'h0_0100 + 25'(user), '1));
      record_write(finger_address(user, 0), finger_record(1, 0, 2 + 2 * (user % 8), 16'h1000, 16'h0800, 19'h0));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();

    start_feed(SOURCE_RANDOM, 1024, 768, 3);
    wait_packets(16);
    wait_chips(1024);
    sym_ready_mode = 0;
    start_feed(SOURCE_RANDOM, 4 * LAG_NEWEST_SLOT + 4, 4 * LAG_NEWEST_SLOT + 4, 1);
    wait_chips(4 * LAG_NEWEST_SLOT + 4);
    core_cycles(4);
    reg_read(ADDR_BANKS, data);
    if (data[19:8] !== 12'(LAG_NEWEST_SLOT))
      fail($sformatf("BANKS newest word %0d before the decoder resumes, expected %0d", data[19:8],
                     LAG_NEWEST_SLOT % 4096));
    release_cycle  = core_cycle;
    sym_ready_mode = 1;
    expect_batches(3, 500);

    // A packet of batch 1 that leaves 65 or more cycles after the release did
    // not wait in a combining ring, so its user read after the stall.
    late_packets = 0;
    foreach (log_user[i]) begin
      bit late = log_batch[i] == 2 || (log_batch[i] == 1 && log_cycle[i] >= release_cycle + 65);
      late_packets += late;
      if (log_batch[i] == 0 && log_stale[i])
        fail($sformatf("user %0d batch 0 marked stale, its finger's bank is not valid and reads nothing",
                       log_user[i]));
      if (late && !log_stale[i])
        fail($sformatf("user %0d batch %0d read words overwritten 16 times, lag of 4,096 or more words not marked stale",
                       log_user[i], log_batch[i]));
    end
    if (late_packets < 17)
      fail($sformatf("%0d user-batches read after the stall, expected batch 2 and part of batch 1", late_packets));
  endtask

  // ============================================================================
  // Run: one_bank
  // ============================================================================

  // Forty fingers on bank 2 at four cycles a chip: a batch needs about three
  // batch periods, so ticks queue and drop and late reads go stale.
  task automatic run_one_bank();
    logic [31:0] data;
    int          stale_count;
    int          batches;

    watchdog_limit = 60000;
    power_up();
    reg_write(ADDR_PILOT, 32'h0000_03F0);
    for (int user = 0; user < 10; user++) begin
      record_write(user_address(3 * user), user_record(1 + user % 7, 140 + user, 7, 25'h1F0 + 25'(user), '1));
      for (int finger = 0; finger < 4; finger++)
        record_write(finger_address(3 * user, 4 * finger + user % 4),
                     finger_record(1, 1, 2 * (37 * user + 11 * finger), 16'h0800, 16'hF800, 19'h0));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();
    packet_zero_data = 1;
    position_by_tick = 1;

    start_feed(SOURCE_ZERO, 2050, 1023, 4);
    wait_chips(2050);
    reg_read(ADDR_STATUS, data);
    if (!data[1])
      fail($sformatf("STATUS %h, TICK_LOST not set with every finger on one bank", data));
    irq_expect(1, "irq on TICK_LOST");

    // Drain, then one batch on time
    while (core_cycle < last_packet_cycle + 4000)
      @(negedge core_clk);
    batches = user_packets[0];
    if (batches < 3)
      fail($sformatf("only %0d batches ran", batches));
    stale_count = 0;
    foreach (log_stale[i])
      stale_count += log_stale[i];
    if (stale_count == 0)
      fail("no late read flagged stale");
    reg_write(ADDR_STATUS, 32'h2);
    irq_expect(0, "irq after clearing TICK_LOST");
    start_feed(SOURCE_ZERO, 2320, 1023, 4);
    expect_batches(batches + 1, 4000);
    foreach (log_stale[i])
      if (log_batch[i] == batches && log_stale[i])
        fail($sformatf("user %0d stale in the batch that started on time", log_user[i]));
    reg_expect(ADDR_STATUS, 32'h9, "STATUS after the batch on time");

    // The batch on time carries the position of its own tick
    for (int user = 0; user < 10; user++)
      if (user_next_position[3 * user] != (141 + user + batch_of_last_tick()) % 150)
        fail($sformatf("user %0d ended at position %0d after tick %0d, expected %0d", 3 * user,
                       user_next_position[3 * user], batch_of_last_tick(), (141 + user + batch_of_last_tick()) % 150));
  endtask

  function automatic int batch_of_last_tick();
    int last = 0;
    foreach (tick_cycle[k])
      last = k;
    return last;
  endfunction

  // ============================================================================
  // Run: backpressure
  // ============================================================================

  // Two users on long codes, four fingers each on banks 0 and 2, at four
  // cycles a chip. The decoder stalls over ticks 4 to 6: batch 4 runs, 5 is
  // queued and tick 6 is lost. Batch k carries position p + k and the code
  // state of its own chips whether or not a tick was lost, and user 0 meets
  // the frame end at the lost batch.
  task automatic check_lost_tick();
    logic [23:0] code_number [2]    = '{24'h3A_5C71, 24'hC0_1E0F};
    int          first_position [2] = '{143, 60};
    logic [63:0] initial_record [2];
    logic [63:0] expected;
    logic [31:0] data;

    watchdog_limit = core_cycle + 40000;
    restart_core();
    for (int user = 0; user < 2; user++) begin
      logic [24:0] x = x_step({1'b1, code_number[user]}, 256 * first_position[user]);
      logic [24:0] y = y_step('1, 256 * first_position[user]);
      initial_record[user] = user_record(3, first_position[user], 7, x, y);
      record_write(user_address(user), initial_record[user]);
      for (int finger = 0; finger < 4; finger++)
        record_write(finger_address(user, finger),
                     finger_record(1, finger[1], 2 * (150 + 61 * user + 200 * finger[1]) + 4 * finger[0],
                                   16'h2000, 16'hE000, 19'h0));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    arm_packets();

    // Batches 0 to 3
    start_feed(SOURCE_RANDOM, 767 + 256 * 9 + 40, 768, 4);
    wait_packets(8);
    if (tick_cycle.exists(4))
      fail("batch 3 ended after tick 4, too late for the run");

    // Decoder stall over ticks 4, 5 and 6
    sym_ready_mode = 0;
    wait_chips(767 + 256 * 6 + 1);
    core_cycles(20);
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS %h after ticks 4 to 6 with the decoder stalled, TICK_LOST not set", data));
    if (packets_received != 8)
      fail($sformatf("%0d packets with the decoder stalled, expected 8", packets_received));
    sym_ready_mode = 1;

    // Batch 6 lost, so the next packet of each user carries p + 7
    for (int user = 0; user < 2; user++) begin
      while (user_packets[user] < 6)
        @(negedge core_clk);
      user_next_position[user] = next_position(user_next_position[user]);
    end
    tick_skip = 1;
    if (tick_cycle.exists(7))
      fail("queued batch 5 ended after tick 7, too late for the run");

    // Batches 7 to 9
    expect_batches(9, 400);
    foreach (log_stale[i])
      if (log_batch[i] >= 6 && log_stale[i])
        fail($sformatf("user %0d stale in batch %0d, after the lost tick", log_user[i], log_batch[i] + 1));

    // Code state after ten ticks, one of them lost
    for (int user = 0; user < 2; user++) begin
      expected = initial_record[user];
      repeat (10)
        expected = user_after_batch(expected);
      record_expect(user_address(user), expected, $sformatf("user %0d after ten ticks, one of them lost", user));
    end
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after the lost tick");
  endtask

  task automatic run_backpressure();
    thru_percent = 50;
    replay("phases", 45, 1, 0);
    check_lost_tick();
  endtask

  // ============================================================================
  // Run selection
  // ============================================================================

  // One process for each run, which keeps each compiled coroutine small
  initial begin
    #0.002;
    if (!(test_name inside {"workload", "phases", "frame_wrap", "tracking", "init", "core_reset", "fabric_reset", "host_race",
                            "user_start", "overrun", "one_bank", "backpressure"}))
      fail({"unknown run '", test_name, "'"});
  end

  initial begin
    #0.002;
    if (test_name == "workload") begin
      replay("workload", 100, 0, 1);
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "phases") begin
      replay("phases", 100, 0, 0);
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "frame_wrap") begin
      replay("frame_wrap", 100, 0, 0);
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "tracking") begin
      replay("tracking", 100, 0, 0);
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "init") begin
      run_init();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "host_race") begin
      run_host_race();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "user_start") begin
      run_user_start();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "overrun") begin
      run_overrun();
      overrun_long_lag();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "one_bank") begin
      run_one_bank();
      finish_pass();
    end
  end

  initial begin
    #0.002;
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_pass();
    end
  end

endmodule
