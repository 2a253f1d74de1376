--- a/rtl/rake_bank_arbiter.sv
+++ b/rtl/rake_bank_arbiter.sv
@@ -44,6 +44,8 @@
   rake_bank_grant #(
       .LANES(LANES)
   ) u_grant (
+      .clk         (clk),
+      .rst         (rst),
       .write_req   (write_req),
       .lane_request(request),
       .lane_grant  (lane_grant)
--- a/rtl/rake_bank_grant.sv
+++ b/rtl/rake_bank_grant.sv
@@ -1,23 +1,73 @@
 // ==============================================================================
-// rake_bank_grant.sv    Stream bank grant, writes first
+// rake_bank_grant.sv    Stream bank grant, writes first, lanes round-robin
 // ==============================================================================
 
 module rake_bank_grant #(
     parameter int LANES = 3
 ) (
+    input  logic                  clk,
+    input  logic                  rst,
+
     input  logic [3:0]            write_req,
     input  logic [LANES-1:0][3:0] lane_request,
     output logic [LANES-1:0]      lane_grant
 );
 
-  logic [3:0] taken;
+  logic [LANES-2:0] first_lane;
+  logic [LANES-2:0] next_first;
+  logic [LANES-1:0] upper;
+  logic [LANES-1:0] served_before [LANES];
+  logic [LANES-1:0] leader;
+
+  // The first lane of the order as a thermometer code: first_lane[k] is set
+  // when the first lane is above lane k (2'b00 lane 0, 2'b01 lane 1, 2'b11
+  // lane 2), so that each lane's order bits are a flop or one gate away.
+  // Lane order, the first lane and up, then lane 0 and up: served_before
+  // [lane][other] is set when lane other is ahead of lane. The unused code
+  // (2'b10) gives the order 0, 2, 1, so a bank is never granted twice.
+  always_comb begin
+    for (int lane = 0; lane < LANES - 1; lane++) begin
+      upper[lane] = !first_lane[lane];
+    end
+    upper[LANES-1] = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = 0; other < LANES; other++) begin
+        served_before[lane][other] = (upper[other] == upper[lane]) ? other < lane : upper[other];
+      end
+    end
+  end
 
-  // Fixed priority, lane 0 first
+  // Writes first, then lanes in that order
+  // Requests are one-hot, so a lane ahead with any common bit holds the same bank.
   always_comb begin
-    taken = write_req;
     for (int lane = 0; lane < LANES; lane++) begin
-      lane_grant[lane] = |(lane_request[lane] & ~taken);
-      taken = taken | lane_request[lane];
+      lane_grant[lane] = |(lane_request[lane] & ~write_req);
+      for (int other = 0; other < LANES; other++) begin
+        if (served_before[lane][other] && |(lane_request[lane] & lane_request[other])) begin
+          lane_grant[lane] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // The lane after the first one granted goes first next
+  always_comb begin
+    next_first = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      leader[lane] = lane_grant[lane] & ~|(lane_grant & served_before[lane]);
+      for (int bit_index = 0; bit_index < LANES - 1; bit_index++) begin
+        if (leader[lane] && (lane + 1) % LANES > bit_index) begin
+          next_first[bit_index] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_lane <= '0;
+    end else if (|lane_grant) begin
+      first_lane <= next_first;
     end
   end
 
--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -27,6 +27,7 @@
   input  logic        init_done,
   input  logic        tick_lost,
   input  logic        batch_done,
+  input  logic        stale_read,
   input  logic [3:0]  tags,
   input  logic [3:0]  run_valid,
   input  logic [11:0] newest_word,
@@ -66,6 +67,7 @@
   logic        status_clear;
   logic        tick_lost_flag;
   logic        batch_done_flag;
+  logic        window_overrun_flag;
   logic        tick_lost_enable;
   logic        batch_done_enable;
   logic [31:0] staging;
@@ -139,6 +141,16 @@
     end
   end
 
+  // Window overrun flag, no interrupt
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      window_overrun_flag <= 1'b0;
+    end else begin
+      window_overrun_flag <= stale_read
+                           | (window_overrun_flag & ~(status_clear & reg_wdata[2]));
+    end
+  end
+
   // Tag clear pulses
   assign tag_clear = {4{reg_write_strobe & (select == REG_TAGS)}} & reg_wdata[3:0];
 
@@ -170,7 +182,7 @@
     unique case (select)
       REG_ID:         register_rdata = ID_VALUE;
       REG_CONTROL:    register_rdata = {31'b0, cfg_run};
-      REG_STATUS:     register_rdata = {28'b0, batch_done_flag, 1'b0, tick_lost_flag, init_done};
+      REG_STATUS:     register_rdata = {28'b0, batch_done_flag, window_overrun_flag, tick_lost_flag, init_done};
       REG_IRQ_ENABLE: register_rdata = {28'b0, batch_done_enable, 1'b0, tick_lost_enable, 1'b0};
       REG_TAGS:       register_rdata = {28'b0, tags};
       REG_TRACKING:   register_rdata = {14'b0, cfg_threshold};
--- a/rtl/waggan_rake.sv
+++ b/rtl/waggan_rake.sv
@@ -328,6 +328,7 @@
   logic                     init_done;
   logic                     tick_lost;
   logic                     batch_done;
+  logic                     stale_read;
   logic                     sym_idle;
 
   logic                     host_req;
@@ -561,6 +562,9 @@
       .irq       (irq)
   );
 
+  // A lane's word_stale is set only for a granted read, so it needs no valid.
+  assign stale_read = |word_stale;
+
   rake_regs u_regs (
       .clk          (core_clk),
       .rst          (core_rst),
@@ -579,6 +583,7 @@
       .init_done    (init_done),
       .tick_lost    (tick_lost),
       .batch_done   (batch_done),
+      .stale_read   (stale_read),
       .tags         (tags),
       .run_valid    (run_valid),
       .newest_word  (newest_word),
