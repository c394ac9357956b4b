// ---------------------------------------------------------------------------
// spe_pkg.sv  Shared types of the plasticity engine
// ---------------------------------------------------------------------------

package spe_pkg;

  // Broadcast bus from the BIST controller to every memory collar
  typedef struct packed {
    logic       run;
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       check;
    logic       rbit;
  } bist_bus_t;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth multiply
  // ---------------------------------------------------------------------------

  // Five digits of a 10-bit signed multiplier, each {negative, double, single}
  function automatic logic [14:0] booth_recode(input logic [9:0] multiplier);
    logic [2:0] bits;
    for (int j = 0; j < 5; j++) begin
      bits = {multiplier[2*j+1], multiplier[2*j], (j == 0) ? 1'b0 : multiplier[2*j-1]};
      case (bits)
        3'b001, 3'b010: booth_recode[3*j +: 3] = 3'b001;
        3'b011:         booth_recode[3*j +: 3] = 3'b010;
        3'b100:         booth_recode[3*j +: 3] = 3'b110;
        3'b101, 3'b110: booth_recode[3*j +: 3] = 3'b101;
        default:        booth_recode[3*j +: 3] = 3'b000;
      endcase
    end
  endfunction

  // Product of a 9-bit signed multiplicand and a recoded multiplier, modulo
  // 2^20. The +1 of every negative row is gathered in a sixth row.
  function automatic logic [19:0] booth_multiply(input logic [8:0] multiplicand, input logic [14:0] digits);
    logic [19:0] extended;
    logic [19:0] rows [6];
    logic [19:0] sum1;
    logic [19:0] carry1;
    logic [19:0] sum2;
    logic [19:0] carry2;
    logic [19:0] sum3;
    logic [19:0] carry3;
    logic [19:0] sum4;
    logic [19:0] carry4;
    extended = {{11{multiplicand[8]}}, multiplicand};
    rows[5]  = 20'd0;
    for (int j = 0; j < 5; j++) begin
      rows[j] = 20'd0;
      if (digits[3*j]) begin
        rows[j] = extended;
      end else if (digits[3*j+1]) begin
        rows[j] = {extended[18:0], 1'b0};
      end
      if (digits[3*j+2]) begin
        rows[j]      = ~rows[j];
        rows[5][2*j] = 1'b1;
      end
      rows[j] = rows[j] << (2 * j);
    end
    sum1   = rows[0] ^ rows[1] ^ rows[2];
    carry1 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum2   = rows[3] ^ rows[4] ^ rows[5];
    carry2 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum3   = sum1 ^ carry1 ^ sum2;
    carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
    sum4   = sum3 ^ carry3 ^ carry2;
    carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;
    booth_multiply = sum4 + carry4;
  endfunction

endpackage
