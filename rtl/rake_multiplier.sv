// ==============================================================================
// rake_multiplier.sv    Radix-4 Booth product in carry-save form
// ==============================================================================

module rake_multiplier (
  input  logic               clk,
  input  logic signed [16:0] multiplicand,
  input  logic [7:0]         digit_one,
  input  logic [7:0]         digit_two,
  input  logic [7:0]         digit_negative,
  output logic [32:0]        partial_sum,
  output logic [32:0]        partial_carry
);

  // The product is partial_sum + partial_carry modulo 2^33. The final carry
  // propagation is left to the next stage.

  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [31:0] majority;
    majority = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // ============================================================================
  // Radix-4 Booth rows from digits encoded a stage earlier
  // ============================================================================
  logic [32:0] row [9];

  always_comb begin
    logic [18:0] magnitude;
    logic [18:0] partial;
    row[8] = 33'd0;
    for (int i = 0; i < 8; i++) begin
      magnitude = ({19{digit_one[i]}} & {{2{multiplicand[16]}}, multiplicand})
                | ({19{digit_two[i]}} & {multiplicand[16], multiplicand, 1'b0});
      partial = magnitude ^ {19{digit_negative[i]}};
      row[i] = 33'($signed(partial)) << (2 * i);
      row[8][2 * i] = digit_negative[i];
    end
  end

  // ============================================================================
  // Nine rows to two
  // ============================================================================
  logic [65:0] level_1 [3];
  logic [65:0] level_2 [2];
  logic [65:0] level_3;
  logic [65:0] level_4;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level_1[k] = compress(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    level_2[0] = compress(level_1[0][32:0], level_1[0][65:33], level_1[1][32:0]);
    level_2[1] = compress(level_1[1][65:33], level_1[2][32:0], level_1[2][65:33]);
    level_3 = compress(level_2[0][32:0], level_2[0][65:33], level_2[1][32:0]);
    level_4 = compress(level_3[32:0], level_3[65:33], level_2[1][65:33]);
  end

  always_ff @(posedge clk) begin
    partial_sum <= level_4[32:0];
    partial_carry <= level_4[65:33];
  end

endmodule
