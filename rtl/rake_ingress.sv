// ==============================================================================
// rake_ingress.sv    Sample sink, bank write staging, slot tags, tick
// ==============================================================================

module rake_ingress (
    input  logic            clk,
    input  logic            rst,

    input  logic [127:0]    smp_tdata,
    input  logic            smp_tvalid,
    output logic            smp_tready,

    output logic            wr_valid,
    output logic [3:0]      wr_enable,
    output logic [7:0]      wr_addr,
    output logic [3:0][127:0] wr_data,

    output logic [11:0]     newest_word,
    output logic            tick,
    output logic [11:0]     tick_word_base,
    output logic [3:0]      run_valid,
    output logic [3:0]      gap,

    input  logic [3:0]      tag_set,
    input  logic [3:0]      tag_clear,
    output logic [3:0]      tags
);

  localparam int RUN_MAX   = 511;
  localparam int RUN_VALID = 193;

  logic            accept;
  logic            complete;
  logic [1:0]      chip;
  logic [11:0]     fill_slot;
  logic [11:0]     write_slot;
  logic            ticking;
  logic            tick_slot;
  logic [3:0][8:0] run_length;

  // The sink is ready whenever the core domain is out of reset.
  assign smp_tready = ~rst;
  assign accept     = smp_tvalid & smp_tready;
  assign complete   = accept & (chip == 2'd3);

  // ----------------------------------------------------------------------------
  // Write staging
  // ----------------------------------------------------------------------------

  // Each antenna keeps its own staging group, placed in its bank pair's channel.
  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_antenna
    logic [1:0][3:0][31:0] staging;

    for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
      always_ff @(posedge clk) begin
        if (accept) begin
          staging[pair][chip] <= {smp_tdata[64*antenna + 16*(pair + 2) +: 16],
                                  smp_tdata[64*antenna + 16*pair +: 16]};
        end
      end

      assign wr_data[2*antenna + pair] = staging[pair];
    end
  end

  // ----------------------------------------------------------------------------
  // Chip and slot counters
  // ----------------------------------------------------------------------------

  // Ticks start at slot 191 and then follow every 64 slots across the counter wrap.
  assign tick_slot = (fill_slot[5:0] == 6'd63) & (ticking | (fill_slot[11:6] == 6'd2));

  always_ff @(posedge clk) begin
    if (rst) begin
      chip      <= '0;
      fill_slot <= '0;
      ticking   <= 1'b0;
      wr_valid  <= 1'b0;
      wr_enable <= '0;
      tick      <= 1'b0;
      gap       <= '0;
    end else begin
      if (accept) begin
        chip <= chip + 2'd1;
      end
      if (complete) begin
        fill_slot <= fill_slot + 12'd1;
        wr_enable <= tags;
      end
      ticking  <= ticking | (complete & tick_slot);
      wr_valid <= complete;
      tick     <= complete & tick_slot;
      gap      <= {4{complete}} & ~tags;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      write_slot <= fill_slot;
    end
  end

  assign wr_addr        = write_slot[7:0];
  assign tick_word_base = {write_slot[11:6] - 6'd2, 6'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_word <= '0;
    end else if (wr_valid) begin
      newest_word <= write_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Run lengths
  // ----------------------------------------------------------------------------

  // Updated with the completing beat, so the tick cycle already sees its own slot.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_run
    always_ff @(posedge clk) begin
      if (rst) begin
        run_length[bank] <= '0;
      end else if (complete) begin
        if (!tags[bank]) begin
          run_length[bank] <= '0;
        end else if (run_length[bank] != 9'(RUN_MAX)) begin
          run_length[bank] <= run_length[bank] + 9'd1;
        end
      end
    end

    assign run_valid[bank] = run_length[bank] >= 9'(RUN_VALID);
  end

  // ----------------------------------------------------------------------------
  // Slot tags
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tags <= '0;
    end else begin
      tags <= (tags & ~tag_clear) | tag_set;
    end
  end

endmodule
