// ==============================================================================
// rake_bank_grant.sv    Stream bank grant, writes first
// ==============================================================================

module rake_bank_grant #(
    parameter int LANES = 3
) (
    input  logic [3:0]            write_req,
    input  logic [LANES-1:0][3:0] lane_request,
    output logic [LANES-1:0]      lane_grant
);

  logic [3:0] taken;

  // Fixed priority, lane 0 first
  always_comb begin
    taken = write_req;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane] = |(lane_request[lane] & ~taken);
      taken = taken | lane_request[lane];
    end
  end

endmodule
