// ---------------------------------------------------------------------------
// spe_regs.sv  Control and status register map
// ---------------------------------------------------------------------------

module spe_regs #(
  parameter int RULE_TERMS = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     cmd_valid,
  input  logic                     cmd_we,
  input  logic [11:0]              cmd_addr,
  input  logic [31:0]              cmd_wdata,
  output logic                     cmd_done,
  output logic [31:0]              cmd_rdata,
  input  logic                     write_hold,
  input  logic                     sweep_busy,
  input  logic                     scrub_busy,
  input  logic                     clear_busy,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic [11:0]              bist_fail,
  input  logic [3:0]               epoch,
  input  logic [7:0]               reward_last,
  input  logic [7:0]               reward_sweep,
  input  logic [15:0]              sweep_cycles,
  input  logic [8*31-1:0]          lfsr_state,
  output logic [7:0]               post_inc,
  output logic [7:0]               pre_inc,
  output logic [RULE_TERMS*32-1:0] term_cfg,
  output logic [12*8-1:0]          post_decay,
  output logic [12*8-1:0]          pre_decay,
  output logic                     bist_start,
  output logic [7:0]               lfsr_load,
  output logic [30:0]              lfsr_seed
);

  // Addresses and constants
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_BIST_FAIL    = 12'h003;
  localparam logic [11:0] ADDR_SPIKE_INC    = 12'h004;
  localparam logic [11:0] ADDR_REWARD       = 12'h005;
  localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h006;
  localparam logic [7:0]  PAGE_TERM         = 8'h01;
  localparam logic [7:0]  PAGE_POST_DECAY   = 8'h02;
  localparam logic [7:0]  PAGE_PRE_DECAY    = 8'h03;
  localparam logic [7:0]  PAGE_LFSR         = 8'h04;
  localparam logic [31:0] BLOCK_ID          = 32'h5350_4501;
  localparam logic [31:0] TERM_FIELDS       = 32'hFF01_77FF;

  logic        execute;
  logic        write;
  logic [7:0]  page;
  logic [3:0]  slot;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [30:0] seed_value;

  // Reads answer at once, writes wait while write_hold is set
  assign execute = cmd_valid & ~cmd_done & (~cmd_we | ~write_hold);
  assign write   = execute & cmd_we;
  assign page    = cmd_addr[11:4];
  assign slot    = cmd_addr[3:0];

  assign status = {20'd0, epoch, 2'd0, |bist_fail, bist_done, bist_busy, clear_busy, scrub_busy, sweep_busy};

  // Read select
  always_comb begin
    read_value = '0;

    case (cmd_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STATUS:       read_value = status;
      ADDR_BIST_FAIL:    read_value = {20'd0, bist_fail};
      ADDR_SPIKE_INC:    read_value = {16'd0, pre_inc, post_inc};
      ADDR_REWARD:       read_value = {16'd0, reward_sweep, reward_last};
      ADDR_SWEEP_CYCLES: read_value = {16'd0, sweep_cycles};
      default:           read_value = '0;
    endcase

    for (int k = 0; k < RULE_TERMS; k++) begin
      if (page == PAGE_TERM && slot == 4'(k)) begin
        read_value = term_cfg[32*k +: 32];
      end
    end

    for (int a = 0; a < 12; a++) begin
      if (page == PAGE_POST_DECAY && slot == 4'(a)) begin
        read_value = {24'd0, post_decay[8*a +: 8]};
      end
      if (page == PAGE_PRE_DECAY && slot == 4'(a)) begin
        read_value = {24'd0, pre_decay[8*a +: 8]};
      end
    end

    for (int i = 0; i < 8; i++) begin
      if (page == PAGE_LFSR && slot == 4'(i)) begin
        read_value = {1'b0, lfsr_state[31*i +: 31]};
      end
    end
  end

  // Command completion
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= execute;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      cmd_rdata <= cmd_we ? 32'd0 : read_value;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      post_inc   <= 8'd0;
      pre_inc    <= 8'd0;
      term_cfg   <= '0;
      post_decay <= {12{8'hFF}};
      pre_decay  <= {12{8'hFF}};
    end else if (write) begin
      if (cmd_addr == ADDR_SPIKE_INC) begin
        post_inc <= cmd_wdata[7:0];
        pre_inc  <= cmd_wdata[15:8];
      end

      // Only the defined fields are stored, so the others read 0
      for (int k = 0; k < RULE_TERMS; k++) begin
        if (page == PAGE_TERM && slot == 4'(k)) begin
          term_cfg[32*k +: 32] <= cmd_wdata & TERM_FIELDS;
        end
      end

      for (int a = 0; a < 12; a++) begin
        if (page == PAGE_POST_DECAY && slot == 4'(a)) begin
          post_decay[8*a +: 8] <= cmd_wdata[7:0];
        end
        if (page == PAGE_PRE_DECAY && slot == 4'(a)) begin
          pre_decay[8*a +: 8] <= cmd_wdata[7:0];
        end
      end
    end
  end

  // BIST start and LFSR seed loads
  assign seed_value = (cmd_wdata[30:0] == 31'd0) ? 31'd1 : cmd_wdata[30:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
      lfsr_load  <= 8'd0;
    end else begin
      bist_start <= write && (cmd_addr == ADDR_CONTROL) && cmd_wdata[0];
      for (int i = 0; i < 8; i++) begin
        lfsr_load[i] <= write && (page == PAGE_LFSR) && (slot == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_seed <= 31'd1;
    end else if (write && page == PAGE_LFSR && slot[3] == 1'b0) begin
      lfsr_seed <= seed_value;
    end
  end

endmodule
