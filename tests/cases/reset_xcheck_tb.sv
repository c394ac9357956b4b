// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state reset check of the control outputs
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int HOLD_NS       = 100;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCH_CYCLES  = 600;

  // Clocks
  logic core_clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #0.4545 core_clk = ~core_clk;
  always #0.5    mesh_clk = ~mesh_clk;
  always #5.0    reg_clk  = ~reg_clk;

  // Resets
  logic core_rst_n = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  // Idle inputs
  logic           nc_pre_valid   = 1'b0;
  logic [8:0]     nc_pre_axon    = '0;
  logic           nc_post_valid  = 1'b0;
  logic [10:0]    nc_post_neuron = '0;
  logic           nc_rwd_valid   = 1'b0;
  logic [7:0]     nc_rwd_value   = '0;
  logic           nc_epoch_valid = 1'b0;
  logic           ld_req_valid   = 1'b0;
  logic           ld_req_write   = 1'b0;
  logic [12:0]    ld_req_addr    = '0;
  logic [127:0]   ld_req_data    = '0;
  logic           ld_rsp_ready   = 1'b1;
  logic [143:0]   mesh_w_in      = '0;
  logic [143:0]   mesh_e_in      = '0;
  logic           reg_req        = 1'b0;
  logic           reg_we         = 1'b0;
  logic [11:0]    reg_addr       = '0;
  logic [31:0]    reg_wdata      = '0;
  logic           scan_en        = 1'b0;
  logic [15:0]    scan_in        = '0;

  // Outputs
  logic           nc_pre_ready;
  logic           nc_post_ready;
  logic           nc_rwd_ready;
  logic           nc_epoch_ready;
  logic           nc_sweep_busy;
  logic           ld_req_ready;
  logic           ld_rsp_valid;
  logic [127:0]   ld_rsp_data;
  logic [143:0]   mesh_e_out;
  logic [143:0]   mesh_w_out;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic [15:0]    scan_out;

  quendar_spe dut (.*);

  // Control outputs, in the order of the names below
  wire [7:0] control = {nc_pre_ready, nc_post_ready, nc_rwd_ready, nc_epoch_ready,
                        nc_sweep_busy, ld_req_ready, ld_rsp_valid, reg_ack};
  wire [7:0] zero_in_reset = 8'b1111_0111;

  string names [8] = '{"nc_pre_ready", "nc_post_ready", "nc_rwd_ready", "nc_epoch_ready",
                       "nc_sweep_busy", "ld_req_ready", "ld_rsp_valid", "reg_ack"};

  int errors = 0;

  function automatic void check_known(input string phase, input int cycle);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (control[7 - bit_index] !== 1'b0 && control[7 - bit_index] !== 1'b1) begin
        if (errors < 20) begin
          $display("reset_xcheck: %s cycle %0d: %s is %b", phase, cycle, names[bit_index],
                   control[7 - bit_index]);
        end
        errors++;
      end
    end
  endfunction

  function automatic void check_zero(input string phase);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (zero_in_reset[7 - bit_index] && control[7 - bit_index] !== 1'b0) begin
        $display("reset_xcheck: %s: %s is %b, not 0", phase, names[bit_index], control[7 - bit_index]);
        errors++;
      end
    end
  endfunction

  // Reset sequence and checks
  initial begin
    #(HOLD_NS);
    @(negedge reg_clk);
    check_zero("in reset");

    fork
      begin @(negedge reg_clk);  reg_rst_n  = 1'b1; end
      begin @(negedge mesh_clk); mesh_rst_n = 1'b1; end
      begin @(negedge core_clk); core_rst_n = 1'b1; end
    join

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_known("after reset", SETTLE_CYCLES + cycle);
    end

    if (errors == 0) begin
      $display("reset_xcheck: PASS, 8 control outputs known for %0d core cycles after reset", WATCH_CYCLES);
    end else begin
      $display("reset_xcheck: FAIL, %0d violations", errors);
    end
    $finish;
  end

endmodule
