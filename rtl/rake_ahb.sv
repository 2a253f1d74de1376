// ==============================================================================
// rake_ahb.sv    AHB-Lite subordinate front end
// ==============================================================================

module rake_ahb (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Command to the crossing
  output logic        cmd_start,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic        cmd_error,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_idle,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_OKAY,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   take;
  logic   mapped;
  logic   accept;

  // Address phase decode
  assign take   = hsel & htrans[1] & hready;
  assign mapped = (haddr[15:5] == 11'h000)
                | (haddr[15:3] == 13'h0004)
                | (haddr[15:10] == 6'b000100)
                | (haddr[15:14] == 2'b01);
  assign accept = mapped & (hsize == 3'b010) & (haddr[1:0] == 2'b00) & core_ready;

  // Transfer sequence
  always_comb begin
    unique case (state)
      STATE_DATA: begin
        state_next = STATE_ISSUE;
      end
      STATE_ISSUE: begin
        if (!core_ready) begin
          state_next = STATE_ERROR_FIRST;
        end else if (cmd_idle) begin
          state_next = STATE_WAIT;
        end else begin
          state_next = STATE_ISSUE;
        end
      end
      STATE_WAIT: begin
        if (!cmd_done) begin
          state_next = STATE_WAIT;
        end else if (cmd_error) begin
          state_next = STATE_ERROR_FIRST;
        end else begin
          state_next = STATE_OKAY;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
      // Idle or last response cycle, open to an address phase
      default: begin
        if (!take) begin
          state_next = STATE_IDLE;
        end else if (accept) begin
          state_next = STATE_DATA;
        end else begin
          state_next = STATE_ERROR_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Command fields
  // A command that a fabric reset cut short may still be read by the core
  // half, so the fields keep their values while the reset lasts.
  always_ff @(posedge clk) begin
    if (take && !rst) begin
      cmd_write <= hwrite;
      cmd_addr  <= haddr;
    end
    if (state == STATE_DATA) begin
      cmd_wdata <= hwdata;
    end
  end

  assign cmd_start = (state == STATE_ISSUE) & core_ready & cmd_idle;

  // Read data
  always_ff @(posedge clk) begin
    if (cmd_done) begin
      hrdata <= cmd_rdata;
    end
  end

  // Reset response
  // The front end leaves reset two cycles after fabric_rst_n rises, and a
  // manager may start a transfer in that time. These flops answer it with ERROR
  // rather than let it end OKAY unseen, so no reset may clear them. A transfer
  // still in its data phase when the reset takes hold, its OKAY cycle included,
  // shows its first ERROR cycle at once and takes the last from this stage.
  logic reset_take;
  logic reset_cut;
  logic reset_error_first;
  logic reset_error_last;
  logic ready_state;

  assign ready_state = (state == STATE_IDLE) | (state == STATE_OKAY) | (state == STATE_ERROR_LAST);
  assign reset_take  = take & rst;
  assign reset_cut   = rst & (state != STATE_IDLE) & (state != STATE_ERROR_LAST);

  always_ff @(posedge clk) begin
    reset_error_first <= reset_take;
    reset_error_last  <= reset_error_first | reset_cut;
  end

  // Response
  assign hreadyout = ~reset_error_first & ((ready_state & ~reset_cut) | reset_error_last);
  assign hresp     = reset_error_first | reset_error_last | reset_cut
                   | (state == STATE_ERROR_FIRST) | (state == STATE_ERROR_LAST);

endmodule
