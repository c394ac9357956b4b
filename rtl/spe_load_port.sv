// ---------------------------------------------------------------------------
// spe_load_port.sv  Load request decode and in-order readback
// ---------------------------------------------------------------------------

module spe_load_port (
  input  logic          clk,
  input  logic          rst,

  input  logic          accept,
  input  logic          write,
  input  logic [12:0]   addr,
  input  logic [127:0]  wdata,
  input  logic [3:0]    epoch,
  output logic          can_accept,
  output logic          busy,
  output logic          post_hold,
  output logic          pre_hold,

  output logic          syn_start,
  output logic          row_start,
  output logic          pre_start,
  output logic          post_start,
  output logic          request_write,
  output logic [10:0]   request_addr,
  output logic [127:0]  request_wdata,
  output logic [3:0]    request_epoch,

  input  logic          syn_done,
  input  logic [127:0]  syn_rdata,
  input  logic          row_done,
  input  logic [63:0]   row_rdata,
  input  logic          pre_done,
  input  logic [31:0]   pre_rdata,
  input  logic          post_done,
  input  logic [127:0]  post_rdata,

  output logic          rsp_valid,
  output logic [127:0]  rsp_data,
  input  logic          rsp_ready
);

  localparam logic [2:0] TARGET_SYN  = 3'd0;
  localparam logic [2:0] TARGET_ROW  = 3'd1;
  localparam logic [2:0] TARGET_PRE  = 3'd2;
  localparam logic [2:0] TARGET_POST = 3'd3;
  localparam logic [2:0] TARGET_NONE = 3'd4;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic       request_valid;
  logic       request_started;
  logic [2:0] request_target;
  logic [2:0] target;
  logic       request_done;
  logic [127:0] request_rdata;

  always_comb begin
    if (addr[12:11] == 2'b00) begin
      target = TARGET_SYN;
    end else if (addr[12:8] == 5'h08) begin
      target = TARGET_ROW;
    end else if (addr[12:8] == 5'h09) begin
      target = TARGET_PRE;
    end else if (addr[12:8] == 5'h0A) begin
      target = TARGET_POST;
    end else begin
      target = TARGET_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid   <= 1'b0;
      request_started <= 1'b0;
    end else if (accept) begin
      request_valid   <= 1'b1;
      request_started <= 1'b0;
    end else begin
      if (request_valid && !request_started) begin
        request_started <= 1'b1;
      end
      if (request_done) begin
        request_valid <= 1'b0;
      end
    end
  end

  // The epoch is taken at acceptance, like a spike stamp
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write  <= write;
      request_addr   <= addr[10:0];
      request_wdata  <= wdata;
      request_epoch  <= epoch;
      request_target <= target;
    end
  end

  logic start;

  assign start      = request_valid && !request_started;
  assign syn_start  = start && (request_target == TARGET_SYN);
  assign row_start  = start && (request_target == TARGET_ROW);
  assign pre_start  = start && (request_target == TARGET_PRE);
  assign post_start = start && (request_target == TARGET_POST);

  always_comb begin
    case (request_target)
      TARGET_SYN: begin
        request_done  = syn_done;
        request_rdata = syn_rdata;
      end
      TARGET_ROW: begin
        request_done  = row_done;
        request_rdata = {64'd0, row_rdata};
      end
      TARGET_PRE: begin
        request_done  = pre_done;
        request_rdata = {96'd0, pre_rdata};
      end
      TARGET_POST: begin
        request_done  = post_done;
        request_rdata = post_rdata;
      end
      default: begin
        request_done  = start;
        request_rdata = 128'd0;
      end
    endcase
  end

  assign busy      = request_valid;
  assign post_hold = request_valid && (request_target == TARGET_POST);
  assign pre_hold  = request_valid && (request_target == TARGET_PRE);

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------

  logic [127:0] response_data [2];
  logic         response_write_ptr;
  logic         response_read_ptr;
  logic [1:0]   response_count;
  logic         response_push;
  logic         response_pop;

  assign response_push = request_valid && request_done && !request_write;
  assign response_pop  = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write_ptr <= 1'b0;
      response_read_ptr  <= 1'b0;
      response_count     <= 2'd0;
    end else begin
      response_write_ptr <= response_write_ptr ^ response_push;
      response_read_ptr  <= response_read_ptr ^ response_pop;
      response_count     <= response_count + 2'(response_push) - 2'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_data[response_write_ptr] <= request_rdata;
    end
  end

  assign rsp_valid  = (response_count != 2'd0);
  assign rsp_data   = response_data[response_read_ptr];
  assign can_accept = !request_valid && (response_count != 2'd2);

endmodule
