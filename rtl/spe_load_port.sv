// ---------------------------------------------------------------------------
// spe_load_port.sv  Load request decode and in-order readback
// ---------------------------------------------------------------------------

module spe_load_port (
  input  logic          clk,
  input  logic          gclk,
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

  input  logic [127:0]  syn_rdata,
  input  logic [63:0]   row_rdata,
  input  logic          pre_done,
  input  logic [31:0]   pre_rdata,
  input  logic          post_done,
  input  logic [127:0]  post_rdata,

  output logic          rsp_valid,
  output logic [127:0]  rsp_data,
  input  logic          rsp_ready
);

  localparam int RESPONSE_DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Request register (free-running clock)
  // ---------------------------------------------------------------------------

  logic       request_valid;
  logic       request_started;
  logic       request_syn;
  logic       request_row;
  logic       request_pre;
  logic       request_post;
  logic       request_trace;
  logic       issue;
  logic       trace_done;
  logic       row_blocked;

  logic       target_syn;
  logic       target_row;
  logic       target_pre;
  logic       target_post;

  assign target_syn  = (addr[12:11] == 2'b00);
  assign target_row  = (addr[12:8] == 5'h08);
  assign target_pre  = (addr[12:8] == 5'h09);
  assign target_post = (addr[12:8] == 5'h0A);

  // The epoch is taken at acceptance, like a spike stamp
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= write;
      request_addr  <= addr[10:0];
      request_wdata <= wdata;
      request_epoch <= epoch;
      request_syn   <= target_syn;
      request_row   <= target_row;
      request_pre   <= target_pre;
      request_post  <= target_post;
    end
  end

  assign request_trace = request_pre | request_post;

  // Synapse, row and unmapped requests leave the register as they issue. A
  // trace request stays until its unit is done, since the unit reads the
  // request fields up to its write.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid   <= 1'b0;
      request_started <= 1'b0;
    end else if (accept) begin
      request_valid   <= 1'b1;
      request_started <= 1'b0;
    end else if (issue && !request_trace) begin
      request_valid   <= 1'b0;
    end else if (issue) begin
      request_started <= 1'b1;
    end else if (trace_done) begin
      request_valid   <= 1'b0;
    end
  end

  assign issue      = request_valid && !request_started && !row_blocked;
  assign syn_start  = issue && request_syn;
  assign row_start  = issue && request_row;
  assign pre_start  = issue && request_pre;
  assign post_start = issue && request_post;
  assign trace_done = request_started && ((request_pre && pre_done) || (request_post && post_done));

  assign post_hold = request_valid && request_post;
  assign pre_hold  = request_valid && request_pre;

  // ---------------------------------------------------------------------------
  // Read tracking: synapse and unmapped reads answer three cycles after
  // issue, row-table reads two cycles after
  // ---------------------------------------------------------------------------

  logic [3:1] stage_valid;
  logic [3:1] stage_read;
  logic [3:1] stage_row;
  logic [3:1] stage_syn;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue && !request_trace};
    end
  end

  always_ff @(posedge gclk) begin
    stage_read <= {stage_read[2:1], !request_write};
    stage_row  <= {stage_row[2:1], request_row};
    stage_syn  <= {stage_syn[2:1], request_syn};
  end

  // A row read right behind a synapse read would answer in the same cycle
  assign row_blocked = request_row && !request_write && stage_valid[1] && stage_read[1] && !stage_row[1];

  logic         row_answer;
  logic         other_answer;
  logic         response_push;
  logic [127:0] response_in;

  assign row_answer    = stage_valid[2] && stage_read[2] && stage_row[2];
  assign other_answer  = stage_valid[3] && stage_read[3] && !stage_row[3];
  assign response_push = row_answer || other_answer || (trace_done && !request_write);

  always_comb begin
    if (row_answer) begin
      response_in = {64'd0, row_rdata};
    end else if (other_answer) begin
      response_in = stage_syn[3] ? syn_rdata : 128'd0;
    end else if (request_pre) begin
      response_in = {96'd0, pre_rdata};
    end else begin
      response_in = post_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------

  // Reads are counted from their acceptance until their response is taken,
  // and no request is accepted while the queue is spoken for, so every
  // accepted read issues at once and finds room for its response. Nothing
  // that waits on busy waits on the host taking a response.
  logic [1:0]   reads_open;
  logic         response_pop;
  logic [127:0] response_data [RESPONSE_DEPTH];
  logic         response_write_ptr;
  logic         response_read_ptr;
  logic [1:0]   response_count;

  assign response_pop = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open <= 2'd0;
    end else begin
      reads_open <= reads_open + 2'(accept && !write) - 2'(response_pop);
    end
  end

  always_ff @(posedge gclk) begin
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

  always_ff @(posedge gclk) begin
    if (response_push) begin
      response_data[response_write_ptr] <= response_in;
    end
  end

  // Responses leave from the queue only: the trace units' read data arrives
  // late in the cycle and cannot reach ld_rsp_data within the port budget.
  assign rsp_valid = (response_count != 2'd0);
  assign rsp_data  = response_data[response_read_ptr];

  assign can_accept   = (!request_valid || (issue && !request_trace)) && (reads_open != 2'(RESPONSE_DEPTH));
  assign busy         = request_valid || (stage_valid != 3'd0);

endmodule
