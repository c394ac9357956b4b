// ---------------------------------------------------------------------------
// spe_sweep_seq.sv  Sweep sequencer: row search, fetch and issue
// ---------------------------------------------------------------------------

module spe_sweep_seq
  import spe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          sweep_start,
  output logic          sweep_done,
  input  logic [3:0]    epoch,
  input  logic [179:0]  pre_factors,
  input  logic          yield,
  input  logic          issue_hold,

  output logic          pre_read_valid,
  output logic [7:0]    pre_read_word,
  input  logic [31:0]   pre_read_data,

  output logic          post_read_valid,
  output logic          post_read_bank,
  output logic [5:0]    post_read_row,
  output logic          post_select_valid,
  output logic          post_select_fresh,
  output logic          post_select_bank,
  output logic          post_select_half,
  output logic [5:0]    post_select_row,

  output logic          syn_read_valid,
  output logic [10:0]   syn_read_addr,
  output logic          syn_write_valid,
  output logic [10:0]   syn_write_addr,
  output logic [7:0]    pre_value,

  input  logic          clear_active,
  input  logic [8:0]    clear_index,
  input  logic          mask_clear,

  input  logic          load_start,
  input  logic          load_write,
  input  logic [7:0]    load_addr,
  input  logic [63:0]   load_wdata,
  output logic [63:0]   load_rdata,

  input  bist_bus_t     bist,
  output logic          bist_fail
);

  localparam int ROW_QUEUE_DEPTH = 16;

  logic sweep_active;

  // ---------------------------------------------------------------------------
  // Row table and non-empty mask
  // ---------------------------------------------------------------------------

  logic        fetch_valid_f1;
  logic [7:0]  fetch_word_f1;
  logic        clear_read;
  logic        clear_read_q;
  logic [7:0]  clear_word_q;

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_rdata;
  logic        table_nonempty;
  logic        load_nonempty;

  assign clear_read = clear_active && !clear_index[8];

  assign table_ce   = fetch_valid_f1 | clear_read | load_start;
  assign table_we   = load_start & load_write;
  assign table_addr = fetch_valid_f1 ? fetch_word_f1 : (clear_read ? clear_index[7:0] : load_addr);

  spe_sram_256x64 u_row_table (
    .clk        (clk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (load_wdata),
    .rdata      (table_rdata),
    .bist_run   (bist.run),
    .bist_clear (bist.clear),
    .bist_ce    (bist.ce),
    .bist_we    (bist.we),
    .bist_addr  (bist.addr),
    .bist_wbit  (bist.wbit),
    .bist_check (bist.check),
    .bist_rbit  (bist.rbit),
    .bist_fail  (bist_fail)
  );

  assign table_nonempty = (table_rdata[15:12] != 4'd0) || (table_rdata[47:44] != 4'd0);
  assign load_nonempty  = (load_wdata[15:12] != 4'd0) || (load_wdata[47:44] != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_read_q <= 1'b0;
    end else begin
      clear_read_q <= clear_read;
    end
  end

  always_ff @(posedge clk) begin
    clear_word_q <= clear_index[7:0];
  end

  // The load port takes the read data in the next cycle
  always_ff @(posedge clk) begin
    load_rdata <= table_rdata;
  end

  // The clear and a row-table load never overlap, so one registered write
  // port serves both
  logic       mask_write;
  logic [7:0] mask_write_word;
  logic       mask_write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_write <= 1'b0;
    end else begin
      mask_write <= clear_read_q | (load_start & load_write);
    end
  end

  always_ff @(posedge clk) begin
    mask_write_word  <= clear_read_q ? clear_word_q : load_addr;
    mask_write_value <= clear_read_q ? table_nonempty : load_nonempty;
  end

  // Reset sets every bit, so a sweep before the rebuild never skips a row
  logic [255:0] row_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_mask <= {256{1'b1}};
    end else if (mask_clear) begin
      row_mask <= 256'd0;
    end else if (mask_write) begin
      row_mask[mask_write_word] <= mask_write_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Two-level search for the next non-empty row-table word
  // ---------------------------------------------------------------------------

  // The summary marks the 16-word groups not yet walked. A group is moved
  // whole into the walk register, so each loop closes over 16 bits only.
  logic [15:0] group_summary;
  logic [15:0] row_mask_summary;
  logic [3:0]  next_group;
  logic        next_any;

  logic        walk_valid;
  logic [3:0]  walk_group;
  logic [15:0] walk_bits;
  logic [3:0]  walk_bit;
  logic        walk_last;
  logic        walk_load;
  logic        search_any;
  logic        fetch_room;
  logic        fetch_fire;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row_mask_summary[j] = |row_mask[16*j +: 16];
    end
  end

  always_comb begin
    next_group = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (group_summary[j]) begin
        next_group = 4'(j);
      end
    end
  end

  always_comb begin
    walk_bit = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (walk_bits[i]) begin
        walk_bit = 4'(i);
      end
    end
  end

  assign next_any   = |group_summary;
  assign walk_last  = ((walk_bits & (walk_bits - 16'd1)) == 16'd0);
  assign fetch_fire = sweep_active && walk_valid && fetch_room;
  assign walk_load  = sweep_active && next_any && (!walk_valid || (fetch_fire && walk_last));
  assign search_any = walk_valid || next_any;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      group_summary <= row_mask_summary;
    end else if (walk_load) begin
      group_summary[next_group] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (fetch_fire && walk_last) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_group <= next_group;
      walk_bits  <= row_mask[16*next_group +: 16];
    end else if (fetch_fire) begin
      walk_bits[walk_bit] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Row fetch: row-table and pre-trace words share the index
  // ---------------------------------------------------------------------------

  logic        fetch_valid_f2;
  logic        fetch_valid_f3;
  logic [10:0] first_even_f3;
  logic [3:0]  length_even_f3;
  logic [7:0]  base_even_f3;
  logic [10:0] first_odd_f3;
  logic [3:0]  length_odd_f3;
  logic [7:0]  base_odd_f3;
  logic [3:0]  length_even;
  logic [3:0]  length_odd;
  logic [11:0] pre_trace_even_f3;
  logic [11:0] pre_trace_odd_f3;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_f1 <= 1'b0;
      fetch_valid_f2 <= 1'b0;
      fetch_valid_f3 <= 1'b0;
    end else begin
      fetch_valid_f1 <= fetch_fire;
      fetch_valid_f2 <= fetch_valid_f1;
      fetch_valid_f3 <= fetch_valid_f2;
    end
  end

  // Fetch registers load every cycle and are used only with their valid.
  // A pre trace keeps its value and stamp, since the rule has no pre
  // activity operand, and is decayed once its row is current.
  always_ff @(posedge clk) begin
    fetch_word_f1     <= {walk_group, walk_bit};
    first_even_f3     <= table_rdata[10:0];
    length_even_f3    <= table_rdata[15:12];
    base_even_f3      <= table_rdata[23:16];
    first_odd_f3      <= table_rdata[42:32];
    length_odd_f3     <= table_rdata[47:44];
    base_odd_f3       <= table_rdata[55:48];
    pre_trace_even_f3 <= {pre_read_data[15:12], pre_read_data[7:0]};
    pre_trace_odd_f3  <= {pre_read_data[31:28], pre_read_data[23:16]};
  end

  // Lengths 9 to 15 count as 8
  assign length_even = (length_even_f3 > 4'd8) ? 4'd8 : length_even_f3;
  assign length_odd  = (length_odd_f3 > 4'd8) ? 4'd8 : length_odd_f3;

  assign pre_read_valid = fetch_valid_f1;
  assign pre_read_word  = fetch_word_f1;

  // ---------------------------------------------------------------------------
  // Row queue: up to two rows pushed per fetch, one row popped at a time
  // ---------------------------------------------------------------------------

  logic [10:0] queue_first  [ROW_QUEUE_DEPTH];
  logic [3:0]  queue_length [ROW_QUEUE_DEPTH];
  logic [7:0]  queue_base   [ROW_QUEUE_DEPTH];
  logic [11:0] queue_pre    [ROW_QUEUE_DEPTH];
  logic [3:0]  queue_write_ptr;
  logic [3:0]  queue_read_ptr;
  logic [4:0]  queue_count;

  logic        push_even;
  logic        push_odd;
  logic        queue_pop;
  logic [2:0]  inflight;

  assign push_even = fetch_valid_f3 && (length_even_f3 != 4'd0);
  assign push_odd  = fetch_valid_f3 && (length_odd_f3 != 4'd0);

  // Room for both rows of every fetch in flight. With 16 entries three
  // fetches stay in flight while up to eight rows wait, so a table whose
  // row-table words each yield one one-word row still issues every cycle.
  assign inflight   = 3'(fetch_valid_f1) + 3'(fetch_valid_f2) + 3'(fetch_valid_f3);
  assign fetch_room = ({1'b0, queue_count} + {2'b0, inflight, 1'b0}) <= 6'd14;

  always_ff @(posedge clk) begin
    if (push_even) begin
      queue_first[queue_write_ptr]  <= first_even_f3;
      queue_length[queue_write_ptr] <= length_even;
      queue_base[queue_write_ptr]   <= base_even_f3;
      queue_pre[queue_write_ptr]    <= pre_trace_even_f3;
    end
    if (push_odd) begin
      queue_first[queue_write_ptr + 4'(push_even)]  <= first_odd_f3;
      queue_length[queue_write_ptr + 4'(push_even)] <= length_odd;
      queue_base[queue_write_ptr + 4'(push_even)]   <= base_odd_f3;
      queue_pre[queue_write_ptr + 4'(push_even)]    <= pre_trace_odd_f3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      queue_write_ptr <= 4'd0;
      queue_read_ptr  <= 4'd0;
      queue_count     <= 5'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 4'(push_even) + 4'(push_odd);
      queue_read_ptr  <= queue_read_ptr + 4'(queue_pop);
      queue_count     <= queue_count + 5'(push_even) + 5'(push_odd) - 5'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue: one synapse word a cycle, bubbles on hazards
  // ---------------------------------------------------------------------------

  logic        current_valid;
  logic [10:0] current_addr;
  logic [7:0]  current_group;
  logic [3:0]  current_left;
  logic [11:0] current_pre;

  logic        history_valid [8];
  logic [10:0] history_addr  [8];

  logic        same_word;
  logic        bank_busy;
  logic        issue;
  logic        current_next_row;

  // A word decided now is read two cycles later and written back nine
  // cycles later, so it must not meet a word decided in the last seven
  // cycles, nor the bank of the word decided seven cycles ago.
  always_comb begin
    same_word = 1'b0;
    for (int j = 0; j < 7; j++) begin
      if (history_valid[j] && (history_addr[j] == current_addr)) begin
        same_word = 1'b1;
      end
    end
  end

  assign bank_busy = history_valid[6] && (history_addr[6][2:0] == current_addr[2:0]);
  assign issue     = current_valid && !yield && !issue_hold && !same_word && !bank_busy;

  assign current_next_row = (!current_valid || (issue && (current_left == 4'd1)));
  assign queue_pop        = current_next_row && (queue_count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      current_valid <= 1'b0;
    end else if (current_next_row) begin
      current_valid <= (queue_count != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_addr  <= queue_first[queue_read_ptr];
      current_group <= queue_base[queue_read_ptr];
      current_left  <= queue_length[queue_read_ptr];
      current_pre   <= queue_pre[queue_read_ptr];
    end else if (issue) begin
      current_addr  <= current_addr + 11'd1;
      current_group <= current_group + 8'd1;
      current_left  <= current_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++) begin
        history_valid[j] <= 1'b0;
      end
    end else begin
      history_valid[0] <= issue;
      for (int j = 1; j < 8; j++) begin
        history_valid[j] <= history_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_addr[0] <= current_addr;
    for (int j = 1; j < 8; j++) begin
      history_addr[j] <= history_addr[j-1];
    end
  end

  assign syn_read_valid  = history_valid[0];
  assign syn_read_addr   = history_addr[0];
  assign syn_write_valid = history_valid[7];
  assign syn_write_addr  = history_addr[7];

  // ---------------------------------------------------------------------------
  // Post word reads and held words
  // ---------------------------------------------------------------------------

  logic       hold_valid [2];
  logic [5:0] hold_row   [2];
  logic       post_bank;
  logic [5:0] post_row;
  logic       post_reuse;

  assign post_bank  = current_group[1];
  assign post_row   = current_group[7:2];
  assign post_reuse = hold_valid[post_bank] && (hold_row[post_bank] == post_row);

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
    end else if (issue && !post_reuse) begin
      hold_valid[post_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !post_reuse) begin
      hold_row[post_bank] <= post_row;
    end
  end

  logic       select_valid_s1;
  logic       select_fresh_s1;
  logic       select_bank_s1;
  logic       select_half_s1;
  logic [5:0] select_row_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_read_valid   <= 1'b0;
      select_valid_s1   <= 1'b0;
      post_select_valid <= 1'b0;
    end else begin
      post_read_valid   <= issue && !post_reuse;
      select_valid_s1   <= issue;
      post_select_valid <= select_valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    post_read_bank    <= post_bank;
    post_read_row     <= post_row;
    select_fresh_s1   <= !post_reuse;
    select_bank_s1    <= post_bank;
    select_half_s1    <= current_group[0];
    select_row_s1     <= post_row;
    post_select_fresh <= select_fresh_s1;
    post_select_bank  <= select_bank_s1;
    post_select_half  <= select_half_s1;
    post_select_row   <= select_row_s1;
  end

  // Pre operand rides beside the word up to the operand select stage
  logic [7:0] pre_value_decayed;
  logic [3:0] pre_activity_decayed;
  logic [7:0] pre_value_s2;
  logic [7:0] pre_value_s3;

  spe_decay u_pre_decay (
    .clk          (clk),
    .trace        ({current_pre[11:8], 4'd0, current_pre[7:0]}),
    .epoch        (epoch),
    .scale_digits (pre_factors),
    .value        (pre_value_decayed),
    .activity     (pre_activity_decayed)
  );

  always_ff @(posedge clk) begin
    pre_value_s2 <= pre_value_decayed;
    pre_value_s3 <= pre_value_s2;
    pre_value    <= pre_value_s3;
  end

  // ---------------------------------------------------------------------------
  // Sweep state
  // ---------------------------------------------------------------------------

  logic history_any;

  always_comb begin
    history_any = 1'b0;
    for (int j = 0; j < 8; j++) begin
      history_any = history_any | history_valid[j];
    end
  end

  // Done once the last word is in its write-back cycle. An empty table
  // still waits for the post spikes of the closing epoch.
  assign sweep_done = sweep_active && !issue_hold && !search_any && !fetch_valid_f1 && !fetch_valid_f2 && !fetch_valid_f3
                      && (queue_count == 5'd0) && !current_valid && !history_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_done) begin
      sweep_active <= 1'b0;
    end
  end

endmodule
