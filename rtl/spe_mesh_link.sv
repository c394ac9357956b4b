// ---------------------------------------------------------------------------
// spe_mesh_link.sv  East-west mesh link, two flops each way
// ---------------------------------------------------------------------------

module spe_mesh_link (
  input  logic         clk,
  input  logic         rst,
  input  logic [143:0] w_in,
  output logic [143:0] e_out,
  input  logic [143:0] e_in,
  output logic [143:0] w_out
);

  logic [143:0] w2e_first;
  logic [143:0] w2e_second;
  logic [143:0] e2w_first;
  logic [143:0] e2w_second;

  // West to east
  always_ff @(posedge clk) begin
    if (rst) begin
      w2e_first  <= '0;
      w2e_second <= '0;
    end else begin
      w2e_first  <= w_in;
      w2e_second <= w2e_first;
    end
  end

  // East to west
  always_ff @(posedge clk) begin
    if (rst) begin
      e2w_first  <= '0;
      e2w_second <= '0;
    end else begin
      e2w_first  <= e_in;
      e2w_second <= e2w_first;
    end
  end

  assign e_out = w2e_second;
  assign w_out = e2w_second;

endmodule
