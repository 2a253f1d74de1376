// ==============================================================================
// rake_bank_read.sv    Per-lane bank select and read register
// ==============================================================================

module rake_bank_read #(
    parameter int LANES = 3
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic [3:0][127:0]       bank_rdata,

    input  logic [LANES-1:0]        grant_valid,
    input  logic [LANES-1:0][1:0]   grant_bank,
    input  logic [LANES-1:0]        grant_stale,
    input  logic [LANES-1:0]        grant_last,

    output logic [LANES-1:0]        word_valid,
    output logic [LANES-1:0][127:0] word_data,
    output logic [LANES-1:0]        word_stale,
    output logic [LANES-1:0]        word_last
);

  logic [LANES-1:0][3:0] select;
  logic [LANES-1:0]      select_stale;
  logic [LANES-1:0]      select_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // Grant stage, one-hot bank for the macro read cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        select[lane]       <= '0;
        select_stale[lane] <= 1'b0;
        select_last[lane]  <= 1'b0;
      end else begin
        select[lane]       <= {4{grant_valid[lane]}} & (4'b0001 << grant_bank[lane]);
        select_stale[lane] <= grant_valid[lane] & grant_stale[lane];
        select_last[lane]  <= grant_valid[lane] & grant_last[lane];
      end
    end

    // Read register
    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid[lane] <= 1'b0;
        word_stale[lane] <= 1'b0;
        word_last[lane]  <= 1'b0;
      end else begin
        word_valid[lane] <= |select[lane];
        word_stale[lane] <= select_stale[lane];
        word_last[lane]  <= select_last[lane];
      end
    end

    // The word register loads every cycle, and is zero when no bank was read.
    always_ff @(posedge clk) begin
      word_data[lane] <= ({128{select[lane][0]}} & bank_rdata[0])
                       | ({128{select[lane][1]}} & bank_rdata[1])
                       | ({128{select[lane][2]}} & bank_rdata[2])
                       | ({128{select[lane][3]}} & bank_rdata[3]);
    end
  end

endmodule
