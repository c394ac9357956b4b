// ---------------------------------------------------------------------------
// spe_reg_port.sv  Register port front end and clock crossing
// ---------------------------------------------------------------------------

module spe_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_hold,
  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  logic        request;
  logic        acknowledge_synced;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_reg;
  logic [31:0] rdata_reg;
  logic        capture;

  logic        request_synced;
  logic        busy;
  logic        abandoned;
  logic        acknowledge;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] rdata_hold;
  logic        start;

  // ---------------------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------------------

  // A new access waits for the acknowledge of the last one to clear, which
  // matters after a reg_rst that abandoned an access still in the core.
  assign capture = reg_req & ~request & ~ack_reg & ~acknowledge_synced;

  // Request drops as soon as the acknowledge arrives, so a core reset can
  // never make the core execute an access that was already acknowledged.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request   <= 1'b0;
      ack_reg   <= 1'b0;
      rdata_reg <= '0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end

      if (request && acknowledge_synced) begin
        request   <= 1'b0;
        ack_reg   <= 1'b1;
        rdata_reg <= rdata_hold;
      end

      if (ack_reg && !reg_req && !acknowledge_synced) begin
        ack_reg <= 1'b0;
      end
    end
  end

  // Command holding registers
  always_ff @(posedge reg_clk) begin
    if (capture && !reg_rst) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  spe_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign reg_ack   = ack_reg & ~reg_rst;
  assign reg_rdata = rdata_reg;

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  spe_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign start = request_synced & ~busy & ~acknowledge & ~core_hold;

  // A request that falls while the access runs was abandoned by a reg_rst.
  // The access still completes once, but it is not acknowledged. This relies
  // on the three-cycle reg_rst lasting well over two core_clk cycles.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy        <= 1'b0;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        abandoned <= 1'b0;
      end

      if (busy && !request_synced) begin
        abandoned <= 1'b1;
      end

      if (busy && cmd_done) begin
        busy        <= 1'b0;
        acknowledge <= request_synced & ~abandoned;
      end

      if (acknowledge && !request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Command fields, stable in the holding registers while request is high
  always_ff @(posedge core_clk) begin
    if (start && !core_rst) begin
      command_we    <= hold_we;
      command_addr  <= hold_addr;
      command_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && cmd_done) begin
      rdata_hold <= cmd_rdata;
    end
  end

  assign cmd_valid = busy;
  assign cmd_we    = command_we;
  assign cmd_addr  = command_addr;
  assign cmd_wdata = command_wdata;

endmodule
