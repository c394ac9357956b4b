// ---------------------------------------------------------------------------
// spe_decay.sv  Trace decay by elapsed epochs
// ---------------------------------------------------------------------------

module spe_decay (
  input  logic        clk,
  input  logic [15:0] trace,
  input  logic [3:0]  epoch,
  input  logic [95:0] factors,
  output logic [7:0]  value,
  output logic [3:0]  activity
);

  logic [3:0]  age;
  logic        expired;
  logic [7:0]  factor_lookup;

  logic [7:0]  value_q;
  logic [3:0]  activity_q;
  logic [7:0]  factor_q;

  // Age and table lookup
  assign age     = epoch - trace[15:12];
  assign expired = (age >= 4'd12);

  always_comb begin
    factor_lookup = 8'd0;
    for (int a = 0; a < 12; a++) begin
      if (age == 4'(a)) begin
        factor_lookup = factors[8*a +: 8];
      end
    end
  end

  // An expired trace is zeroed here, so the scaling stage needs no flag
  always_ff @(posedge clk) begin
    value_q    <= expired ? 8'd0 : trace[7:0];
    activity_q <= expired ? 4'd0 : trace[11:8];
    factor_q   <= factor_lookup;
  end

  // Scaling by (factor + 1) / 256
  assign value    = 8'(({8'd0, value_q} * {8'd0, factor_q} + {8'd0, value_q}) >> 8);
  assign activity = 4'(({8'd0, activity_q} * {4'd0, factor_q} + {8'd0, activity_q}) >> 8);

endmodule
