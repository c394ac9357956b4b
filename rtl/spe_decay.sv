// ---------------------------------------------------------------------------
// spe_decay.sv  Trace decay by elapsed epochs
// ---------------------------------------------------------------------------

module spe_decay
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic [15:0]  trace,
  input  logic [3:0]   epoch,
  input  logic [179:0] scale_digits,
  output logic [7:0]   value,
  output logic [3:0]   activity
);

  logic [3:0]  age;
  logic        expired;
  logic [14:0] digits_lookup;

  logic [7:0]  value_q;
  logic [3:0]  activity_q;
  logic [14:0] digits_q;

  // Age and table lookup
  assign age     = epoch - trace[15:12];
  assign expired = (age >= 4'd12);

  always_comb begin
    digits_lookup = 15'd0;
    for (int a = 0; a < 12; a++) begin
      if (age == 4'(a)) begin
        digits_lookup = scale_digits[15*a +: 15];
      end
    end
  end

  // An expired trace is zeroed here, so the scaling stage needs no flag
  always_ff @(posedge clk) begin
    value_q    <= expired ? 8'd0 : trace[7:0];
    activity_q <= expired ? 4'd0 : trace[11:8];
    digits_q   <= digits_lookup;
  end

  // The table holds factor + 1 in Booth digits, so the scaling is a single
  // product with no recoding in the lookup cycle
  assign value    = 8'(booth_multiply({1'b0, value_q}, digits_q) >> 8);
  assign activity = 4'(booth_multiply({5'd0, activity_q}, digits_q) >> 8);

endmodule
