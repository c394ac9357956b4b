// ---------------------------------------------------------------------------
// spe_sync.sv  Two-flop level synchronizer
// ---------------------------------------------------------------------------

module spe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
