// ---------------------------------------------------------------------------
// spe_syn_array.sv  Synapse banks, read select and write-back
// ---------------------------------------------------------------------------

module spe_syn_array
  import spe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          sweep_read_valid,
  input  logic [10:0]   sweep_read_addr,
  input  logic          sweep_write_valid,
  input  logic [10:0]   sweep_write_addr,
  input  logic [127:0]  sweep_write_data,

  input  logic          load_start,
  input  logic          load_write,
  input  logic [10:0]   load_addr,
  input  logic [127:0]  load_wdata,

  output logic          word_valid,
  output logic [127:0]  word,

  input  bist_bus_t     bist,
  output logic [7:0]    bist_fail
);

  // ---------------------------------------------------------------------------
  // Bank input registers
  // ---------------------------------------------------------------------------

  logic [7:0]   bank_ce_q;
  logic [7:0]   bank_we_q;
  logic [7:0]   bank_row_q [8];
  logic [127:0] bank_wdata_q;
  logic [127:0] bank_rdata [8];

  logic [7:0]   write_hit;
  logic [7:0]   read_hit;
  logic [7:0]   load_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit[b] = sweep_write_valid && (sweep_write_addr[2:0] == 3'(b));
      read_hit[b]  = sweep_read_valid && (sweep_read_addr[2:0] == 3'(b));
      load_hit[b]  = load_start && (load_addr[2:0] == 3'(b));
    end
  end

  // Sweep write-back wins, since the sequencer never reads its bank then
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q <= 8'd0;
      bank_we_q <= 8'd0;
    end else begin
      bank_ce_q <= write_hit | read_hit | load_hit;
      bank_we_q <= write_hit | (load_hit & {8{load_write}});
    end
  end

  // Address and data registers load every cycle, since a bank only looks at
  // them with its enable set
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (write_hit[b]) begin
        bank_row_q[b] <= sweep_write_addr[10:3];
      end else if (read_hit[b]) begin
        bank_row_q[b] <= sweep_read_addr[10:3];
      end else begin
        bank_row_q[b] <= load_addr[10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_wdata_q <= sweep_write_valid ? sweep_write_data : load_wdata;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    spe_sram_256x128 u_syn_bank (
      .clk        (clk),
      .ce         (bank_ce_q[b]),
      .we         (bank_we_q[b]),
      .addr       (bank_row_q[b]),
      .wdata      (bank_wdata_q),
      .rdata      (bank_rdata[b]),
      .bist_run   (bist.run),
      .bist_clear (bist.clear),
      .bist_ce    (bist.ce),
      .bist_we    (bist.we),
      .bist_addr  (bist.addr),
      .bist_wbit  (bist.wbit),
      .bist_check (bist.check),
      .bist_rbit  (bist.rbit),
      .bist_fail  (bist_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  logic         access_sweep_q;
  logic [2:0]   access_bank_q;
  logic         data_sweep_q;
  logic [7:0]   data_select_q;
  logic [127:0] bank_rdata_selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_sweep_q <= 1'b0;
      data_sweep_q   <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      access_sweep_q <= sweep_read_valid;
      data_sweep_q   <= access_sweep_q;
      word_valid     <= data_sweep_q;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_q <= sweep_read_valid ? sweep_read_addr[2:0] : load_addr[2:0];
    data_select_q <= 8'd1 << access_bank_q;
  end

  // One-hot AND-OR select keeps the macro-output cycle short
  always_comb begin
    bank_rdata_selected = 128'd0;
    for (int b = 0; b < 8; b++) begin
      bank_rdata_selected = bank_rdata_selected | (bank_rdata[b] & {128{data_select_q[b]}});
    end
  end

  // The word is taken by the lanes or the load port in the cycle after
  // the select, so it loads every cycle
  always_ff @(posedge clk) begin
    word <= bank_rdata_selected;
  end

  // ---------------------------------------------------------------------------
  // Read-to-write distance and bank conflicts
  // ---------------------------------------------------------------------------

  logic        read_history_valid [8];
  logic [10:0] read_history_addr  [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++) begin
        read_history_valid[j] <= 1'b0;
      end
    end else begin
      read_history_valid[0] <= sweep_read_valid;
      for (int j = 1; j < 8; j++) begin
        read_history_valid[j] <= read_history_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_history_addr[0] <= sweep_read_addr;
    for (int j = 1; j < 8; j++) begin
      read_history_addr[j] <= read_history_addr[j-1];
    end
  end

  logic write_has_read;

  always_comb begin
    write_has_read = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (read_history_valid[j] && (read_history_addr[j] == sweep_write_addr)) begin
        write_has_read = 1'b1;
      end
    end
  end

  // The checks wait for a reset to write the mark. A single flag could start
  // at 1 in simulation, so both all-zero and all-one start states are
  // rejected by the pattern.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'h5A;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (reset_mark == 8'h5A)) begin
      assert (!(sweep_write_valid && !write_has_read));
      assert ((write_hit & read_hit) == 8'd0);
      assert (!(sweep_write_valid && load_start));
    end
  end

endmodule
