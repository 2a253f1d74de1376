// ==============================================================================
// rake_regs.sv    Host register map and table record access
// ==============================================================================

module rake_regs (
  input  logic        clk,
  input  logic        rst,

  // Register access from the crossing
  input  logic        reg_req,
  input  logic        reg_write,
  // Bits 15 and 1:0 are always 0 on a mapped word address.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // Configuration and status
  output logic        cfg_run,
  output logic [17:0] cfg_threshold,
  output logic [9:0]  cfg_pilot,
  output logic [7:0]  cfg_start,
  output logic [3:0]  tag_clear,
  output logic        irq_core,
  input  logic        init_done,
  input  logic        tick_lost,
  input  logic        batch_done,
  input  logic [3:0]  tags,
  input  logic [3:0]  run_valid,
  input  logic [11:0] newest_word,
  input  logic [7:0]  batch_number,
  input  logic [11:0] batch_word_base,

  // Host table port
  output logic        host_req,
  output logic        host_write,
  output logic        host_user,
  output logic [10:0] host_index,
  output logic [63:0] host_wdata,
  input  logic        host_ack,
  input  logic [63:0] host_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5752_0A00;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_IRQ_ENABLE,
    REG_TAGS,
    REG_TRACKING,
    REG_PILOT,
    REG_BANKS,
    REG_BATCH,
    REG_START
  } reg_select_t;

  reg_select_t select;
  logic        table_access;
  logic        high_half;
  logic        host_access;
  logic        reg_write_strobe;
  logic        status_clear;
  logic        tick_lost_flag;
  logic        batch_done_flag;
  logic        tick_lost_enable;
  logic        batch_done_enable;
  logic [31:0] staging;
  logic [31:0] holding;
  logic [31:0] register_rdata;

  // Address decode
  // Only mapped addresses arrive here, so bits 14 and 12 tell the two tables
  // from the register page.
  assign select       = reg_select_t'(reg_addr[5:2]);
  assign table_access = reg_addr[14] | reg_addr[12];
  assign high_half    = reg_addr[2];

  // Record halves
  // A low-half read and a high-half write go to the table. A low-half write
  // and a high-half read are served from the staging and holding registers.
  assign host_access = table_access & (high_half == reg_write);

  assign reg_done = reg_req & (~host_access | host_ack);

  // Register writes
  assign reg_write_strobe = reg_req & reg_write & ~table_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_run           <= 1'b0;
      tick_lost_enable  <= 1'b0;
      batch_done_enable <= 1'b0;
      cfg_threshold     <= '0;
      cfg_pilot         <= '0;
      cfg_start         <= '0;
    end else if (reg_write_strobe) begin
      unique case (select)
        REG_CONTROL: begin
          cfg_run <= reg_wdata[0];
        end
        REG_IRQ_ENABLE: begin
          tick_lost_enable  <= reg_wdata[1];
          batch_done_enable <= reg_wdata[3];
        end
        REG_TRACKING: begin
          cfg_threshold <= reg_wdata[17:0];
        end
        REG_PILOT: begin
          cfg_pilot <= reg_wdata[9:0];
        end
        REG_START: begin
          cfg_start <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Status flags, set wins over clear
  assign status_clear = reg_write_strobe & (select == REG_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_lost_flag  <= 1'b0;
      batch_done_flag <= 1'b0;
      irq_core        <= 1'b0;
    end else begin
      tick_lost_flag  <= tick_lost
                       | (tick_lost_flag & ~(status_clear & reg_wdata[1]));
      batch_done_flag <= batch_done
                       | (batch_done_flag & ~(status_clear & reg_wdata[3]));
      irq_core        <= (tick_lost_flag & tick_lost_enable)
                       | (batch_done_flag & batch_done_enable);
    end
  end

  // Tag clear pulses
  assign tag_clear = {4{reg_write_strobe & (select == REG_TAGS)}} & reg_wdata[3:0];

  // Staging and holding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
      holding <= '0;
    end else begin
      if (reg_req & reg_write & table_access & ~high_half) begin
        staging <= reg_wdata;
      end
      if (host_ack & ~reg_write) begin
        holding <= host_rdata[63:32];
      end
    end
  end

  // Host table port
  // Table accesses wait for the table clear to end.
  assign host_req   = reg_req & host_access & init_done;
  assign host_write = reg_write;
  assign host_user  = ~reg_addr[14];
  assign host_index = reg_addr[13:3];
  assign host_wdata = {reg_wdata, staging};

  // Read data
  always_comb begin
    unique case (select)
      REG_ID:         register_rdata = ID_VALUE;
      REG_CONTROL:    register_rdata = {31'b0, cfg_run};
      REG_STATUS:     register_rdata = {28'b0, batch_done_flag, 1'b0, tick_lost_flag, init_done};
      REG_IRQ_ENABLE: register_rdata = {28'b0, batch_done_enable, 1'b0, tick_lost_enable, 1'b0};
      REG_TAGS:       register_rdata = {28'b0, tags};
      REG_TRACKING:   register_rdata = {14'b0, cfg_threshold};
      REG_PILOT:      register_rdata = {22'b0, cfg_pilot};
      REG_BANKS:      register_rdata = {12'b0, newest_word, 4'b0, run_valid};
      REG_BATCH:      register_rdata = {12'b0, batch_word_base, batch_number};
      REG_START:      register_rdata = {24'b0, cfg_start};
      default:        register_rdata = '0;
    endcase
  end

  always_comb begin
    if (!table_access) begin
      reg_rdata = register_rdata;
    end else if (high_half) begin
      reg_rdata = holding;
    end else begin
      reg_rdata = host_rdata[31:0];
    end
  end

endmodule
