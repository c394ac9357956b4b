// ---------------------------------------------------------------------------
// spe_sram_256x128.sv  256x128 SRAM macro with BIST collar
// ---------------------------------------------------------------------------

module spe_sram_256x128 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata,
  input  logic           bist_run,
  input  logic           bist_clear,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_wbit,
  input  logic           bist_check,
  input  logic           bist_rbit,
  output logic           bist_fail
);

  logic           bist_access;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [127:0]   macro_wdata;
  logic [127:0]   macro_rdata;
  logic           check_delayed;
  logic           rbit_delayed;
  logic           fail_flag;

  assign bist_access = bist_ce;

  // Collar input mux
  assign macro_ce    = bist_run ? bist_access : ce;
  assign macro_we    = bist_run ? bist_we : we;
  assign macro_addr  = bist_run ? bist_addr[7:0] : addr;
  assign macro_wdata = bist_run ? {128{bist_wbit}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // Expected background, one cycle behind the check read
  always_ff @(posedge clk) begin
    check_delayed <= bist_run & bist_access & bist_check;
    rbit_delayed  <= bist_rbit;
  end

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (check_delayed && (|(macro_rdata ^ {128{rbit_delayed}}))) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

endmodule
