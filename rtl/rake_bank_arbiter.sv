// ==============================================================================
// rake_bank_arbiter.sv    Read address generators and stream bank access
// ==============================================================================

module rake_bank_arbiter #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   wr_valid,
    input  logic [3:0]             wr_enable,
    input  logic [7:0]             wr_addr,
    input  logic [11:0]            newest_word,
    input  logic                   batch_expired,

    input  logic [LANES-1:0]       stream_start,
    input  logic [LANES-1:0][1:0]  stream_bank,
    input  logic [LANES-1:0][11:0] stream_first,
    output logic [LANES-1:0]       stream_busy,
    output logic [LANES-1:0][3:0]  stream_banks,

    output logic [3:0]             bank_ce,
    output logic [3:0]             bank_we,
    output logic [3:0][7:0]        bank_addr,

    output logic [LANES-1:0]       grant_valid,
    output logic [LANES-1:0][1:0]  grant_bank,
    output logic [LANES-1:0]       grant_stale,
    output logic [LANES-1:0]       grant_last
);

  localparam int WORDS = 65;

  logic [3:0]             write_req;
  logic [LANES-1:0][3:0]  request;
  logic [LANES-1:0][11:0] word;
  logic [LANES-1:0][6:0]  remaining;
  logic [LANES-1:0][11:0] age;
  logic [LANES-1:0]       lane_grant;

  assign write_req = {4{wr_valid}} & wr_enable;

  rake_bank_grant #(
      .LANES(LANES)
  ) u_grant (
      .write_req   (write_req),
      .lane_request(request),
      .lane_grant  (lane_grant)
  );

  // ----------------------------------------------------------------------------
  // Read address generators
  // ----------------------------------------------------------------------------

  // The request is a one-hot bank register, so the grant sees it straight from a flop.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_generator
    always_ff @(posedge clk) begin
      if (rst) begin
        request[lane]   <= '0;
        word[lane]      <= '0;
        remaining[lane] <= '0;
      end else if (stream_start[lane]) begin
        request[lane]   <= 4'b0001 << stream_bank[lane];
        word[lane]      <= stream_first[lane];
        remaining[lane] <= 7'(WORDS - 1);
      end else if (lane_grant[lane]) begin
        if (remaining[lane] == 0) begin
          request[lane] <= '0;
        end
        word[lane]      <= word[lane] + 12'd1;
        remaining[lane] <= remaining[lane] - 7'd1;
      end
    end

    // Stale when the bank slot has since been rewritten. The age is modulo
    // 4,096, so an expired batch marks every read stale whatever the age.
    assign age[lane]         = newest_word - word[lane];
    assign grant_stale[lane] = batch_expired | |age[lane][11:8];

    assign grant_valid[lane]  = lane_grant[lane];
    assign grant_bank[lane]   = {request[lane][3] | request[lane][2], request[lane][3] | request[lane][1]};
    assign grant_last[lane]   = remaining[lane] == 0;
    assign stream_busy[lane]  = |request[lane];
    assign stream_banks[lane] = request[lane];
  end

  // ----------------------------------------------------------------------------
  // Bank pins
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank]   = write_req[bank];
      bank_ce[bank]   = write_req[bank];
      bank_addr[bank] = {8{write_req[bank]}} & wr_addr;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_ce[bank]   = bank_ce[bank] | (lane_grant[lane] & request[lane][bank]);
        bank_addr[bank] = bank_addr[bank] | ({8{lane_grant[lane] & request[lane][bank]}} & word[lane][7:0]);
      end
    end
  end

endmodule
