// ==============================================================================
// waggan_rake.sv    Waggan-RAKE uplink rake receiver slice, top level
// ==============================================================================

module waggan_rake #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,

    input  logic [127:0] smp_tdata,
    input  logic         smp_tvalid,
    output logic         smp_tready,

    output logic [63:0]  sym_tdata,
    output logic         sym_tvalid,
    input  logic         sym_tready,
    output logic         sym_tlast,
    output logic [15:0]  sym_tuser,

    input  logic [511:0] thru_in_data,
    input  logic [31:0]  thru_in_side,
    input  logic         thru_in_valid,
    output logic [511:0] thru_out_data,
    output logic [31:0]  thru_out_side,
    output logic         thru_out_valid,

    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    output logic         irq,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out
);

  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_sync;
  logic fabric_rst_sync;
  logic core_rst;
  logic fabric_rst;

  rake_sync u_core_rst_sync (
      .clk(core_clk),
      .d  (core_rst_n),
      .q  (core_rst_sync)
  );

  rake_sync u_fabric_rst_sync (
      .clk(fabric_clk),
      .d  (fabric_rst_n),
      .q  (fabric_rst_sync)
  );

  assign core_rst   = ~core_rst_sync;
  assign fabric_rst = ~fabric_rst_sync;

  // ----------------------------------------------------------------------------
  // Ingress and stream banks
  // ----------------------------------------------------------------------------

  logic                  wr_valid;
  logic [3:0]            wr_enable;
  logic [7:0]            wr_addr;
  logic [3:0][127:0]     wr_data;
  logic [11:0]           newest_word;
  logic                  tick;
  logic [11:0]           tick_word_base;
  logic [3:0]            run_valid;
  logic [3:0]            gap;
  logic [3:0]            tag_set;
  logic [3:0]            tag_clear;
  logic [3:0]            tags;

  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [3:0][7:0]       bank_addr;
  logic [3:0][127:0]     bank_rdata;

  rake_ingress u_ingress (
      .clk           (core_clk),
      .rst           (core_rst),
      .smp_tdata     (smp_tdata),
      .smp_tvalid    (smp_tvalid),
      .smp_tready    (smp_tready),
      .wr_valid      (wr_valid),
      .wr_enable     (wr_enable),
      .wr_addr       (wr_addr),
      .wr_data       (wr_data),
      .newest_word   (newest_word),
      .tick          (tick),
      .tick_word_base(tick_word_base),
      .run_valid     (run_valid),
      .gap           (gap),
      .tag_set       (tag_set),
      .tag_clear     (tag_clear),
      .tags          (tags)
  );

  rake_sram_256x128 u_bank_0 (
      .clk  (core_clk),
      .ce   (bank_ce[0]),
      .we   (bank_we[0]),
      .addr (bank_addr[0]),
      .wdata(wr_data[0]),
      .rdata(bank_rdata[0])
  );

  rake_sram_256x128 u_bank_1 (
      .clk  (core_clk),
      .ce   (bank_ce[1]),
      .we   (bank_we[1]),
      .addr (bank_addr[1]),
      .wdata(wr_data[1]),
      .rdata(bank_rdata[1])
  );

  rake_sram_256x128 u_bank_2 (
      .clk  (core_clk),
      .ce   (bank_ce[2]),
      .we   (bank_we[2]),
      .addr (bank_addr[2]),
      .wdata(wr_data[2]),
      .rdata(bank_rdata[2])
  );

  rake_sram_256x128 u_bank_3 (
      .clk  (core_clk),
      .ce   (bank_ce[3]),
      .we   (bank_we[3]),
      .addr (bank_addr[3]),
      .wdata(wr_data[3]),
      .rdata(bank_rdata[3])
  );

  // ----------------------------------------------------------------------------
  // Bank arbiter and read network
  // ----------------------------------------------------------------------------

  logic [LANES-1:0]         stream_start;
  logic [LANES-1:0][1:0]    stream_bank;
  logic [LANES-1:0][11:0]   stream_first;
  logic [LANES-1:0]         stream_busy;
  logic [LANES-1:0][3:0]    stream_banks;
  logic [LANES-1:0]         grant_valid;
  logic [LANES-1:0][1:0]    grant_bank;
  logic [LANES-1:0]         grant_stale;
  logic [LANES-1:0]         grant_last;
  logic                     batch_expired;
  logic [LANES-1:0]         word_valid;
  logic [LANES-1:0][127:0]  word_data;
  logic [LANES-1:0]         word_stale;
  logic [LANES-1:0]         word_last;

  rake_bank_arbiter #(
      .LANES(LANES)
  ) u_arbiter (
      .clk          (core_clk),
      .rst          (core_rst),
      .wr_valid     (wr_valid),
      .wr_enable    (wr_enable),
      .wr_addr      (wr_addr),
      .newest_word  (newest_word),
      .batch_expired(batch_expired),
      .stream_start (stream_start),
      .stream_bank  (stream_bank),
      .stream_first (stream_first),
      .stream_busy  (stream_busy),
      .stream_banks (stream_banks),
      .bank_ce      (bank_ce),
      .bank_we      (bank_we),
      .bank_addr    (bank_addr),
      .grant_valid  (grant_valid),
      .grant_bank   (grant_bank),
      .grant_stale  (grant_stale),
      .grant_last   (grant_last)
  );

  rake_bank_read #(
      .LANES(LANES)
  ) u_bank_read (
      .clk        (core_clk),
      .rst        (core_rst),
      .bank_rdata (bank_rdata),
      .grant_valid(grant_valid),
      .grant_bank (grant_bank),
      .grant_stale(grant_stale),
      .grant_last (grant_last),
      .word_valid (word_valid),
      .word_data  (word_data),
      .word_stale (word_stale),
      .word_last  (word_last)
  );

  // ----------------------------------------------------------------------------
  // Finger lanes
  // ----------------------------------------------------------------------------

  logic [17:0]              cfg_threshold;
  logic [9:0]               cfg_pilot;
  logic [LANES-1:0]         lane_free;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         user_assign;
  logic [6:0]               user_index;
  logic [63:0]              user_record;
  logic [11:0]              batch_word_base;
  logic [7:0]               batch_skip;
  logic [3:0]               bank_valid;

  logic [LANES-1:0]         rec_req;
  logic [LANES-1:0]         rec_write;
  logic [LANES-1:0]         rec_user;
  logic [LANES-1:0]         rec_hold;
  logic [LANES-1:0]         rec_slot;
  logic [LANES-1:0][10:0]   rec_index;
  logic [LANES-1:0][63:0]   rec_wdata;
  logic [LANES-1:0][63:0]   rec_finger_wdata;
  logic [LANES-1:0]         rec_grant;
  logic [LANES-1:0]         rec_rvalid;
  logic [LANES-1:0][63:0]   rec_rdata;

  logic [LANES-1:0][3:0]    lane_tag_set;
  logic [3:0]               host_tag_set;

  logic [LANES-1:0]         pkt_valid;
  logic [LANES-1:0][4:0]    pkt_words;
  logic [LANES-1:0]         pkt_zero;
  logic [LANES-1:0][15:0]   pkt_tuser;
  logic [LANES-1:0]         pkt_done;
  logic [LANES-1:0]         drain_ren;
  logic [LANES-1:0][3:0]    drain_word;
  logic [LANES-1:0]         drain_ready;
  logic [LANES-1:0][63:0]   drain_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [3:0] other_banks_busy;

    // Banks that the other lanes are streaming
    always_comb begin
      other_banks_busy = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          other_banks_busy = other_banks_busy | stream_banks[other];
        end
      end
    end

    rake_lane #(
        .LANE(lane)
    ) u_lane (
        .clk             (core_clk),
        .rst             (core_rst),
        .cfg_threshold   (cfg_threshold),
        .cfg_pilot       (cfg_pilot),
        .lane_free       (lane_free[lane]),
        .lane_busy       (lane_busy[lane]),
        .user_assign     (user_assign[lane]),
        .user_index      (user_index),
        .user_record     (user_record),
        .batch_word_base (batch_word_base),
        .batch_skip      (batch_skip),
        .bank_valid      (bank_valid),
        .other_banks_busy(other_banks_busy),
        .rec_req         (rec_req[lane]),
        .rec_write       (rec_write[lane]),
        .rec_user        (rec_user[lane]),
        .rec_hold        (rec_hold[lane]),
        .rec_slot        (rec_slot[lane]),
        .rec_index       (rec_index[lane]),
        .rec_wdata       (rec_wdata[lane]),
        .rec_finger_wdata(rec_finger_wdata[lane]),
        .rec_grant       (rec_grant[lane]),
        .rec_rvalid      (rec_rvalid[lane]),
        .rec_rdata       (rec_rdata[lane]),
        .stream_start    (stream_start[lane]),
        .stream_bank     (stream_bank[lane]),
        .stream_first    (stream_first[lane]),
        .stream_busy     (stream_busy[lane]),
        .word_valid      (word_valid[lane]),
        .word_data       (word_data[lane]),
        .word_stale      (word_stale[lane]),
        .word_last       (word_last[lane]),
        .tag_set         (lane_tag_set[lane]),
        .pkt_valid       (pkt_valid[lane]),
        .pkt_words       (pkt_words[lane]),
        .pkt_zero        (pkt_zero[lane]),
        .pkt_tuser       (pkt_tuser[lane]),
        .pkt_done        (pkt_done[lane]),
        .drain_ren       (drain_ren[lane]),
        .drain_word      (drain_word[lane]),
        .drain_ready     (drain_ready[lane]),
        .drain_rdata     (drain_rdata[lane])
    );
  end

  // Tag sets from the lanes and the host
  always_comb begin
    tag_set = host_tag_set;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_set = tag_set | lane_tag_set[lane];
    end
  end

  // ----------------------------------------------------------------------------
  // Scheduler and tables
  // ----------------------------------------------------------------------------

  logic                     cfg_run;
  logic [7:0]               cfg_start;
  logic [7:0]               batch_number;
  logic                     init_done;
  logic                     tick_lost;
  logic                     batch_done;
  logic                     sym_idle;

  logic                     host_req;
  logic                     host_write;
  logic                     host_user;
  logic [10:0]              host_index;
  logic [63:0]              host_wdata;
  logic                     host_ack;
  logic [63:0]              host_rdata;

  logic [3:0]               finger_ce;
  logic [3:0]               finger_we;
  logic [3:0][7:0]          finger_addr;
  logic [3:0][127:0]        finger_wdata;
  logic [3:0][127:0]        finger_rdata;
  logic                     user_ce;
  logic                     user_we;
  logic [6:0]               user_addr;
  logic [63:0]              user_wdata;
  logic [63:0]              user_rdata;

  rake_scheduler #(
      .LANES(LANES)
  ) u_scheduler (
      .clk            (core_clk),
      .rst            (core_rst),
      .tick           (tick),
      .tick_word_base (tick_word_base),
      .newest_block   (newest_word[11:6]),
      .run_valid      (run_valid),
      .gap            (gap),
      .cfg_run        (cfg_run),
      .cfg_start      (cfg_start),
      .batch_number   (batch_number),
      .init_done      (init_done),
      .tick_lost      (tick_lost),
      .batch_done     (batch_done),
      .lane_free      (lane_free),
      .lane_busy      (lane_busy),
      .user_assign    (user_assign),
      .user_index     (user_index),
      .user_record    (user_record),
      .batch_word_base(batch_word_base),
      .batch_expired  (batch_expired),
      .batch_skip     (batch_skip),
      .bank_valid     (bank_valid),
      .rec_req        (rec_req),
      .rec_write      (rec_write),
      .rec_user       (rec_user),
      .rec_hold       (rec_hold),
      .rec_slot       (rec_slot),
      .rec_index      (rec_index),
      .rec_wdata      (rec_wdata),
      .rec_finger_wdata(rec_finger_wdata),
      .rec_grant      (rec_grant),
      .rec_rvalid     (rec_rvalid),
      .rec_rdata      (rec_rdata),
      .host_req       (host_req),
      .host_write     (host_write),
      .host_user      (host_user),
      .host_index     (host_index),
      .host_wdata     (host_wdata),
      .host_ack       (host_ack),
      .host_rdata     (host_rdata),
      .host_tag_set   (host_tag_set),
      .sym_idle       (sym_idle),
      .finger_ce      (finger_ce),
      .finger_we      (finger_we),
      .finger_addr    (finger_addr),
      .finger_wdata   (finger_wdata),
      .finger_rdata   (finger_rdata),
      .user_ce        (user_ce),
      .user_we        (user_we),
      .user_addr      (user_addr),
      .user_wdata     (user_wdata),
      .user_rdata     (user_rdata)
  );

  rake_sram_256x128 u_finger_table_0 (
      .clk  (core_clk),
      .ce   (finger_ce[0]),
      .we   (finger_we[0]),
      .addr (finger_addr[0]),
      .wdata(finger_wdata[0]),
      .rdata(finger_rdata[0])
  );

  rake_sram_256x128 u_finger_table_1 (
      .clk  (core_clk),
      .ce   (finger_ce[1]),
      .we   (finger_we[1]),
      .addr (finger_addr[1]),
      .wdata(finger_wdata[1]),
      .rdata(finger_rdata[1])
  );

  rake_sram_256x128 u_finger_table_2 (
      .clk  (core_clk),
      .ce   (finger_ce[2]),
      .we   (finger_we[2]),
      .addr (finger_addr[2]),
      .wdata(finger_wdata[2]),
      .rdata(finger_rdata[2])
  );

  rake_sram_256x128 u_finger_table_3 (
      .clk  (core_clk),
      .ce   (finger_ce[3]),
      .we   (finger_we[3]),
      .addr (finger_addr[3]),
      .wdata(finger_wdata[3]),
      .rdata(finger_rdata[3])
  );

  rake_sram_128x64 u_user_table (
      .clk  (core_clk),
      .ce   (user_ce),
      .we   (user_we),
      .addr (user_addr),
      .wdata(user_wdata),
      .rdata(user_rdata)
  );

  // ----------------------------------------------------------------------------
  // Symbol output
  // ----------------------------------------------------------------------------

  rake_sym_out #(
      .LANES(LANES)
  ) u_sym_out (
      .clk        (core_clk),
      .rst        (core_rst),
      .sym_tdata  (sym_tdata),
      .sym_tvalid (sym_tvalid),
      .sym_tready (sym_tready),
      .sym_tlast  (sym_tlast),
      .sym_tuser  (sym_tuser),
      .pkt_valid  (pkt_valid),
      .pkt_words  (pkt_words),
      .pkt_zero   (pkt_zero),
      .pkt_tuser  (pkt_tuser),
      .pkt_done   (pkt_done),
      .drain_ren  (drain_ren),
      .drain_word (drain_word),
      .drain_ready(drain_ready),
      .drain_rdata(drain_rdata),
      .sym_idle   (sym_idle)
  );

  // ----------------------------------------------------------------------------
  // Through-bus
  // ----------------------------------------------------------------------------

  rake_thru_pipe u_thru_pipe (
      .clk      (core_clk),
      .scan_en  (scan_en),
      .in_data  (thru_in_data),
      .in_side  (thru_in_side),
      .in_valid (thru_in_valid),
      .out_data (thru_out_data),
      .out_side (thru_out_side),
      .out_valid(thru_out_valid)
  );

  // ----------------------------------------------------------------------------
  // Host interface
  // ----------------------------------------------------------------------------

  logic        cmd_start;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;
  logic        cmd_idle;
  logic        core_ready;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        irq_core;

  rake_ahb u_ahb (
      .clk       (fabric_clk),
      .rst       (fabric_rst),
      .hsel      (ahb_hsel),
      .haddr     (ahb_haddr),
      .htrans    (ahb_htrans),
      .hwrite    (ahb_hwrite),
      .hsize     (ahb_hsize),
      .hwdata    (ahb_hwdata),
      .hready    (ahb_hready),
      .hreadyout (ahb_hreadyout),
      .hresp     (ahb_hresp),
      .hrdata    (ahb_hrdata),
      .cmd_start (cmd_start),
      .cmd_write (cmd_write),
      .cmd_addr  (cmd_addr),
      .cmd_wdata (cmd_wdata),
      .cmd_done  (cmd_done),
      .cmd_error (cmd_error),
      .cmd_rdata (cmd_rdata),
      .cmd_idle  (cmd_idle),
      .core_ready(core_ready)
  );

  rake_cdc u_cdc (
      .fabric_clk(fabric_clk),
      .fabric_rst(fabric_rst),
      .core_clk  (core_clk),
      .core_rst  (core_rst),
      .cmd_start (cmd_start),
      .cmd_write (cmd_write),
      .cmd_addr  (cmd_addr),
      .cmd_wdata (cmd_wdata),
      .cmd_done  (cmd_done),
      .cmd_error (cmd_error),
      .cmd_rdata (cmd_rdata),
      .cmd_idle  (cmd_idle),
      .core_ready(core_ready),
      .reg_req   (reg_req),
      .reg_write (reg_write),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_done  (reg_done),
      .reg_rdata (reg_rdata),
      .irq_core  (irq_core),
      .irq       (irq)
  );

  rake_regs u_regs (
      .clk          (core_clk),
      .rst          (core_rst),
      .reg_req      (reg_req),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_done     (reg_done),
      .reg_rdata    (reg_rdata),
      .cfg_run      (cfg_run),
      .cfg_threshold(cfg_threshold),
      .cfg_pilot    (cfg_pilot),
      .cfg_start    (cfg_start),
      .tag_clear    (tag_clear),
      .irq_core     (irq_core),
      .init_done    (init_done),
      .tick_lost    (tick_lost),
      .batch_done   (batch_done),
      .tags         (tags),
      .run_valid    (run_valid),
      .newest_word  (newest_word),
      .batch_number (batch_number),
      .batch_word_base(batch_word_base),
      .host_req     (host_req),
      .host_write   (host_write),
      .host_user    (host_user),
      .host_index   (host_index),
      .host_wdata   (host_wdata),
      .host_ack     (host_ack),
      .host_rdata   (host_rdata)
  );

endmodule
