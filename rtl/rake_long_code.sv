// ==============================================================================
// rake_long_code.sv    Uplink long code, four chips a step
// ==============================================================================

module rake_long_code (
  input  logic        clk,
  input  logic        load,
  input  logic [24:0] load_x,
  input  logic [24:0] load_y,
  input  logic        step,
  output logic [3:0]  a_negative,
  output logic [3:0]  b_negative
);

  logic [24:0] state_x;
  logic [24:0] state_y;
  logic [24:0] next_x;
  logic [24:0] next_y;
  logic [24:0] code_x;
  logic [24:0] code_y;
  logic [1:0]  c2_negative;

  // Four chips ahead
  always_comb begin
    next_x[20:0] = state_x[24:4];
    next_y[20:0] = state_y[24:4];
    for (int t = 0; t < 4; t++) begin
      next_x[21 + t] = state_x[t] ^ state_x[t + 3];
      next_y[21 + t] = state_y[t] ^ state_y[t + 1] ^ state_y[t + 2] ^ state_y[t + 3];
    end
  end

  // a = c1(j) and b = c1(j) (-1)^j c2(2 floor(j / 2)) of chips 4g to 4g + 3
  always_comb begin
    code_x = load ? load_x : next_x;
    code_y = load ? load_y : next_y;
    for (int h = 0; h < 2; h++) begin
      c2_negative[h] = code_x[4 + 2 * h] ^ code_x[7 + 2 * h] ^ code_x[18 + 2 * h]
                     ^ code_y[4 + 2 * h] ^ code_y[6 + 2 * h] ^ code_y[17 + 2 * h];
    end
  end

  // The code bits are registered with the state, so the descrambler sees
  // them straight from flops.
  always_ff @(posedge clk) begin
    if (load || step) begin
      state_x <= code_x;
      state_y <= code_y;
      for (int t = 0; t < 4; t++) begin
        a_negative[t] <= code_x[t] ^ code_y[t];
        b_negative[t] <= code_x[t] ^ code_y[t] ^ t[0] ^ c2_negative[t / 2];
      end
    end
  end

endmodule
