// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift flush of every chain in a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int DEPTH  = 8192;

  // Clocks
  // All three run at 100 MHz, the shift rate of the shift-mode constraints.
  // They are offset by a third of a period so that a chain that crosses a
  // domain cannot pass by sharing edges.
  logic core_clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #5 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #5 mesh_clk = ~mesh_clk;
  end
  initial begin
    #6.7;
    forever #5 reg_clk = ~reg_clk;
  end

  // Shift mode
  logic        core_rst_n = 1'b1;
  logic        mesh_rst_n = 1'b1;
  logic        reg_rst_n  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  quendar_spe dut (
    .core_clk       (core_clk),
    .mesh_clk       (mesh_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .mesh_rst_n     (mesh_rst_n),
    .reg_rst_n      (reg_rst_n),
    .nc_pre_valid   (1'b0),
    .nc_pre_ready   (),
    .nc_pre_axon    (9'd0),
    .nc_post_valid  (1'b0),
    .nc_post_ready  (),
    .nc_post_neuron (11'd0),
    .nc_rwd_valid   (1'b0),
    .nc_rwd_ready   (),
    .nc_rwd_value   (8'd0),
    .nc_epoch_valid (1'b0),
    .nc_epoch_ready (),
    .nc_sweep_busy  (),
    .ld_req_valid   (1'b0),
    .ld_req_ready   (),
    .ld_req_write   (1'b0),
    .ld_req_addr    (13'd0),
    .ld_req_data    (128'd0),
    .ld_rsp_valid   (),
    .ld_rsp_ready   (1'b0),
    .ld_rsp_data    (),
    .mesh_w_in      (144'd0),
    .mesh_e_out     (),
    .mesh_e_in      (144'd0),
    .mesh_w_out     (),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain list
  int    length [CHAINS];
  int    domain [CHAINS];
  string clock  [CHAINS];
  int    cycles;

  logic  pattern  [CHAINS][DEPTH];
  logic  observed [CHAINS][DEPTH];
  int    count    [3];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  initial begin
    string      file_name;
    string      line;
    string      name;
    int         file;
    int         index;
    int         size;
    int         found;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: FAIL, no +chains= file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", file_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", index, name, size) != 3 || index < 0 || index >= CHAINS) begin
        $display("scan_shift: FAIL, unreadable chain line '%s'", line);
        $finish;
      end
      if (name == "core_clk") begin
        domain[index] = 0;
      end else if (name == "mesh_clk") begin
        domain[index] = 1;
      end else if (name == "reg_clk") begin
        domain[index] = 2;
      end else begin
        $display("scan_shift: FAIL, chain %0d on unknown clock %s", index, name);
        $finish;
      end
      clock[index]  = name;
      length[index] = size;
      found++;
    end
    $fclose(file);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $finish;
      end
      if (2 * length[chain] + MARGIN > cycles) begin
        cycles = 2 * length[chain] + MARGIN;
      end
    end
    if (found != CHAINS || cycles > DEPTH) begin
      $display("scan_shift: FAIL, %0d chain lines, %0d cycles for a depth of %0d", found, cycles, DEPTH);
      $finish;
    end

    // Pattern, one seed a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 + 32'h9e37_79b9 * chain;
      for (int bit_index = 0; bit_index < DEPTH; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
    end
    count = '{0, 0, 0};
  end

  // Shift
  // Bit n of the pattern is applied before rising edge n + 1, and scan_out
  // is read on the falling edge after rising edge n, so a chain of length L
  // returns bit n - L.
  task automatic shift(input int clock_domain);
    count[clock_domain]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock_domain && count[clock_domain] < DEPTH) begin
        observed[chain][count[clock_domain]] = scan_out[chain];
        scan_in[chain] = pattern[chain][count[clock_domain]];
      end
    end
  endtask

  always @(negedge core_clk) shift(0);
  always @(negedge mesh_clk) shift(1);
  always @(negedge reg_clk)  shift(2);

  // Check
  // Bits L to 2L + MARGIN - 1 must return the pattern with one polarity for
  // the whole chain. On a failure every other delay is tried, to tell a
  // wrong length from a broken or crossed chain.
  task automatic compare(input int chain, input int delay, input logic invert, input int limit,
                         output int wrong, output int unknown);
    wrong = 0;
    unknown = 0;
    for (int n = delay; n < delay + length[chain] + MARGIN && n < cycles && wrong + unknown <= limit; n++) begin
      if ($isunknown(observed[chain][n])) begin
        unknown++;
      end else if (observed[chain][n] !== (pattern[chain][n - delay] ^ invert)) begin
        wrong++;
      end
    end
  endtask

  initial begin
    int    failed;
    int    wrong;
    int    unknown;
    int    other_wrong;
    int    other_unknown;
    string outcome;
    int    found;
    logic  invert;
    string polarity;

    #1;
    while (count[0] < cycles || count[1] < cycles || count[2] < cycles) begin
      @(posedge core_clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = observed[chain][length[chain]] ^ pattern[chain][0];
      polarity = (invert === 1'b1) ? "inverted" : "true";
      if ($isunknown(invert)) begin
        invert = 1'b0;
        polarity = "unknown";
      end
      compare(chain, length[chain], invert, DEPTH, wrong, unknown);

      if (wrong == 0 && unknown == 0) begin
        $display("scan_shift: chain %2d  %-8s  length %5d  %-8s  PASS",
                 chain, clock[chain], length[chain], polarity);
      end else begin
        failed++;
        found = -1;
        for (int delay = 0; delay < cycles - MARGIN && found < 0; delay++) begin
          for (int sense = 0; sense < 2 && found < 0; sense++) begin
            compare(chain, delay, sense[0], 0, other_wrong, other_unknown);
            if (other_wrong == 0 && other_unknown == 0) begin
              found = delay;
            end
          end
        end
        outcome = "pattern not found at any delay";
        if (found >= 0) begin
          outcome = $sformatf("pattern returns after %0d cycles", found);
        end
        $display("scan_shift: chain %2d  %-8s  length %5d  %-8s  FAIL, %0d wrong and %0d unknown of %0d bits, %s",
                 chain, clock[chain], length[chain], polarity, wrong, unknown, length[chain] + MARGIN, outcome);
      end
    end

    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains flushed in %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule


// ---------------------------------------------------------------------------
// Scan flops with a clock-to-Q delay
// ---------------------------------------------------------------------------
// The kit's models and the clock tree cells have no delay, so a flop on a
// deeper leaf clocks some delta cycles after its scan neighbour's QN has
// already changed, and the chain shifts through. The netlist's SDFH cells
// are mapped onto these, which keep the kit's model and delay QN by 100 ps.

module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx1_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx2_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx3_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx4_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = model_qn;
endmodule
