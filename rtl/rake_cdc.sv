// ==============================================================================
// rake_cdc.sv    Host command crossing between fabric and core clocks
// ==============================================================================

module rake_cdc (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // Fabric side
  input  logic        cmd_start,
  input  logic        cmd_write,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic        cmd_error,
  output logic [31:0] cmd_rdata,
  output logic        cmd_idle,
  output logic        core_ready,
  output logic        irq,

  // Core side
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        irq_core
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        core_idle;
  logic        core_idle_fabric;
  logic        core_up;
  logic        irq_fabric;
  logic        irq_hold;
  logic        take;
  logic [31:0] read_hold;

  // ---------------------------------------------------------------------------
  // Fabric half
  // ---------------------------------------------------------------------------

  // Request, dropped on the answer
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request <= 1'b0;
    end else begin
      request <= cmd_start | (request & ~cmd_done);
    end
  end

  // A core reset ends the waiting command, answered or not.
  assign cmd_done  = request & (acknowledge_fabric | ~core_ready);
  assign cmd_error = ~core_ready;
  assign cmd_rdata = read_hold;

  // A command cut short by a fabric reset may still run in the core half,
  // so a new one waits until that half is idle, not only for acknowledge low.
  assign cmd_idle = ~request & core_idle_fabric;

  // Core status into the fabric domain
  rake_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  rake_sync u_idle_sync (
    .clk (fabric_clk),
    .d   (core_idle),
    .q   (core_idle_fabric)
  );

  rake_sync u_ready_sync (
    .clk (fabric_clk),
    .d   (core_up),
    .q   (core_ready)
  );

  rake_sync u_irq_sync (
    .clk (fabric_clk),
    .d   (irq_core),
    .q   (irq_fabric)
  );

  // Interrupt output
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      irq_hold <= 1'b0;
    end else begin
      irq_hold <= irq_fabric;
    end
  end

  assign irq = irq_hold & ~fabric_rst;

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------

  rake_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // Handshake
  // The idle state is entered only with the request seen low, so a request
  // left high from before a core reset is never taken.
  assign take = core_idle & request_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_req     <= 1'b0;
      acknowledge <= 1'b0;
      core_idle   <= 1'b0;
      core_up     <= 1'b0;
    end else begin
      reg_req     <= take | (reg_req & ~reg_done);
      acknowledge <= reg_done | (acknowledge & request_core);
      core_idle   <= ~reg_req & ~request_core;
      core_up     <= 1'b1;
    end
  end

  // Command capture and read data hold
  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_write <= cmd_write;
      reg_addr  <= cmd_addr;
      reg_wdata <= cmd_wdata;
    end
    if (reg_done) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
