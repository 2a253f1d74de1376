diff -ruN a/tb/rake_grant_probe.sv b/tb/rake_grant_probe.sv
--- a/tb/rake_grant_probe.sv
+++ b/tb/rake_grant_probe.sv
@@ -0,0 +1,135 @@
+// ==============================================================================
+// rake_grant_probe.sv    B0 round-robin bank grant checker
+// ==============================================================================
+
+`timescale 1ns/1ps
+
+// Bound into the arbiter, so it reaches inside the design and is kept out of
+// the sign-off bench. It keeps its own first_lane and checks every grant.
+module rake_grant_probe #(
+    parameter int LANES = 3
+) (
+    input logic                  clk,
+    input logic                  rst,
+    input logic [3:0]            write_req,
+    input logic [LANES-1:0][3:0] request,
+    input logic [LANES-1:0]      lane_grant
+);
+
+  localparam int ORDER = 0;
+  localparam int WRITE = 1;
+  localparam int BOUND = 2;
+
+  string  test_name;
+  bit     failed;
+  int     failures [3];
+  int     first_lane;
+  int     waited [LANES];
+  int     longest_wait;
+  longint checked;
+  longint one_bank_cycles;
+  longint one_bank_writes;
+
+  initial begin
+    test_name       = "";
+    failed          = 0;
+    failures        = '{0, 0, 0};
+    first_lane      = 0;
+    longest_wait    = 0;
+    checked         = 0;
+    one_bank_cycles = 0;
+    one_bank_writes = 0;
+    foreach (waited[other])
+      waited[other] = 0;
+    void'($value$plusargs("test=%s", test_name));
+  end
+
+  // The run goes on after a failure, so that each kind is reported once
+  function automatic void fail(input int kind, input string reason);
+    if (failures[kind] == 0)
+      $display("BENCH FAIL %s: grant probe: %s (%0.3f ns)", test_name, reason, $realtime);
+    failures[kind]++;
+    failed = 1;
+  endfunction
+
+  always @(posedge clk) begin
+    logic [3:0]       taken;
+    logic [LANES-1:0] expected;
+    int               winner;
+    int               lane;
+    bit               same_bank;
+
+    if (rst) begin
+      first_lane = 0;
+      foreach (waited[other])
+        waited[other] = 0;
+    end else begin
+
+      // Expected grant
+      taken    = write_req;
+      expected = '0;
+      winner   = -1;
+      for (int step = 0; step < LANES; step++) begin
+        lane           = (first_lane + step) % LANES;
+        expected[lane] = |(request[lane] & ~taken);
+        taken          = taken | request[lane];
+        if (expected[lane] && winner < 0)
+          winner = lane;
+      end
+      checked++;
+      if (lane_grant !== expected)
+        fail(ORDER, $sformatf("grant %b, expected %b: first lane %0d, requests %h, writes %b",
+                       lane_grant, expected, first_lane, request, write_req));
+
+      // Writes first
+      for (int other = 0; other < LANES; other++)
+        if (lane_grant[other] && |(request[other] & write_req))
+          fail(WRITE, $sformatf("lane %0d granted bank %b in a write cycle", other, request[other]));
+
+      // Wait bound while no write takes the bank
+      for (int other = 0; other < LANES; other++) begin
+        if (request[other] != '0 && !(|(request[other] & write_req)) && !lane_grant[other])
+          waited[other]++;
+        else
+          waited[other] = 0;
+        if (waited[other] > longest_wait)
+          longest_wait = waited[other];
+        assert (waited[other] <= LANES - 1)
+        else fail(BOUND, $sformatf("lane %0d waited %0d cycles for bank %b", other, waited[other], request[other]));
+      end
+
+      // Every lane on one bank
+      same_bank = request[0] != '0;
+      for (int other = 1; other < LANES; other++)
+        same_bank &= request[other] == request[0];
+      if (same_bank) begin
+        one_bank_cycles++;
+        if (|(request[0] & write_req))
+          one_bank_writes++;
+      end
+
+      if (winner >= 0)
+        first_lane = (winner + 1) % LANES;
+    end
+  end
+
+  final begin
+    $display("grant probe: %0d cycles, %0d with every lane on one bank, %0d of them with a write, longest wait %0d",
+             checked, one_bank_cycles, one_bank_writes, longest_wait);
+    $display("grant probe: %0d order, %0d write and %0d wait failures", failures[ORDER], failures[WRITE], failures[BOUND]);
+    if (!failed && test_name == "round_robin" && (one_bank_cycles < 500 || one_bank_writes == 0))
+      $display("BENCH FAIL round_robin: grant probe: %0d cycles with every lane on one bank, %0d with a write",
+               one_bank_cycles, one_bank_writes);
+  end
+
+endmodule
+
+bind rake_bank_arbiter rake_grant_probe #(
+    .LANES(LANES)
+) u_grant_probe (
+    .clk       (clk),
+    .rst       (rst),
+    .write_req (write_req),
+    .request   (request),
+    .lane_grant(lane_grant)
+);
diff -ruN a/tb/waggan_rake_tb.sv b/tb/waggan_rake_tb.sv
--- a/tb/waggan_rake_tb.sv
+++ b/tb/waggan_rake_tb.sv
@@ -1576,7 +1576,8 @@
     wait_chips(1024);
     sym_ready_mode = 0;
     wait_chips(1540);
-    reg_expect(ADDR_STATUS, 32'hB, "STATUS before core reset");
+    // Batch 1 is held while the window moves on, so WINDOW_OVERRUN is set too
+    reg_expect(ADDR_STATUS, 32'hF, "STATUS before core reset");
     sym_ready_mode = 2;
     while (!(in_packet && packet_words.size() < 8 && user_sf[packet_tuser[14:8]] == 1))
       @(negedge core_clk);
@@ -2519,8 +2520,30 @@
     if (data[19:8] !== 12'(LAG_NEWEST_SLOT))
       fail($sformatf("BANKS newest word %0d before the decoder resumes, expected %0d", data[19:8],
                      LAG_NEWEST_SLOT % 4096));
+    // Reads during the stall ended long ago, so only the lagging reads after
+    // the release can set WINDOW_OVERRUN again.
+    reg_write(ADDR_STATUS, 32'h4);
+    reg_read(ADDR_STATUS, data);
+    if (data[2])
+      fail("WINDOW_OVERRUN still set after a write of 1 late in the stall");
     release_cycle  = core_cycle;
     sym_ready_mode = 1;
+
+    // Batch 2 starts only once batch 1 has ended, so a packet of batch 1 that
+    // read after the stall is followed by a STATUS read before any read of
+    // batch 2.
+    begin
+      bit late_seen = 0;
+      while (!late_seen) begin
+        @(negedge core_clk);
+        foreach (log_user[i])
+          if (log_batch[i] == 1 && log_cycle[i] >= release_cycle + 65)
+            late_seen = 1;
+      end
+    end
+    reg_read(ADDR_STATUS, data);
+    if (!data[2])
+      fail("WINDOW_OVERRUN not set by the reads of batch 1 that lag the newest slot by 4,096 words and more");
     expect_batches(3, 500);
 
     // A packet of batch 1 that leaves 65 or more cycles after the release did
@@ -2591,7 +2614,8 @@
     foreach (log_stale[i])
       if (log_batch[i] == batches && log_stale[i])
         fail($sformatf("user %0d stale in the batch that started on time", log_user[i]));
-    reg_expect(ADDR_STATUS, 32'h9, "STATUS after the batch on time");
+    // WINDOW_OVERRUN stays set from the late batches
+    reg_expect(ADDR_STATUS, 32'hD, "STATUS after the batch on time");
 
     // The batch on time carries the position of its own tick
     for (int user = 0; user < 10; user++)
@@ -2678,7 +2702,13 @@
         expected = user_after_batch(expected);
       record_expect(user_address(user), expected, $sformatf("user %0d after ten ticks, one of them lost", user));
     end
-    reg_expect(ADDR_STATUS, 32'hB, "STATUS after the lost tick");
+    // WINDOW_OVERRUN is set where a read of the stalled batches was stale
+    begin
+      bit stale_seen = 0;
+      foreach (log_stale[i])
+        stale_seen |= log_stale[i];
+      reg_expect(ADDR_STATUS, stale_seen ? 32'hF : 32'hB, "STATUS after the lost tick");
+    end
   endtask
 
   task automatic run_backpressure();
@@ -2688,6 +2718,174 @@
   endtask
 
   // ============================================================================
+  // Run: round_robin
+  // ============================================================================
+
+  // Users 0 to 2 go to lanes 0 to 2, and each runs four fingers on bank 0, so
+  // all three lanes ask for that bank through most of batch 1 while chips keep
+  // arriving. Taking the bank in turn, the lanes finish within one stream of
+  // each other. Under fixed priority lane 0 finishes first and lane 2 trails
+  // it by about eight streams.
+  localparam int ROUND_ROBIN_LANES   = 3;
+  localparam int ROUND_ROBIN_FINGERS = 4;
+  localparam int STREAM_CYCLES       = 65;
+
+  task automatic run_round_robin();
+    longint first_packet;
+    longint last_packet;
+    longint finish [ROUND_ROBIN_LANES];
+    longint tick;
+
+    watchdog_limit = 30000;
+    power_up();
+    for (int user = 0; user < ROUND_ROBIN_LANES; user++) begin
+      record_write(user_address(user), user_record(7, 20 + user, 1, 25'h0100 + 25'(user), '1));
+      for (int finger = 0; finger < ROUND_ROBIN_FINGERS; finger++)
+        record_write(finger_address(user, finger),
+                     finger_record(1, 0, 2 * (8 * finger + user), 16'h1000, 16'h0000, 19'h0));
+    end
+    reg_write(ADDR_CONTROL, 32'h1);
+    arm_packets();
+    packet_zero_data = 1;
+
+    // Batch 1 runs while a chip arrives every fourth cycle
+    start_feed(SOURCE_ZERO, 1240, 1023, 4);
+    wait_chips(1240);
+    expect_batches(2, 400);
+
+    tick         = tick_cycle[1];
+    first_packet = -1;
+    last_packet  = -1;
+    foreach (log_user[i]) begin
+      if (log_batch[i] != 1)
+        continue;
+      finish[log_user[i]] = log_cycle[i] - tick;
+      if (first_packet < 0 || log_cycle[i] < first_packet)
+        first_packet = log_cycle[i];
+      if (log_cycle[i] > last_packet)
+        last_packet = log_cycle[i];
+    end
+    $display("run round_robin: users 0 to 2 finish %0d, %0d and %0d cycles after the tick of batch 1",
+             finish[0], finish[1], finish[2]);
+
+    // Three lanes of four streams of 65 reads each, all on one bank
+    if (last_packet - tick < ROUND_ROBIN_LANES * ROUND_ROBIN_FINGERS * STREAM_CYCLES)
+      fail($sformatf("batch 1 ended %0d cycles after its tick, too soon for %0d streams on one bank",
+                     last_packet - tick, ROUND_ROBIN_LANES * ROUND_ROBIN_FINGERS));
+    if (last_packet - first_packet > STREAM_CYCLES)
+      fail($sformatf("lanes on bank 0 finished %0d cycles apart, more than one stream",
+                     last_packet - first_packet));
+  endtask
+
+  // ============================================================================
+  // Run: window_overrun
+  // ============================================================================
+
+  // A batch is made to read overwritten words as in the overrun run: the
+  // decoder stalls until users 0 to 8 fill the combining rings, and users 9
+  // to 14 start after `extra` more chips. Called with batch k's tick still ahead.
+  task automatic overwrite_batch(input int batch, input int extra, input bit clear_midway);
+    int          tick_chip = 767 + 256 * batch;
+    logic [31:0] rdata;
+    bit          error;
+    bit          aborted;
+
+    wait_packets(15 * batch);
+    sym_ready_mode = 0;
+    start_feed(SOURCE_RANDOM, tick_chip + extra, 0, 8);
+    wait_chips(tick_chip + extra);
+    sym_ready_mode = 1;
+
+    // A write of 1 while the late users read only overwritten words
+    if (clear_midway) begin
+      core_cycles(120);
+      ahb_post(1, ADDR_STATUS, 32'h4);
+      ahb_wait(rdata, error, aborted);
+      if (error || aborted)
+        fail("WINDOW_OVERRUN clear during the stale reads did not complete");
+      if (user_packets[10] > batch || user_packets[12] > batch || user_packets[14] > batch)
+        fail("a late user finished before the clear landed");
+    end
+  endtask
+
+  function automatic void expect_stale(input int batch, input int first_user, input string what);
+    foreach (log_user[i])
+      if (log_batch[i] == batch) begin
+        bit expected = log_user[i] >= first_user && log_user[i] % 2 == 0;
+        if (log_stale[i] != expected)
+          fail($sformatf("%s: user %0d batch %0d stale flag %0d, expected %0d",
+                         what, log_user[i], batch, log_stale[i], expected));
+      end
+  endfunction
+
+  function automatic void expect_fresh(input int first_batch, input int last_batch, input string what);
+    foreach (log_user[i])
+      if (log_batch[i] >= first_batch && log_batch[i] <= last_batch && log_stale[i])
+        fail($sformatf("%s: user %0d batch %0d flagged stale", what, log_user[i], log_batch[i]));
+  endfunction
+
+  task automatic run_window_overrun();
+    // Set by the stale reads of batch 1
+    run_overrun();
+    watchdog_limit = 120000;
+    reg_expect(ADDR_STATUS, 32'hD, "STATUS after the stale reads of batch 1");
+
+    // No interrupt, whatever IRQ_ENABLE holds
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_IRQ_ENABLE, 32'hA, "IRQ_ENABLE has no WINDOW_OVERRUN bit");
+    reg_write(ADDR_STATUS, 32'h8);
+    reg_expect(ADDR_STATUS, 32'h5, "STATUS after clearing BATCH_DONE");
+    irq_expect(0, "irq with WINDOW_OVERRUN alone set");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+
+    // Held through batches 3 and 4, which read no overwritten word
+    start_feed(SOURCE_RANDOM, 767 + 256 * 5, 0, 8);
+    wait_chips(767 + 256 * 5);
+    expect_batches(5, 500);
+    expect_fresh(3, 4, "batches after the overrun");
+    reg_expect(ADDR_STATUS, 32'hD, "STATUS two batches after the stale reads");
+
+    // Cleared by a write of 1 only
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    reg_expect(ADDR_STATUS, 32'h5, "STATUS after a write of 0 to WINDOW_OVERRUN");
+    reg_write(ADDR_STATUS, 32'h4);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write of 1 to WINDOW_OVERRUN");
+
+    // A batch of fresh reads leaves it clear
+    start_feed(SOURCE_RANDOM, 767 + 256 * 6, 0, 8);
+    wait_chips(767 + 256 * 6);
+    expect_batches(6, 500);
+    expect_fresh(5, 5, "batch 5");
+    reg_expect(ADDR_STATUS, 32'h9, "STATUS after a batch of fresh reads");
+
+    // Set again by batch 6
+    overwrite_batch(6, 357, 0);
+    start_feed(SOURCE_RANDOM, 767 + 256 * 8, 0, 8);
+    wait_chips(767 + 256 * 8);
+    expect_batches(8, 500);
+    expect_stale(6, 9, "second overrun");
+    expect_fresh(7, 7, "batch 7");
+    reg_expect(ADDR_STATUS, 32'hD, "STATUS after the stale reads of batch 6");
+    reg_write(ADDR_STATUS, 32'hC);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing both bits");
+
+    // A clear that meets stale reads. Users 10, 12 and 14 get eight more
+    // fingers each at delays 2 to 16 on bank 0, every word of which is
+    // overwritten once the decoder has held batch 8 for 560 chips.
+    for (int user = 10; user <= 14; user += 2)
+      for (int finger = 1; finger <= 8; finger++)
+        record_write(finger_address(user, finger), finger_record(1, 0, 2 * finger, 16'h2000, 16'h0000, 19'h0));
+    overwrite_batch(8, 560, 1);
+
+    // Batch 9 was queued behind it and batch 10 lost, and nothing follows
+    wait_packets(15 * 10);
+    core_cycles(1000);
+    reg_expect(ADDR_STATUS, 32'hF, "STATUS after a clear among stale reads");
+    reg_write(ADDR_STATUS, 32'hE);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS once the stale reads have ended");
+  endtask
+
+  // ============================================================================
   // Run selection
   // ============================================================================
 
@@ -2695,7 +2893,8 @@
   initial begin
     #0.002;
     if (!(test_name inside {"workload", "phases", "frame_wrap", "tracking", "init", "core_reset", "fabric_reset", "host_race",
-                            "user_start", "overrun", "one_bank", "backpressure"}))
+                            "user_start", "overrun", "one_bank", "backpressure", "round_robin",
+                            "window_overrun"}))
       fail({"unknown run '", test_name, "'"});
   end
 
@@ -2795,5 +2994,22 @@
       finish_pass();
     end
   end
+
+  initial begin
+    #0.002;
+    if (test_name == "round_robin") begin
+      run_round_robin();
+      finish_pass();
+    end
+  end
+
+  initial begin
+    #0.002;
+    if (test_name == "window_overrun") begin
+      run_window_overrun();
+      overrun_long_lag();
+      finish_pass();
+    end
+  end
 
 endmodule
