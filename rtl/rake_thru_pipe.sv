// ==============================================================================
// rake_thru_pipe.sv    Two-stage through-bus for the decoder read bus
// ==============================================================================

module rake_thru_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_side,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic [31:0]  out_side,
  output logic         out_valid
);

  localparam int SLICES = 8;

  // The stages have no reset, so beats pass through a core reset. Each data
  // slice is written on its own gated clock, which Verilator flags as
  // several drivers. It simulates correctly, so the warning is turned off.
  // verilator lint_off MULTIDRIVEN
  logic [511:0]      stage_a_data;
  logic [511:0]      stage_b_data;
  // verilator lint_on MULTIDRIVEN
  logic [31:0]       stage_a_side;
  logic              stage_a_valid;
  logic [31:0]       stage_b_side;
  logic              stage_b_valid;
  logic [SLICES-1:0] stage_a_data_clk;
  logic [SLICES-1:0] stage_b_data_clk;
  logic              stage_a_side_clk;
  logic              stage_b_side_clk;

  // Valid, ungated
  always_ff @(posedge clk) begin
    stage_a_valid <= in_valid;
    stage_b_valid <= stage_a_valid;
  end

  // Data slices, loaded on valid
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    rake_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_a_data_clk[slice])
    );

    rake_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (stage_a_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_b_data_clk[slice])
    );

    always_ff @(posedge stage_a_data_clk[slice]) begin
      stage_a_data[64*slice +: 64] <= in_data[64*slice +: 64];
    end

    always_ff @(posedge stage_b_data_clk[slice]) begin
      stage_b_data[64*slice +: 64] <= ~stage_a_data[64*slice +: 64];
    end
  end

  // Sideband, loaded on valid
  rake_clock_gate u_side_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_side_clk)
  );

  rake_clock_gate u_side_gate_b (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_side_clk)
  );

  always_ff @(posedge stage_a_side_clk) begin
    stage_a_side <= in_side;
  end

  always_ff @(posedge stage_b_side_clk) begin
    stage_b_side <= ~stage_a_side;
  end

  // Stage B holds the beat inverted, so that the kit's QN-only flops pass it
  // on without an inverter after either stage.
  assign out_data  = ~stage_b_data;
  assign out_side  = ~stage_b_side;
  assign out_valid = stage_b_valid;

endmodule
