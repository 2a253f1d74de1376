// ==============================================================================
// scan_shift_tb.sv    Scan shift through every chain of a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAINS       = 16;
  localparam int  WINDOW       = 64;

  // Chain lengths, polarities and the flop probes, written by scan_shift.sh
  // from the chain list. It defines LONGEST_CHAIN, FLOP_COUNT, chain_length,
  // chain_inverted and check_flops.
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST_CHAIN + WINDOW;

  // ============================================================================
  // Ports and design
  // ============================================================================

  reg          core_clk;
  reg          fabric_clk;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  wire         smp_tready;
  wire [63:0]  sym_tdata;
  wire         sym_tvalid;
  wire         sym_tlast;
  wire [15:0]  sym_tuser;
  wire [511:0] thru_out_data;
  wire [31:0]  thru_out_side;
  wire         thru_out_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;

  waggan_rake dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (1'b1),
    .smp_tdata      (128'd0),
    .smp_tvalid     (1'b0),
    .smp_tready     (smp_tready),
    .sym_tdata      (sym_tdata),
    .sym_tvalid     (sym_tvalid),
    .sym_tready     (1'b0),
    .sym_tlast      (sym_tlast),
    .sym_tuser      (sym_tuser),
    .thru_in_data   (512'd0),
    .thru_in_side   (32'd0),
    .thru_in_valid  (1'b0),
    .thru_out_data  (thru_out_data),
    .thru_out_side  (thru_out_side),
    .thru_out_valid (thru_out_valid),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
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
  // Pattern
  // ============================================================================

  // Each chain gets its own pseudo-random bit stream, so a wrong length, a
  // swapped pair of chains or a stuck output never matches by chance.
  function automatic bit pattern_bit(input int chain, input int cycle);
    logic [31:0] mix;
    mix = 32'(chain) * 32'h9e3779b9 ^ 32'(cycle) * 32'h85ebca6b ^ 32'h5bd1e995;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7feb352d;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846ca68b;
    mix = mix ^ (mix >> 16);
    return mix[0];
  endfunction

  // ============================================================================
  // Shift
  // ============================================================================

  // Both clocks run together at the shift period, and scan_in changes on the
  // falling edge. Bit n enters at rising edge n and shows at scan_out of a
  // chain of length L after rising edge n + L - 1.
  logic out_history [CHAINS][CYCLES];
  int   probe_errors;

  task automatic check_flop(input int chain, input int position, input logic value, input int cycle);
    int  entry;
    bit  expected;
    entry = cycle - position + 1;
    if (entry < 0)
      return;
    expected = pattern_bit(chain, entry) ^ position[0];
    if (value !== expected) begin
      if (probe_errors < 10)
        $display("scan_shift: chain %0d position %0d holds %b after edge %0d, expected %b",
                 chain, position, value, cycle, expected);
      probe_errors++;
    end
  endtask

  initial begin
    core_clk     = 0;
    fabric_clk   = 0;
    scan_en      = 1;
    scan_in      = 0;
    probe_errors = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(SHIFT_PERIOD / 2.0);
      core_clk   = 1;
      fabric_clk = 1;
      #(SHIFT_PERIOD / 2.0);
      core_clk   = 0;
      fabric_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        out_history[chain][cycle] = scan_out[chain];
      if (cycle >= CYCLES - WINDOW)
        check_flops(cycle);
    end

    judge();
    $finish;
  end

  // ============================================================================
  // Verdict
  // ============================================================================

  // The measured length is the delay at which scan_out follows the chain's
  // pattern over the last WINDOW cycles, in either polarity.
  function automatic bit follows(input int chain, input int length, input bit inverted);
    for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
      if (out_history[chain][cycle] !== (pattern_bit(chain, cycle - length + 1) ^ inverted))
        return 0;
    return 1;
  endfunction

  task automatic judge();
    int failures;
    int measured;
    bit measured_inverted;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      measured_inverted = 0;
      for (int length = 1; length <= CYCLES - WINDOW && measured == 0; length++)
        for (int inverted = 0; inverted < 2 && measured == 0; inverted++)
          if (follows(chain, length, inverted[0])) begin
            measured = length;
            measured_inverted = inverted[0];
          end

      if (measured == chain_length(chain) && measured_inverted == chain_inverted(chain)) begin
        $display("chain %2d  length %4d  %-8s  measured %4d  %-8s  pass", chain,
                 chain_length(chain), chain_inverted(chain) ? "inverted" : "true",
                 measured, measured_inverted ? "inverted" : "true");
      end else if (measured == 0) begin
        $display("chain %2d  length %4d  %-8s  measured none: scan_out never follows scan_in  FAIL",
                 chain, chain_length(chain), chain_inverted(chain) ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %2d  length %4d  %-8s  measured %4d  %-8s  FAIL", chain,
                 chain_length(chain), chain_inverted(chain) ? "inverted" : "true",
                 measured, measured_inverted ? "inverted" : "true");
        failures++;
      end
    end

    $display("scan_shift: %0d cycles of %.0f ns, %0d flop probes over the last %0d, %0d probe mismatches",
             CYCLES, SHIFT_PERIOD, FLOP_COUNT, WINDOW, probe_errors);
    if (failures == 0 && probe_errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, FLOP_COUNT);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d probe mismatches", failures, CHAINS, probe_errors);
  endtask

endmodule
