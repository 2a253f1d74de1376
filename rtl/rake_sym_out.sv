// ==============================================================================
// rake_sym_out.sv    Lane drain and symbol AXI4-Stream source
// ==============================================================================

module rake_sym_out #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    output logic [63:0]            sym_tdata,
    output logic                   sym_tvalid,
    input  logic                   sym_tready,
    output logic                   sym_tlast,
    output logic [15:0]            sym_tuser,

    input  logic [LANES-1:0]       pkt_valid,
    input  logic [LANES-1:0][4:0]  pkt_words,
    input  logic [LANES-1:0]       pkt_zero,
    input  logic [LANES-1:0][15:0] pkt_tuser,
    output logic [LANES-1:0]       pkt_done,

    output logic [LANES-1:0]       drain_ren,
    output logic [LANES-1:0][3:0]  drain_word,
    input  logic [LANES-1:0]       drain_ready,
    input  logic [LANES-1:0][63:0] drain_rdata,

    output logic                   sym_idle
);

  logic             serving;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] above;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick;
  logic [4:0]       picked_words;
  logic [15:0]      picked_tuser;
  logic             issuing;
  logic [3:0]       issue_count;
  logic [3:0]       final_word;
  logic             zero_packet;
  logic             space;
  logic             issue;
  logic             in_flight;
  logic             in_flight_last;
  logic [63:0]      incoming;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;
  logic             tail_valid;
  logic [63:0]      tail_data;
  logic             tail_last;
  logic             pop;
  logic             head_from_tail;
  logic             head_from_input;
  logic             tail_from_input;

  // ----------------------------------------------------------------------------
  // Round-robin pick
  // ----------------------------------------------------------------------------

  // Lanes after the last one served come first.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      above[lane] = seen;
      seen        = seen | lane_select[lane];
    end
  end

  assign candidates = |(pkt_valid & above) ? pkt_valid & above : pkt_valid;

  always_comb begin
    logic found;
    pick  = '0;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && candidates[lane]) begin
        pick[lane] = 1'b1;
        found      = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word issue
  // ----------------------------------------------------------------------------

  // At most two words are buffered or in flight, so a read never overruns the buffer.
  assign space     = ~tail_valid & ~(in_flight & head_valid);
  assign issue     = issuing & space & (zero_packet | |(lane_select & drain_ready));
  assign drain_ren = {LANES{issue & ~zero_packet}} & lane_select;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_word
    assign drain_word[lane] = issue_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serving        <= 1'b0;
      lane_select    <= '0;
      issuing        <= 1'b0;
      issue_count    <= '0;
      in_flight      <= 1'b0;
      in_flight_last <= 1'b0;
    end else begin
      if (!serving && |pkt_valid) begin
        serving     <= 1'b1;
        lane_select <= pick;
        issuing     <= 1'b1;
        issue_count <= '0;
      end else if (pop && head_last) begin
        serving <= 1'b0;
      end

      if (issue) begin
        issue_count <= issue_count + 4'd1;
        if (issue_count == final_word) begin
          issuing <= 1'b0;
        end
      end
      in_flight      <= issue;
      in_flight_last <= issue & (issue_count == final_word);
    end
  end

  // Packet fields, held for the whole packet
  always_comb begin
    picked_words = '0;
    picked_tuser = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked_words = picked_words | ({5{pick[lane]}} & pkt_words[lane]);
      picked_tuser = picked_tuser | ({16{pick[lane]}} & pkt_tuser[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!serving) begin
      final_word  <= 4'(picked_words - 5'd1);
      zero_packet <= |(pick & pkt_zero);
      sym_tuser   <= picked_tuser;
    end
  end

  always_comb begin
    incoming = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming = incoming | ({64{lane_select[lane] & ~zero_packet}} & drain_rdata[lane]);
    end
  end

  // ----------------------------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------------------------

  assign pop             = head_valid & sym_tready;
  assign head_from_tail  = pop & tail_valid;
  assign head_from_input = in_flight & (~head_valid | (pop & ~tail_valid));
  assign tail_from_input = in_flight & ~head_from_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | in_flight;
      tail_valid <= (tail_valid & ~pop) | tail_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_from_input) begin
      head_data <= incoming;
    end
    if (tail_from_input) begin
      tail_data <= incoming;
    end
  end

  // sym_tlast is a control output, so its flops are reset like the valids
  always_ff @(posedge clk) begin
    if (rst) begin
      head_last <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      if (head_from_tail) begin
        head_last <= tail_last;
      end else if (head_from_input) begin
        head_last <= in_flight_last;
      end
      if (tail_from_input) begin
        tail_last <= in_flight_last;
      end
    end
  end

  assign sym_tdata  = head_data;
  assign sym_tvalid = head_valid;
  assign sym_tlast  = head_last;
  assign pkt_done   = {LANES{pop & head_last}} & lane_select;
  assign sym_idle   = ~serving;

endmodule
