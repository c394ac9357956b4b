// ---------------------------------------------------------------------------
// spe_mbist.sv  March C- controller for the memory collars
// ---------------------------------------------------------------------------

module spe_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_run,
  output logic       bist_clear,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_check,
  output logic       bist_rbit
);

  // March elements, in order
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0         = 3'd5;

  logic       busy_reg;
  logic       done_reg;
  logic       marching;
  logic [2:0] element;
  logic [7:0] index;
  logic       write_phase;
  logic [1:0] tail;

  logic       launch;
  logic       read_write_pair;
  logic       step_write;
  logic       address_done;
  logic       march_done;
  logic [7:0] step_address;

  logic       run_reg;
  logic       clear_reg;
  logic       ce_reg;
  logic       we_reg;
  logic       check_reg;
  logic [7:0] address_reg;
  logic       wbit_reg;
  logic       rbit_reg;

  assign launch = start & ~busy_reg;

  // Current step
  assign read_write_pair = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign step_write      = (element == ELEMENT_W0) || write_phase;
  assign address_done    = ~read_write_pair | write_phase;
  assign march_done      = address_done && (index == 8'd255) && (element == ELEMENT_R0);
  assign step_address    = ((element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0)) ? ~index : index;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_reg    <= 1'b0;
      done_reg    <= 1'b0;
      marching    <= 1'b0;
      element     <= ELEMENT_W0;
      index       <= 8'd0;
      write_phase <= 1'b0;
      tail        <= 2'b00;
    end else begin
      tail <= {tail[0], march_done & marching};

      if (launch) begin
        busy_reg    <= 1'b1;
        done_reg    <= 1'b0;
        marching    <= 1'b1;
        element     <= ELEMENT_W0;
        index       <= 8'd0;
        write_phase <= 1'b0;
      end else if (marching) begin
        if (!address_done) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          index       <= index + 8'd1;
          if (index == 8'd255) begin
            element <= element + 3'd1;
          end
          if (march_done) begin
            marching <= 1'b0;
          end
        end
      end

      // The last compare lands in the collars two cycles after the last
      // step leaves the sequencer, so done waits for it.
      if (tail[1]) begin
        busy_reg <= 1'b0;
        done_reg <= 1'b1;
      end
    end
  end

  // Broadcast bus registers. The clear is held through reset because the
  // collar fail flags have no reset of their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_reg   <= 1'b0;
      clear_reg <= 1'b1;
      ce_reg    <= 1'b0;
      we_reg    <= 1'b0;
      check_reg <= 1'b0;
    end else begin
      run_reg   <= launch | marching;
      clear_reg <= launch;
      ce_reg    <= marching;
      we_reg    <= marching & step_write;
      check_reg <= marching & ~step_write;
    end
  end

  always_ff @(posedge clk) begin
    address_reg <= step_address;
    wbit_reg    <= (element == ELEMENT_UP_R0_W1) || (element == ELEMENT_DOWN_R0_W1);
    rbit_reg    <= (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R1_W0);
  end

  assign busy       = busy_reg;
  assign done       = done_reg;
  assign bist_run   = run_reg;
  assign bist_clear = clear_reg;
  assign bist_ce    = ce_reg;
  assign bist_we    = we_reg;
  assign bist_addr  = address_reg;
  assign bist_wbit  = wbit_reg;
  assign bist_check = check_reg;
  assign bist_rbit  = rbit_reg;

endmodule
