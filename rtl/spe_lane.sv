// ---------------------------------------------------------------------------
// spe_lane.sv  Learning lane: rule evaluation and rounding
// ---------------------------------------------------------------------------

module spe_lane
  import spe_pkg::*;
#(
  parameter int          RULE_TERMS = 3,
  parameter logic [30:0] LFSR_RESET = 31'd1
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [15:0]              post_trace,
  input  logic [3:0]               epoch,
  input  logic [179:0]             post_factors,

  input  logic                     synapse_valid,
  input  logic [15:0]              synapse,
  input  logic [7:0]               pre_value,
  input  logic [7:0]               reward,
  input  logic [RULE_TERMS*32-1:0] term_cfg,

  input  logic                     lfsr_load,
  input  logic [30:0]              lfsr_seed,
  output logic [30:0]              lfsr_state,

  output logic [15:0]              synapse_next
);

  localparam int TERMS_MAX     = 4;
  localparam int OPERANDS      = 2 * TERMS_MAX + 1;
  localparam int PRODUCT_WIDTH = 17;

  // Four terms, the old field at bit 16 and the rounding bits fit exactly
  // in 27 bits, so the carry-save sums wrap harmlessly above that
  localparam int SUM_WIDTH     = 27;
  localparam int FIELD_WIDTH   = SUM_WIDTH - 16;

  // ---------------------------------------------------------------------------
  // Post trace decay (stages 0 and 1)
  // ---------------------------------------------------------------------------

  logic [7:0] post_value_decayed;
  logic [3:0] post_activity_decayed;
  logic [7:0] post_value_s1;
  logic [3:0] post_activity_s1;

  spe_decay u_post_decay (
    .clk          (clk),
    .trace        (post_trace),
    .epoch        (epoch),
    .scale_digits (post_factors),
    .value        (post_value_decayed),
    .activity     (post_activity_decayed)
  );

  always_ff @(posedge clk) begin
    post_value_s1    <= post_value_decayed;
    post_activity_s1 <= post_activity_decayed;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: threshold compare and operand select
  // ---------------------------------------------------------------------------

  logic signed [7:0]  weight;
  logic        [3:0]  tag;

  assign weight = synapse[7:0];
  assign tag    = synapse[15:12];

  function automatic logic signed [8:0] select_operand(
    input logic [2:0]  code,
    input logic [7:0]  pre,
    input logic [7:0]  post,
    input logic [7:0]  reward_value,
    input logic [7:0]  weight_value,
    input logic [3:0]  tag_value
  );
    case (code)
      3'd0:    select_operand = {1'b0, pre};
      3'd1:    select_operand = {1'b0, post};
      3'd2:    select_operand = {reward_value[7], reward_value};
      3'd3:    select_operand = {weight_value[7], weight_value};
      3'd4:    select_operand = {5'd0, tag_value};
      default: select_operand = 9'sd0;
    endcase
  endfunction

  logic                     valid_s2;
  logic signed [8:0]        operand_a_s2 [RULE_TERMS];
  logic        [14:0]       operand_b_s2 [RULE_TERMS];
  logic        [RULE_TERMS-1:0] window_s2;
  logic        [RULE_TERMS-1:0] dest_s2;
  logic        [15:0]       synapse_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= synapse_valid;
    end
  end

  // The second operand is registered already recoded for the Booth product
  logic signed [8:0] operand_b [RULE_TERMS];

  always_comb begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      operand_b[k] = select_operand(term_cfg[32*k+12 +: 3], pre_value, post_value_s1, reward, weight, tag);
    end
  end

  // A term outside its activity window is dropped at the sums
  always_ff @(posedge clk) begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      operand_a_s2[k] <= select_operand(term_cfg[32*k+8 +: 3], pre_value, post_value_s1, reward, weight, tag);
      operand_b_s2[k] <= booth_recode({operand_b[k][8], operand_b[k]});
      window_s2[k]    <= (post_activity_s1 >= term_cfg[32*k+24 +: 4]) && (post_activity_s1 <= term_cfg[32*k+28 +: 4]);
      dest_s2[k]      <= term_cfg[32*k+16];
    end
    synapse_s2 <= synapse;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: operand product
  // ---------------------------------------------------------------------------

  logic                     valid_s3;
  logic [PRODUCT_WIDTH-1:0] product_s3 [RULE_TERMS];
  logic        [7:0]        coef_s3    [RULE_TERMS];
  logic        [RULE_TERMS-1:0] window_s3;
  logic        [RULE_TERMS-1:0] dest_s3;
  logic        [15:0]       synapse_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  logic [19:0] product_full [RULE_TERMS];

  always_comb begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      product_full[k] = booth_multiply(operand_a_s2[k], operand_b_s2[k]);
    end
  end

  // The rule registers hold still through a sweep, so the coefficient is
  // taken straight from them one stage ahead of its use
  always_ff @(posedge clk) begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      product_s3[k] <= product_full[k][PRODUCT_WIDTH-1:0];
      coef_s3[k]    <= term_cfg[32*k +: 8];
    end
    window_s3  <= window_s2;
    dest_s3    <= dest_s2;
    synapse_s3 <= synapse_s2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: coefficient scaling, registered as a carry-save pair per term
  // ---------------------------------------------------------------------------

  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b,
                                                      input logic [SUM_WIDTH-1:0] c);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum      = a ^ b ^ c;
    carry    = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // Radix-4 Booth rows on the coefficient. The +1 of each negative row sits
  // in a fifth row, at a bit that no other row of the term uses.
  function automatic logic [2*SUM_WIDTH-1:0] scale_term(input logic [7:0] coef, input logic [PRODUCT_WIDTH-1:0] product);
    logic [SUM_WIDTH-1:0]   multiplicand;
    logic [SUM_WIDTH-1:0]   magnitude;
    logic [SUM_WIDTH-1:0]   rows [5];
    logic [2:0]             digit;
    logic                   negative;
    logic [2*SUM_WIDTH-1:0] level1;
    logic [2*SUM_WIDTH-1:0] level2;
    multiplicand = SUM_WIDTH'(signed'(product));
    rows[4] = '0;
    for (int j = 0; j < 4; j++) begin
      digit = {coef[2*j+1], coef[2*j], (j == 0) ? 1'b0 : coef[2*j-1]};
      case (digit)
        3'b001, 3'b010: begin
          magnitude = multiplicand;
          negative  = 1'b0;
        end
        3'b011: begin
          magnitude = multiplicand << 1;
          negative  = 1'b0;
        end
        3'b100: begin
          magnitude = multiplicand << 1;
          negative  = 1'b1;
        end
        3'b101, 3'b110: begin
          magnitude = multiplicand;
          negative  = 1'b1;
        end
        default: begin
          magnitude = '0;
          negative  = 1'b0;
        end
      endcase
      rows[j]      = (negative ? ~magnitude : magnitude) << (2 * j);
      rows[4][2*j] = negative;
    end
    level1     = compress(rows[0], rows[1], rows[2]);
    level2     = compress(rows[3], rows[4], level1[SUM_WIDTH-1:0]);
    scale_term = compress(level1[2*SUM_WIDTH-1:SUM_WIDTH], level2[SUM_WIDTH-1:0], level2[2*SUM_WIDTH-1:SUM_WIDTH]);
  endfunction

  logic                     valid_s4;
  logic [SUM_WIDTH-1:0]     term_sum_s4   [RULE_TERMS];
  logic [SUM_WIDTH-1:0]     term_carry_s4 [RULE_TERMS];
  logic [RULE_TERMS-1:0]    window_s4;
  logic [RULE_TERMS-1:0]    dest_s4;
  logic [15:0]              synapse_s4;
  logic [2*SUM_WIDTH-1:0]   term_scaled   [RULE_TERMS];

  always_comb begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      term_scaled[k] = scale_term(coef_s3[k], product_s3[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RULE_TERMS; k++) begin
      term_sum_s4[k]   <= term_scaled[k][SUM_WIDTH-1:0];
      term_carry_s4[k] <= term_scaled[k][2*SUM_WIDTH-1:SUM_WIDTH];
    end
    window_s4  <= window_s3;
    dest_s4    <= dest_s3;
    synapse_s4 <= synapse_s3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: carry-save sums with rounding bits and old value
  // ---------------------------------------------------------------------------

  logic [8:0]  random_weight;
  logic [8:0]  random_tag;

  assign random_weight = lfsr_state[8:0];
  assign random_tag    = lfsr_state[17:9];

  // The old weight and tag enter at bit 16 beside the rounding bits, so the
  // upper bits of the final sum are already the updated field.
  logic [SUM_WIDTH-1:0]   weight_field;
  logic [SUM_WIDTH-1:0]   tag_field;
  logic [RULE_TERMS-1:0]  to_weight;
  logic [RULE_TERMS-1:0]  to_tag;
  logic [2*SUM_WIDTH-1:0] weight_reduced;
  logic [2*SUM_WIDTH-1:0] tag_reduced;

  assign weight_field = {{(FIELD_WIDTH-8){synapse_s4[7]}}, synapse_s4[7:0], random_weight, 7'd0};
  assign tag_field    = {{(FIELD_WIDTH-4){1'b0}}, synapse_s4[15:12], random_tag, 7'd0};
  assign to_weight    = window_s4 & ~dest_s4;
  assign to_tag       = window_s4 & dest_s4;

  if (RULE_TERMS == 2) begin : g_pair

    // Both terms are added once, and each sum takes the pair, one term or
    // nothing, which saves a second full tree
    logic [2*SUM_WIDTH-1:0] pair_partial;
    logic [2*SUM_WIDTH-1:0] pair;
    logic [2*SUM_WIDTH-1:0] weight_terms;
    logic [2*SUM_WIDTH-1:0] tag_terms;

    function automatic logic [2*SUM_WIDTH-1:0] pick(input logic [1:0] take, input logic [2*SUM_WIDTH-1:0] both,
                                                    input logic [2*SUM_WIDTH-1:0] first,
                                                    input logic [2*SUM_WIDTH-1:0] second);
      pick = (both & {(2*SUM_WIDTH){take == 2'b11}}) | (first & {(2*SUM_WIDTH){take == 2'b01}})
             | (second & {(2*SUM_WIDTH){take == 2'b10}});
    endfunction

    assign pair_partial = compress(term_sum_s4[0], term_carry_s4[0], term_sum_s4[1]);
    assign pair         = compress(pair_partial[SUM_WIDTH-1:0], pair_partial[2*SUM_WIDTH-1:SUM_WIDTH], term_carry_s4[1]);

    assign weight_terms = pick(to_weight, pair, {term_carry_s4[0], term_sum_s4[0]}, {term_carry_s4[1], term_sum_s4[1]});
    assign tag_terms    = pick(to_tag, pair, {term_carry_s4[0], term_sum_s4[0]}, {term_carry_s4[1], term_sum_s4[1]});

    assign weight_reduced = compress(weight_terms[SUM_WIDTH-1:0], weight_terms[2*SUM_WIDTH-1:SUM_WIDTH], weight_field);
    assign tag_reduced    = compress(tag_terms[SUM_WIDTH-1:0], tag_terms[2*SUM_WIDTH-1:SUM_WIDTH], tag_field);

  end else begin : g_trees

    logic [SUM_WIDTH-1:0] weight_operands [OPERANDS];
    logic [SUM_WIDTH-1:0] tag_operands    [OPERANDS];

    always_comb begin
      for (int j = 0; j < OPERANDS; j++) begin
        weight_operands[j] = '0;
        tag_operands[j]    = '0;
      end
      for (int k = 0; k < RULE_TERMS; k++) begin
        if (to_weight[k]) begin
          weight_operands[2*k]   = term_sum_s4[k];
          weight_operands[2*k+1] = term_carry_s4[k];
        end
        if (to_tag[k]) begin
          tag_operands[2*k]      = term_sum_s4[k];
          tag_operands[2*k+1]    = term_carry_s4[k];
        end
      end
      weight_operands[OPERANDS-1] = weight_field;
      tag_operands[OPERANDS-1]    = tag_field;
    end

    // Nine operands to two in four levels of 3:2 compressors
    function automatic logic [2*SUM_WIDTH-1:0] reduce(input logic [SUM_WIDTH-1:0] operands [OPERANDS]);
      logic [2*SUM_WIDTH-1:0] l1a;
      logic [2*SUM_WIDTH-1:0] l1b;
      logic [2*SUM_WIDTH-1:0] l1c;
      logic [2*SUM_WIDTH-1:0] l2a;
      logic [2*SUM_WIDTH-1:0] l2b;
      logic [2*SUM_WIDTH-1:0] l3;
      l1a    = compress(operands[0], operands[1], operands[2]);
      l1b    = compress(operands[3], operands[4], operands[5]);
      l1c    = compress(operands[6], operands[7], operands[8]);
      l2a    = compress(l1a[SUM_WIDTH-1:0], l1a[2*SUM_WIDTH-1:SUM_WIDTH], l1b[SUM_WIDTH-1:0]);
      l2b    = compress(l1b[2*SUM_WIDTH-1:SUM_WIDTH], l1c[SUM_WIDTH-1:0], l1c[2*SUM_WIDTH-1:SUM_WIDTH]);
      l3     = compress(l2a[SUM_WIDTH-1:0], l2a[2*SUM_WIDTH-1:SUM_WIDTH], l2b[SUM_WIDTH-1:0]);
      reduce = compress(l3[SUM_WIDTH-1:0], l3[2*SUM_WIDTH-1:SUM_WIDTH], l2b[2*SUM_WIDTH-1:SUM_WIDTH]);
    endfunction

    assign weight_reduced = reduce(weight_operands);
    assign tag_reduced    = reduce(tag_operands);

  end

  // The low half is added here, so only its carry goes on to stage 6
  logic weight_low_carry;
  logic tag_low_carry;

  assign weight_low_carry = 1'(({1'b0, weight_reduced[15:0]} + {1'b0, weight_reduced[SUM_WIDTH +: 16]}) >> 16);
  assign tag_low_carry    = 1'(({1'b0, tag_reduced[15:0]} + {1'b0, tag_reduced[SUM_WIDTH +: 16]}) >> 16);

  logic [FIELD_WIDTH-1:0] weight_sum_s5;
  logic [FIELD_WIDTH-1:0] weight_carry_s5;
  logic                   weight_carry_in_s5;
  logic [FIELD_WIDTH-1:0] tag_sum_s5;
  logic [FIELD_WIDTH-1:0] tag_carry_s5;
  logic        tag_carry_in_s5;
  logic [3:0]  delay_s5;

  always_ff @(posedge clk) begin
    weight_sum_s5      <= weight_reduced[SUM_WIDTH-1:16];
    weight_carry_s5    <= weight_reduced[2*SUM_WIDTH-1:SUM_WIDTH+16];
    weight_carry_in_s5 <= weight_low_carry;
    tag_sum_s5         <= tag_reduced[SUM_WIDTH-1:16];
    tag_carry_s5       <= tag_reduced[2*SUM_WIDTH-1:SUM_WIDTH+16];
    tag_carry_in_s5    <= tag_low_carry;
    delay_s5           <= synapse_s4[11:8];
  end

  // ---------------------------------------------------------------------------
  // Lane LFSR: x^31 + x^28 + 1, 18 steps per evaluated word
  // ---------------------------------------------------------------------------

  function automatic logic [30:0] lfsr_advance(input logic [30:0] state);
    logic [30:0] next;
    next = state;
    for (int s = 0; s < 18; s++) begin
      next = {next[29:0], next[30] ^ next[27]};
    end
    lfsr_advance = next;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_state <= LFSR_RESET;
    end else if (lfsr_load) begin
      lfsr_state <= lfsr_seed;
    end else if (valid_s4) begin
      lfsr_state <= lfsr_advance(lfsr_state);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: final add and saturation
  // ---------------------------------------------------------------------------

  logic [FIELD_WIDTH-1:0] weight_updated;
  logic [FIELD_WIDTH-1:0] tag_updated;
  logic [7:0]             weight_saturated;
  logic [3:0]             tag_saturated;

  // The carry from the low half rides in an extra bit below both operands,
  // so a single adder takes all three inputs
  assign weight_updated = FIELD_WIDTH'(({weight_sum_s5, weight_carry_in_s5} + {weight_carry_s5, weight_carry_in_s5}) >> 1);
  assign tag_updated    = FIELD_WIDTH'(({tag_sum_s5, tag_carry_in_s5} + {tag_carry_s5, tag_carry_in_s5}) >> 1);

  // In range when the bits above the field all repeat its sign
  always_comb begin
    if (!weight_updated[FIELD_WIDTH-1] && (weight_updated[FIELD_WIDTH-2:7] != '0)) begin
      weight_saturated = 8'h7F;
    end else if (weight_updated[FIELD_WIDTH-1] && (weight_updated[FIELD_WIDTH-2:7] != '1)) begin
      weight_saturated = 8'h80;
    end else begin
      weight_saturated = weight_updated[7:0];
    end

    if (tag_updated[FIELD_WIDTH-1]) begin
      tag_saturated = 4'd0;
    end else if (tag_updated[FIELD_WIDTH-2:4] != '0) begin
      tag_saturated = 4'd15;
    end else begin
      tag_saturated = tag_updated[3:0];
    end
  end

  assign synapse_next = {tag_saturated, delay_s5, weight_saturated};

endmodule
