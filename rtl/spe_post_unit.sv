// ---------------------------------------------------------------------------
// spe_post_unit.sv  Post-trace banks, spike queue and updates
// ---------------------------------------------------------------------------

module spe_post_unit
  import spe_pkg::*;
(
  input  logic          clk,
  input  logic          gclk,
  input  logic          rst,

  input  logic          spike_accept,
  input  logic [10:0]   spike_neuron,
  input  logic [3:0]    epoch,
  input  logic [7:0]    increment,
  input  logic [179:0]  scale_digits,
  output logic          queue_space,
  output logic          yield,

  input  logic          sweep_start,
  input  logic          sweep_read_valid,
  input  logic          sweep_read_bank,
  input  logic [5:0]    sweep_read_row,
  input  logic          select_valid,
  input  logic          select_fresh,
  input  logic          select_bank,
  input  logic          select_half,
  input  logic [5:0]    select_row,
  output logic [127:0]  select_data,

  input  logic          scrub_start,
  input  logic [1:0]    scrub_quarter,
  output logic          scrub_busy,

  input  logic          clear_active,
  input  logic [8:0]    clear_index,

  input  logic          load_start,
  input  logic          load_write,
  input  logic [7:0]    load_group,
  input  logic [127:0]  load_wdata,
  input  logic [3:0]    load_epoch,
  output logic          load_done,
  output logic [127:0]  load_rdata,

  output logic          old_pending,
  output logic          idle,

  input  bist_bus_t     bist,
  output logic [1:0]    bist_fail
);

  localparam int QUEUE_DEPTH   = 80;
  localparam int YIELD_LEVEL   = 76;
  localparam int ENTRIES       = 4;

  localparam logic [1:0] OP_SPIKE = 2'd0;
  localparam logic [1:0] OP_SCRUB = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // Spike capture and occupancy (free-running clock)
  // ---------------------------------------------------------------------------

  logic        staging_valid;
  logic [10:0] staging_neuron;
  logic [3:0]  staging_epoch;
  logic [6:0]  spike_count;
  logic [6:0]  spike_count_next;
  logic        head_take;
  logic        head_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= spike_accept;
    end
  end

  // The stamp is the epoch of the acceptance cycle
  always_ff @(posedge clk) begin
    if (spike_accept) begin
      staging_neuron <= spike_neuron;
      staging_epoch  <= epoch;
    end
  end

  logic [6:0] spike_count_kept;
  logic [6:0] spike_count_added;

  // Both outcomes are prepared ahead, so the port handshake only selects
  assign spike_count_kept  = spike_count - 7'(head_take_q);
  assign spike_count_added = spike_count + 7'd1 - 7'(head_take_q);
  assign spike_count_next  = spike_accept ? spike_count_added : spike_count_kept;

  // A taken spike leaves the count one cycle late, which only delays the
  // ready by a cycle when the queue is exactly full
  always_ff @(posedge clk) begin
    if (rst) begin
      head_take_q <= 1'b0;
    end else begin
      head_take_q <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spike_count <= 7'd0;
      queue_space <= 1'b0;
      yield       <= 1'b0;
    end else begin
      spike_count <= spike_count_next;
      queue_space <= spike_accept ? (spike_count_added < 7'(QUEUE_DEPTH)) : (spike_count_kept < 7'(QUEUE_DEPTH));
      yield       <= spike_accept ? (spike_count_added >= 7'(YIELD_LEVEL)) : (spike_count_kept >= 7'(YIELD_LEVEL));
    end
  end

  // ---------------------------------------------------------------------------
  // Spike queue
  // ---------------------------------------------------------------------------

  logic [10:0] queue_neuron [QUEUE_DEPTH];
  logic [3:0]  queue_epoch  [QUEUE_DEPTH];
  logic [6:0]  queue_write_ptr;
  logic [6:0]  queue_read_ptr;
  logic [6:0]  queue_count;
  logic        queue_pop;
  logic        queue_bypass;
  logic        queue_push;

  // ---------------------------------------------------------------------------
  // Head register: the next operation, from the scrub, a trace load or a spike
  // ---------------------------------------------------------------------------

  logic       head_valid;
  logic [1:0] head_type;
  logic       head_bank;
  logic [5:0] head_row;
  logic [3:0] head_slot;
  logic [3:0] head_epoch;

  logic       scrub_active;
  logic [5:0] scrub_next;
  logic [1:0] scrub_quarter_q;
  logic       scrub_in_flight;
  logic       load_pending;
  logic       scrub_fill;
  logic       load_fill;
  logic       s0_load;

  // The head refills only while empty, which keeps the operation issue
  // logic off the queue pointers
  assign scrub_fill   = !head_valid && scrub_active && !scrub_next[5];
  assign load_fill    = !head_valid && !scrub_fill && load_pending && !staging_valid && (queue_count == 7'd0);
  assign queue_pop    = !head_valid && !scrub_fill && (queue_count != 7'd0);
  assign queue_bypass = !head_valid && !scrub_fill && staging_valid && (queue_count == 7'd0);
  assign queue_push   = staging_valid && !queue_bypass;
  assign head_take    = s0_load && (head_type == OP_SPIKE);

  always_ff @(posedge gclk) begin
    if (queue_push) begin
      queue_neuron[queue_write_ptr] <= staging_neuron;
      queue_epoch[queue_write_ptr]  <= staging_epoch;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_ptr <= 7'd0;
      queue_read_ptr  <= 7'd0;
      queue_count     <= 7'd0;
      head_valid      <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= (queue_write_ptr == 7'(QUEUE_DEPTH - 1)) ? 7'd0 : queue_write_ptr + 7'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == 7'(QUEUE_DEPTH - 1)) ? 7'd0 : queue_read_ptr + 7'd1;
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
      if (scrub_fill || load_fill || queue_pop || queue_bypass) begin
        head_valid <= 1'b1;
      end else if (s0_load) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic [10:0] fill_neuron;
  logic [3:0]  fill_epoch;

  assign fill_neuron = queue_pop ? queue_neuron[queue_read_ptr] : staging_neuron;
  assign fill_epoch  = queue_pop ? queue_epoch[queue_read_ptr] : staging_epoch;

  always_ff @(posedge gclk) begin
    if (scrub_fill) begin
      head_type  <= OP_SCRUB;
      head_bank  <= scrub_next[0];
      head_row   <= {scrub_next[4:1], scrub_quarter_q};
      head_slot  <= 4'd0;
      head_epoch <= epoch;
    end else if (load_fill) begin
      head_type  <= load_write ? OP_WRITE : OP_READ;
      head_bank  <= load_group[1];
      head_row   <= load_group[7:2];
      head_slot  <= {load_group[0], 3'd0};
      head_epoch <= load_epoch;
    end else if (queue_pop || queue_bypass) begin
      head_type  <= OP_SPIKE;
      head_bank  <= fill_neuron[4];
      head_row   <= fill_neuron[10:5];
      head_slot  <= fill_neuron[3:0];
      head_epoch <= fill_epoch;
    end
  end

  logic       candidate_valid;
  logic [1:0] candidate_type;
  logic       candidate_bank;
  logic [5:0] candidate_row;
  logic [3:0] candidate_slot;
  logic [3:0] candidate_epoch;

  assign candidate_valid = head_valid;
  assign candidate_type  = head_type;
  assign candidate_bank  = head_bank;
  assign candidate_row   = head_row;
  assign candidate_slot  = head_slot;
  assign candidate_epoch = head_epoch;

  // ---------------------------------------------------------------------------
  // Pending-write entries: one per word, forwarded to every later operation
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic               entry_bank  [ENTRIES];
  logic [5:0]         entry_row   [ENTRIES];
  logic [3:0]         entry_epoch [ENTRIES];
  logic [255:0]       entry_data  [ENTRIES];

  logic [ENTRIES-1:0] candidate_match;
  logic               candidate_hit;
  logic [1:0]         candidate_hit_entry;
  logic               free_found;
  logic [1:0]         free_entry;
  logic [1:0]         s0_entry_next;

  always_comb begin
    candidate_hit       = 1'b0;
    candidate_hit_entry = 2'd0;
    free_found          = 1'b0;
    free_entry          = 2'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      candidate_match[e] = entry_valid[e] && (entry_bank[e] == candidate_bank) && (entry_row[e] == candidate_row);
      if (candidate_match[e]) begin
        candidate_hit       = 1'b1;
        candidate_hit_entry = 2'(e);
      end
      if (!entry_valid[e]) begin
        free_found = 1'b1;
        free_entry = 2'(e);
      end
    end
  end

  assign s0_entry_next = candidate_hit ? candidate_hit_entry : free_entry;

  // ---------------------------------------------------------------------------
  // Operation pipeline
  //   s0: bank read on a miss
  //   s1: read data into the entry, trace select
  //   s2: decay lookup
  //   s3: decay scaling
  //   s4: update lands in the entry
  // ---------------------------------------------------------------------------

  logic       s0_valid;
  logic [1:0] s0_type;
  logic       s0_bank;
  logic [5:0] s0_row;
  logic [3:0] s0_slot;
  logic [3:0] s0_epoch;
  logic       s0_hit;
  logic [1:0] s0_entry;

  logic       s1_valid;
  logic [1:0] s1_type;
  logic       s1_bank;
  logic [5:0] s1_row;
  logic [3:0] s1_slot;
  logic [3:0] s1_epoch;
  logic       s1_miss;
  logic [1:0] s1_entry;

  logic       s2_valid;
  logic [1:0] s2_type;
  logic [3:0] s2_slot;
  logic [3:0] s2_epoch;
  logic [1:0] s2_entry;

  logic       s3_valid;
  logic [1:0] s3_type;
  logic [3:0] s3_slot;
  logic [3:0] s3_epoch;
  logic [1:0] s3_entry;

  logic       s4_valid;
  logic [1:0] s4_type;
  logic [3:0] s4_slot;
  logic [3:0] s4_epoch;
  logic [1:0] s4_entry;

  logic [1:0] sweep_use;
  logic       clear_write;
  logic       s0_read;
  logic       s0_advance;
  logic       s0_blocked;
  logic       candidate_busy;

  always_comb begin
    sweep_use[0] = sweep_read_valid && !sweep_read_bank;
    sweep_use[1] = sweep_read_valid && sweep_read_bank;
  end

  assign clear_write = clear_active && (clear_index[8:6] == 3'd0);
  assign s0_read     = s0_valid && !s0_hit;
  assign s0_advance  = s0_valid && (s0_hit || !sweep_use[s0_bank]);

  // A hit must trail an operation on the same entry by four cycles, so that
  // its trace select runs after the earlier update has landed.
  assign candidate_busy = (s0_valid && (s0_entry == candidate_hit_entry)) || (s1_valid && (s1_entry == candidate_hit_entry))
                          || (s2_valid && (s2_entry == candidate_hit_entry));
  assign s0_blocked     = s0_valid && !s0_advance;
  assign s0_load    = candidate_valid && !s0_blocked
                      && (candidate_hit ? !candidate_busy : free_found);

  always_ff @(posedge gclk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      if (s0_load) begin
        s0_valid <= 1'b1;
      end else if (s0_advance) begin
        s0_valid <= 1'b0;
      end
      s1_valid <= s0_advance;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s0_load) begin
      s0_type  <= candidate_type;
      s0_bank  <= candidate_bank;
      s0_row   <= candidate_row;
      s0_slot  <= candidate_slot;
      s0_epoch <= candidate_epoch;
      s0_hit   <= candidate_hit;
      s0_entry <= s0_entry_next;
    end
    s1_type  <= s0_type;
    s1_bank  <= s0_bank;
    s1_row   <= s0_row;
    s1_slot  <= s0_slot;
    s1_epoch <= s0_epoch;
    s1_miss  <= !s0_hit;
    s1_entry <= s0_entry;
    s2_type  <= s1_type;
    s2_slot  <= s1_slot;
    s2_epoch <= s1_epoch;
    s2_entry <= s1_entry;
    s3_type  <= s2_type;
    s3_slot  <= s2_slot;
    s3_epoch <= s2_epoch;
    s3_entry <= s2_entry;
    s4_type  <= s3_type;
    s4_slot  <= s3_slot;
    s4_epoch <= s3_epoch;
    s4_entry <= s3_entry;
  end

  // ---------------------------------------------------------------------------
  // Scrub and load bookkeeping
  // ---------------------------------------------------------------------------

  assign scrub_in_flight = (head_valid && (head_type == OP_SCRUB)) || (s0_valid && (s0_type == OP_SCRUB)) || (s1_valid && (s1_type == OP_SCRUB))
                           || (s2_valid && (s2_type == OP_SCRUB)) || (s3_valid && (s3_type == OP_SCRUB))
                           || (s4_valid && (s4_type == OP_SCRUB));

  always_ff @(posedge gclk) begin
    if (rst) begin
      scrub_active <= 1'b0;
      scrub_next   <= 6'd0;
    end else if (scrub_start) begin
      scrub_active <= 1'b1;
      scrub_next   <= 6'd0;
    end else begin
      if (scrub_fill) begin
        scrub_next <= scrub_next + 6'd1;
      end
      if (scrub_next[5] && !scrub_in_flight) begin
        scrub_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (scrub_start) begin
      scrub_quarter_q <= scrub_quarter;
    end
  end

  assign scrub_busy = scrub_active;

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (load_start) begin
      load_pending <= 1'b1;
    end else if (load_fill) begin
      load_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access: sweep reads first, then the clear, the s0 read, entry writes
  // ---------------------------------------------------------------------------

  logic [1:0]   s0_read_use;
  logic [1:0]   write_found;
  logic [1:0]   write_entry [2];
  logic [1:0]   write_grant;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_row   [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      s0_read_use[b] = s0_read && (s0_bank == 1'(b)) && !sweep_use[b];
      write_found[b] = 1'b0;
      write_entry[b] = 2'd0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_dirty[e] && (entry_bank[e] == 1'(b))) begin
          write_found[b] = 1'b1;
          write_entry[b] = 2'(e);
        end
      end
      write_grant[b] = write_found[b] && !sweep_use[b] && !clear_write && !s0_read_use[b];

      bank_ce[b] = sweep_use[b] || clear_write || s0_read_use[b] || write_grant[b];
      bank_we[b] = !sweep_use[b] && (clear_write || write_grant[b]);

      if (sweep_use[b]) begin
        bank_row[b] = sweep_read_row;
      end else if (clear_write) begin
        bank_row[b] = clear_index[5:0];
      end else if (s0_read_use[b]) begin
        bank_row[b] = s0_row;
      end else begin
        bank_row[b] = entry_row[write_entry[b]];
      end

      bank_wdata[b] = clear_write ? 256'd0 : entry_data[write_entry[b]];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    spe_sram_64x256 u_post_bank (
      .clk        (gclk),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_row[b]),
      .wdata      (bank_wdata[b]),
      .rdata      (bank_rdata[b]),
      .bist_run   (bist.run),
      .bist_clear (bist.clear),
      .bist_ce    (bist.ce),
      .bist_we    (bist.we),
      .bist_addr  (bist.addr),
      .bist_wbit  (bist.wbit),
      .bist_check (bist.check),
      .bist_rbit  (bist.rbit),
      .bist_fail  (bist_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Trace update
  // ---------------------------------------------------------------------------

  logic [15:0] s2_trace;
  logic [7:0]  decayed_value;
  logic [3:0]  decayed_activity;
  logic [8:0]  value_sum;
  logic [4:0]  activity_sum;
  logic [15:0] spiked_trace;

  // The trace is picked in s1, straight from the bank on a miss
  logic [15:0] s1_trace;

  assign s1_trace = s1_miss ? bank_rdata[s1_bank][16*s1_slot +: 16] : entry_data[s1_entry][16*s1_slot +: 16];

  always_ff @(posedge gclk) begin
    s2_trace <= s1_trace;
  end

  spe_decay u_decay (
    .clk      (gclk),
    .trace    (s2_trace),
    .epoch    (s2_epoch),
    .scale_digits (scale_digits),
    .value    (decayed_value),
    .activity (decayed_activity)
  );

  logic [7:0]  decayed_value_s4;
  logic [3:0]  decayed_activity_s4;

  always_ff @(posedge gclk) begin
    decayed_value_s4    <= decayed_value;
    decayed_activity_s4 <= decayed_activity;
  end

  assign value_sum    = {1'b0, decayed_value_s4} + {1'b0, increment};
  assign activity_sum = {1'b0, decayed_activity_s4} + 5'd1;
  assign spiked_trace = {s4_epoch,
                         activity_sum[4] ? 4'd15 : activity_sum[3:0],
                         value_sum[8] ? 8'd255 : value_sum[7:0]};

  function automatic logic [15:0] expire(input logic [15:0] trace, input logic [3:0] reference);
    logic [3:0] age;
    age    = reference - trace[15:12];
    expire = (age >= 4'd12) ? 16'd0 : trace;
  endfunction

  logic [255:0] s4_word;
  logic [255:0] s4_word_next;

  assign s4_word = entry_data[s4_entry];

  always_comb begin
    s4_word_next = s4_word;
    case (s4_type)
      OP_SPIKE: begin
        s4_word_next[16*s4_slot +: 16] = spiked_trace;
      end
      OP_SCRUB: begin
        for (int i = 0; i < 16; i++) begin
          s4_word_next[16*i +: 16] = expire(s4_word[16*i +: 16], s4_epoch);
        end
      end
      OP_WRITE: begin
        for (int i = 0; i < 8; i++) begin
          s4_word_next[128*s4_slot[3] + 16*i +: 16] = expire(load_wdata[16*i +: 16], s4_epoch);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= s4_valid && ((s4_type == OP_READ) || (s4_type == OP_WRITE));
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_valid && (s4_type == OP_READ)) begin
      load_rdata <= s4_slot[3] ? s4_word[255:128] : s4_word[127:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_land;
  logic [ENTRIES-1:0] entry_written;
  logic [ENTRIES-1:0] entry_referenced;
  logic [ENTRIES-1:0] entry_dirty_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocate[e] = s0_load && !candidate_hit && (free_entry == 2'(e));
      entry_land[e]     = s4_valid && (s4_entry == 2'(e)) && (s4_type != OP_READ);
      entry_written[e]  = (write_grant[0] && (write_entry[0] == 2'(e))) || (write_grant[1] && (write_entry[1] == 2'(e)));
      entry_referenced[e] = (s0_load && (s0_entry_next == 2'(e)))
                            || (s0_valid && !s0_advance && (s0_entry == 2'(e)))
                            || (s0_advance && (s0_entry == 2'(e)))
                            || (s1_valid && (s1_entry == 2'(e)))
                            || (s2_valid && (s2_entry == 2'(e)))
                            || (s3_valid && (s3_entry == 2'(e)));
      entry_dirty_next[e] = entry_land[e] || (entry_dirty[e] && !entry_written[e]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= entry_allocate[e] || (entry_valid[e] && (entry_dirty_next[e] || entry_referenced[e]));
        entry_dirty[e] <= !entry_allocate[e] && entry_dirty_next[e];
      end
    end
  end

  // The tag keeps the epoch of the oldest update not yet in the bank
  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocate[e]) begin
        entry_bank[e] <= candidate_bank;
        entry_row[e]  <= candidate_row;
      end
      if (entry_land[e] && (!entry_dirty[e] || entry_written[e])) begin
        entry_epoch[e] <= s4_epoch;
      end
      if (s1_valid && s1_miss && (s1_entry == 2'(e))) begin
        entry_data[e] <= bank_rdata[s1_bank];
      end else if (entry_land[e]) begin
        entry_data[e] <= s4_word_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held words for the sweep, kept equal to the bank by write-through
  // ---------------------------------------------------------------------------

  logic         hold_valid [2];
  logic [5:0]   hold_row   [2];
  logic [255:0] hold_data  [2];
  logic [1:0]   write_through;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_through[b] = write_grant[b] && hold_valid[b] && (hold_row[b] == entry_row[write_entry[b]]);
    end
  end

  // The clear and the BIST write the banks behind the held words
  always_ff @(posedge gclk) begin
    if (rst || sweep_start || clear_active || bist.run) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (sweep_use[b]) begin
          hold_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (sweep_use[b]) begin
        hold_row[b] <= sweep_read_row;
      end
      if (write_through[b]) begin
        hold_data[b] <= entry_data[write_entry[b]];
      end else if (select_valid && select_fresh && (select_bank == 1'(b))) begin
        hold_data[b] <= bank_rdata[b];
      end
    end
  end

  // One-hot AND-OR select of the group half for the lanes
  always_comb begin
    select_data = 128'd0;
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        if (select_valid && (select_bank == 1'(b)) && (select_half == 1'(h))) begin
          select_data = select_data
                        | (bank_rdata[b][128*h +: 128] & {128{select_fresh}})
                        | (hold_data[b][128*h +: 128] & {128{!select_fresh}});
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic old_in_pipeline;
  logic old_in_entries;

  always_comb begin
    old_in_pipeline = (s0_valid && (s0_type != OP_READ) && (s0_epoch != epoch))
                      || (s1_valid && (s1_type != OP_READ) && (s1_epoch != epoch))
                      || (s2_valid && (s2_type != OP_READ) && (s2_epoch != epoch))
                      || (s3_valid && (s3_type != OP_READ) && (s3_epoch != epoch))
                      || (s4_valid && (s4_type != OP_READ) && (s4_epoch != epoch));
    old_in_entries = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_dirty[e] && (entry_epoch[e] != epoch)) begin
        old_in_entries = 1'b1;
      end
    end
  end

  // Queue order follows acceptance, so the oldest spike stands for the queue
  assign old_pending = (staging_valid && (staging_epoch != epoch))
                       || (head_valid && (head_type != OP_READ) && (head_epoch != epoch))
                       || (!head_valid && (queue_count != 7'd0) && (queue_epoch[queue_read_ptr] != epoch))
                       || old_in_pipeline || old_in_entries;

  assign idle = !staging_valid && (queue_count == 7'd0) && !head_valid && !s0_valid && !s1_valid
                && !s2_valid && !s3_valid && !s4_valid && (entry_valid == '0) && !scrub_active && !load_pending;

  // ---------------------------------------------------------------------------
  // Design assertions
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] s0_other_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      s0_other_match[e] = entry_valid[e] && (2'(e) != s0_entry) && (entry_bank[e] == s0_bank) && (entry_row[e] == s0_row);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      // A held word stands for exactly the row that the sweep asks for
      if (select_valid && !select_fresh) begin
        assert (hold_valid[select_bank] && (hold_row[select_bank] == select_row));
      end
      // The held word equals the bank word whenever both are seen together
      if (s1_valid && s1_miss && hold_valid[s1_bank] && (hold_row[s1_bank] == s1_row)) begin
        assert (bank_rdata[s1_bank] == hold_data[s1_bank]);
      end
      // A bank read is only made for a word with no pending write
      if (s0_read && !sweep_use[s0_bank]) begin
        assert (s0_other_match == '0);
        assert (!entry_dirty[s0_entry]);
      end
      // A spike is stamped with its acceptance epoch, at most one epoch old
      if (s4_valid && (s4_type == OP_SPIKE)) begin
        assert (s4_word_next[16*s4_slot+12 +: 4] == s4_epoch);
        assert ((s4_epoch == epoch) || (s4_epoch == (epoch - 4'd1)));
      end
    end
  end

endmodule
