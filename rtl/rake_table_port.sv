// ==============================================================================
// rake_table_port.sv    Finger-table macro port with read-modify-write
// ==============================================================================

module rake_table_port #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   clear,
    input  logic [7:0]             clear_addr,

    input  logic [LANES-1:0]       lane_request,
    input  logic [LANES-1:0]       lane_write,
    input  logic [LANES-1:0][7:0]  lane_addr,
    input  logic [LANES-1:0]       lane_half,
    input  logic [LANES-1:0][63:0] lane_wdata,
    input  logic [LANES-1:0]       lane_cancel,
    output logic [LANES-1:0]       lane_grant,

    input  logic                   host_request,
    input  logic                   host_write,
    input  logic [7:0]             host_addr,
    input  logic                   host_half,
    input  logic [63:0]            host_wdata,
    output logic                   host_start,
    output logic                   host_grant,

    output logic                   macro_ce,
    output logic                   macro_we,
    output logic [7:0]             macro_addr,
    output logic [127:0]           macro_wdata,
    input  logic [127:0]           macro_rdata,

    output logic [63:0]            read_data
);

  // Requesters are the lanes, then the host at index LANES.
  localparam int HOST = LANES;

  logic [LANES:0]       request;
  logic [LANES:0]       write;
  logic [LANES:0][7:0]  addr;
  logic [LANES:0]       half;
  logic [LANES:0][63:0] wdata;

  logic                 open;
  logic [LANES:0]       candidate;
  logic [LANES:0]       winner;
  logic [7:0]           winner_addr;
  logic [LANES:0]       access_owner;
  logic                 access_rmw;
  logic                 closed;
  logic [LANES:0]       blocked;
  logic [LANES:0]       wait_owner;
  logic [LANES:0]       write_owner;
  logic [7:0]           access_addr;
  logic                 access_half;
  logic                 capture_upper;
  logic                 store;
  logic [63:0]          new_record;

  assign request = {host_request, lane_request};
  assign write   = {host_write, lane_write};
  assign addr    = {host_addr, lane_addr};
  assign half    = {host_half, lane_half};
  assign wdata   = {host_wdata, lane_wdata};

  // ----------------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------------

  // The decision is registered and the macro is accessed in the next cycle. A write
  // holds the macro for three cycles (read, read register, write), because the
  // read data is registered before the merge. A requester whose grant falls in this
  // cycle still shows its request, so it is blocked.
  assign open      = ~clear & ~closed;
  assign candidate = request & ~blocked;

  // Lane writes first, then lane reads, lane 0 first in each, then the host.
  always_comb begin
    logic found;
    winner = '0;
    found  = ~open;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && candidate[lane] && write[lane]) begin
        winner[lane] = 1'b1;
        found        = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && candidate[lane] && !write[lane]) begin
        winner[lane] = 1'b1;
        found        = 1'b1;
      end
    end
    winner[HOST] = !found && candidate[HOST];
  end

  assign host_start = winner[HOST];

  always_ff @(posedge clk) begin
    if (rst) begin
      access_owner <= '0;
      access_rmw   <= 1'b0;
      wait_owner   <= '0;
      write_owner  <= '0;
      closed       <= 1'b0;
      blocked      <= '0;
    end else begin
      access_owner <= winner;
      access_rmw   <= |(winner & write);
      wait_owner   <= {(LANES + 1){access_rmw}} & access_owner;
      write_owner  <= wait_owner;
      closed       <= |(winner & write) | access_rmw;
      blocked      <= winner | wait_owner;
    end
  end

  always_comb begin
    winner_addr = '0;
    for (int requester = 0; requester <= LANES; requester++) begin
      winner_addr = winner_addr | ({8{winner[requester]}} & addr[requester]);
    end
  end

  // Loaded whenever the port is open, so it holds through a write's closed cycles.
  always_ff @(posedge clk) begin
    if (open) begin
      access_addr <= winner_addr;
      access_half <= |(winner & half);
    end
  end

  assign lane_grant = (access_owner[LANES-1:0] & {LANES{~access_rmw}}) | write_owner[LANES-1:0];
  assign host_grant = (access_owner[HOST] & ~access_rmw) | write_owner[HOST];

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------

  // A write-back of a record that the host rewrote during the hold is not stored.
  assign store = |write_owner & ~|(write_owner[LANES-1:0] & lane_cancel);

  assign macro_ce   = clear | |access_owner | store;
  assign macro_we   = clear | store;
  assign macro_addr = clear ? clear_addr : access_addr;

  always_comb begin
    new_record = '0;
    for (int requester = 0; requester <= LANES; requester++) begin
      new_record = new_record | ({64{write_owner[requester]}} & wdata[requester]);
    end
  end

  // The table clear writes zero, because the write owner is empty then.
  assign macro_wdata[127:64] = ({64{access_half}} & new_record)
                             | ({64{|write_owner & ~access_half}} & read_data);
  assign macro_wdata[63:0]   = ({64{~access_half}} & new_record)
                             | ({64{|write_owner & access_half}} & read_data);

  // ----------------------------------------------------------------------------
  // Read register
  // ----------------------------------------------------------------------------

  // A read keeps its own half, a write keeps the other half for the merge.
  always_ff @(posedge clk) begin
    capture_upper <= access_half ^ access_rmw;
    read_data     <= capture_upper ? macro_rdata[127:64] : macro_rdata[63:0];
  end

endmodule
