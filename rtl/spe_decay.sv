// ---------------------------------------------------------------------------
// spe_decay.sv  Trace decay by elapsed epochs
// ---------------------------------------------------------------------------

module spe_decay (
  input  logic         clk,
  input  logic [15:0]  trace,
  input  logic [3:0]   epoch,
  input  logic [179:0] scale_digits,
  output logic [7:0]   value,
  output logic [3:0]   activity
);

  // The table bus carries the factor of age a at [8a+7:8a], upper bits unused
  logic [11:0] age_hit;

  logic [7:0]  value_q;
  logic [3:0]  activity_q;
  logic [11:0] age_hit_q;

  // Age decode against the stamps that each age would carry
  always_comb begin
    for (int a = 0; a < 12; a++) begin
      age_hit[a] = (trace[15:12] == 4'(epoch - 4'(a)));
    end
  end

  // The trace comes late in its cycle, so only the age is decoded there and
  // the factor is picked in the scaling cycle
  always_ff @(posedge clk) begin
    value_q    <= trace[7:0];
    activity_q <= trace[11:8];
    age_hit_q  <= age_hit;
  end

  // Factor lookup, ages 12 to 15 finding none
  logic [7:0]  factor;
  logic        factor_found;

  always_comb begin
    factor = 8'd0;
    for (int a = 0; a < 12; a++) begin
      factor = factor | (scale_digits[8*a +: 8] & {8{age_hit_q[a]}});
    end
  end

  assign factor_found = |age_hit_q;

  // Scaling by factor + 1
  logic [15:0] value_scaled;
  logic [11:0] activity_scaled;

  assign value_scaled    = 16'(value_q * factor) + 16'(value_q);
  assign activity_scaled = 12'(activity_q * factor) + 12'(activity_q);

  assign value    = factor_found ? value_scaled[15:8] : 8'd0;
  assign activity = factor_found ? activity_scaled[11:8] : 4'd0;

endmodule
