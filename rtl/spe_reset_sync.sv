// ---------------------------------------------------------------------------
// spe_reset_sync.sv  Reset synchronizer with registered reset bit
// ---------------------------------------------------------------------------

module spe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_synced;
  logic rst_reg;

  // The raw pin goes straight into the chain, so assertion and release
  // both reach the domain on clock edges only.
  spe_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_reg <= ~rst_n_synced;
  end

  assign rst = rst_reg;

endmodule
