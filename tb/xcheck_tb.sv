// ==============================================================================
// xcheck_tb.sv    Four-state reset check of the synthesized netlist
// ==============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD   = 0.868;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  RESET_CYCLES  = 20;
  localparam int  RUN_CYCLES    = 50;

  // ============================================================================
  // Ports and design
  // ============================================================================

  reg          core_clk;
  reg          core_rst_n;
  reg          fabric_clk;
  reg          fabric_rst_n;
  reg  [127:0] smp_tdata;
  reg          smp_tvalid;
  wire         smp_tready;
  wire [63:0]  sym_tdata;
  wire         sym_tvalid;
  reg          sym_tready;
  wire         sym_tlast;
  wire [15:0]  sym_tuser;
  reg  [511:0] thru_in_data;
  reg  [31:0]  thru_in_side;
  reg          thru_in_valid;
  wire [511:0] thru_out_data;
  wire [31:0]  thru_out_side;
  wire         thru_out_valid;
  reg          ahb_hsel;
  reg  [15:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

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
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ============================================================================
  // Clocks and inputs
  // ============================================================================

  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #0.3137;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Every input is known from time zero. Memories and flops without a
  // reset start unknown, as four-state simulation leaves them.
  initial begin
    core_rst_n    = 0;
    fabric_rst_n  = 0;
    smp_tdata     = 0;
    smp_tvalid    = 0;
    sym_tready    = 1;
    thru_in_data  = 0;
    thru_in_side  = 0;
    thru_in_valid = 0;
    ahb_hsel      = 0;
    ahb_haddr     = 0;
    ahb_htrans    = 0;
    ahb_hwrite    = 0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = 0;
    scan_en       = 0;
    scan_in       = 0;
  end

  always @(negedge core_clk)
    thru_in_valid <= ~thru_in_valid;

  // ============================================================================
  // Checks
  // ============================================================================

  localparam int SIGNALS = 7;

  integer core_cycles;
  integer errors;
  integer unknown_count [SIGNALS];
  real    first_unknown [SIGNALS];
  reg     judged;

  initial begin
    core_cycles = 0;
    errors      = 0;
    judged      = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  function automatic string signal_name(input int index);
    case (index)
      0:       return "smp_tready";
      1:       return "sym_tvalid";
      2:       return "sym_tlast";
      3:       return "thru_out_valid";
      4:       return "ahb_hreadyout";
      5:       return "ahb_hresp";
      default: return "irq";
    endcase
  endfunction

  task automatic judge(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      unknown_count[index]++;
      errors++;
    end
  endtask

  // Judged from the release of both resets on. The valid bit of the
  // through-bus has no reset and is judged once two beats have entered.
  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (judged) begin
      judge(0, smp_tready);
      judge(1, sym_tvalid);
      judge(2, sym_tlast);
    end
    if (core_cycles >= 3)
      judge(3, thru_out_valid);
  end

  always @(posedge fabric_clk)
    if (judged) begin
      judge(4, ahb_hreadyout);
      judge(5, ahb_hresp);
      judge(6, irq);
    end

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge fabric_clk);
        fabric_rst_n = 1;
      end
    join
    judged = 1;
    repeat (RUN_CYCLES) @(negedge fabric_clk);
    for (int i = 0; i < SIGNALS; i++)
      if (unknown_count[i] != 0)
        $display("XCHECK FAIL: %0s unknown in %0d samples, first at %0.3f ns",
                 signal_name(i), unknown_count[i], first_unknown[i]);
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown in %0d fabric cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
