// ---------------------------------------------------------------------------
// spe_pre_unit.sv  Pre-trace bank, spike queue and updates
// ---------------------------------------------------------------------------

module spe_pre_unit
  import spe_pkg::*;
(
  input  logic          clk,
  input  logic          gclk,
  input  logic          rst,

  input  logic          spike_accept,
  input  logic [8:0]    spike_axon,
  input  logic [3:0]    epoch,
  input  logic [7:0]    increment,
  input  logic [179:0]  scale_digits,
  output logic          queue_space,

  input  logic          sweep_read_valid,
  input  logic [7:0]    sweep_read_word,
  output logic [31:0]   sweep_read_data,

  input  logic          scrub_start,
  input  logic [1:0]    scrub_quarter,
  output logic          scrub_busy,

  input  logic          clear_active,
  input  logic [8:0]    clear_index,

  input  logic          load_start,
  input  logic          load_write,
  input  logic [7:0]    load_word,
  input  logic [31:0]   load_wdata,
  input  logic [3:0]    load_epoch,
  output logic          load_done,
  output logic [31:0]   load_rdata,

  output logic          old_pending,
  output logic          idle,

  input  bist_bus_t     bist,
  output logic          bist_fail
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRIES     = 3;
  localparam int ENTRY_BITS  = 2;

  localparam logic [1:0] OP_SPIKE = 2'd0;
  localparam logic [1:0] OP_SCRUB = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // Spike capture and occupancy (free-running clock)
  // ---------------------------------------------------------------------------

  logic       staging_valid;
  logic [8:0] staging_axon;
  logic [2:0] spike_count;
  logic [2:0] spike_count_next;
  logic       head_take;
  logic       head_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= spike_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (spike_accept) begin
      staging_axon <= spike_axon;
    end
  end

  logic [2:0] spike_count_kept;
  logic [2:0] spike_count_added;

  assign spike_count_kept  = spike_count - 3'(head_take_q);
  assign spike_count_added = spike_count + 3'd1 - 3'(head_take_q);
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
      spike_count <= 3'd0;
      queue_space <= 1'b0;
    end else begin
      spike_count <= spike_count_next;
      queue_space <= spike_accept ? (spike_count_added < 3'(QUEUE_DEPTH)) : (spike_count_kept < 3'(QUEUE_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch of the pending operations
  // ---------------------------------------------------------------------------

  // Pre spikes and loads are held off from the epoch handshake until the
  // scrub ends, and the sweep waits for those taken before. Every pending
  // operation therefore has the same epoch, either the counter or the one
  // before it, and one flag replaces an epoch field in each stage.
  logic [3:0] epoch_seen;
  logic       epoch_step;
  logic       unit_old;
  logic       old_now;
  logic [3:0] op_epoch;
  logic       unit_busy;
  logic       load_pending;

  assign epoch_step = (epoch != epoch_seen);
  assign old_now    = unit_old || epoch_step || (load_pending && (load_epoch != epoch));
  assign op_epoch   = epoch - 4'(old_now);

  always_ff @(posedge clk) begin
    epoch_seen <= epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_old <= 1'b0;
    end else begin
      unit_old <= old_now && unit_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Spike queue
  // ---------------------------------------------------------------------------

  logic [8:0] queue_axon [QUEUE_DEPTH];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic       queue_bypass;
  logic       queue_push;

  // ---------------------------------------------------------------------------
  // Head register: the next operation, from the scrub, a trace load or a spike
  // ---------------------------------------------------------------------------

  logic       head_valid;
  logic [1:0] head_type;
  logic [7:0] head_word;
  logic       head_slot;

  logic       scrub_active;
  logic [6:0] scrub_next;
  logic [1:0] scrub_quarter_q;
  logic       scrub_in_flight;
  logic       scrub_fill;
  logic       load_fill;
  logic       s0_load;

  assign scrub_fill   = !head_valid && scrub_active && !scrub_next[6];
  assign load_fill    = !head_valid && !scrub_fill && load_pending && !staging_valid && (queue_count == 3'd0);
  assign queue_pop    = !head_valid && !scrub_fill && (queue_count != 3'd0);
  assign queue_bypass = !head_valid && !scrub_fill && staging_valid && (queue_count == 3'd0);
  assign queue_push   = staging_valid && !queue_bypass;
  assign head_take    = s0_load && (head_type == OP_SPIKE);

  always_ff @(posedge gclk) begin
    if (queue_push) begin
      queue_axon[queue_write_ptr] <= staging_axon;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
      head_valid      <= 1'b0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(queue_push);
      queue_read_ptr  <= queue_read_ptr + 2'(queue_pop);
      queue_count     <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (scrub_fill || load_fill || queue_pop || queue_bypass) begin
        head_valid <= 1'b1;
      end else if (s0_load) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic [8:0] fill_axon;

  assign fill_axon = queue_pop ? queue_axon[queue_read_ptr] : staging_axon;

  always_ff @(posedge gclk) begin
    if (scrub_fill) begin
      head_type  <= OP_SCRUB;
      head_word  <= {scrub_next[5:0], scrub_quarter_q};
      head_slot  <= 1'b0;
    end else if (load_fill) begin
      head_type  <= load_write ? OP_WRITE : OP_READ;
      head_word  <= load_word;
      head_slot  <= 1'b0;
    end else if (queue_pop || queue_bypass) begin
      head_type  <= OP_SPIKE;
      head_word  <= fill_axon[8:1];
      head_slot  <= fill_axon[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pending-write entries: one per word, forwarded to every later operation
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_dirty;
  logic [7:0]            entry_word  [ENTRIES];
  logic [31:0]           entry_data  [ENTRIES];

  logic [ENTRIES-1:0]    entry_release;
  logic                  head_hit;
  logic [ENTRY_BITS-1:0] head_hit_entry;
  logic                  free_found;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0] s0_entry_next;

  // An entry written back in this cycle and not used by a later operation
  // is free for a new word already, as in the post unit
  always_comb begin
    head_hit       = 1'b0;
    head_hit_entry = '0;
    free_found     = 1'b0;
    free_entry     = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && (entry_word[e] == head_word)) begin
        head_hit       = 1'b1;
        head_hit_entry = ENTRY_BITS'(e);
      end
      if (!entry_valid[e] || entry_release[e]) begin
        free_found = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign s0_entry_next = head_hit ? head_hit_entry : free_entry;

  // ---------------------------------------------------------------------------
  // Operation pipeline, as in the post unit
  // ---------------------------------------------------------------------------

  logic                  s0_valid;
  logic [1:0]            s0_type;
  logic [7:0]            s0_word;
  logic                  s0_slot;
  logic                  s0_hit;
  logic [ENTRY_BITS-1:0] s0_entry;

  logic                  s1_valid;
  logic [1:0]            s1_type;
  logic                  s1_slot;
  logic                  s1_miss;
  logic [ENTRY_BITS-1:0] s1_entry;

  logic                  s2_valid;
  logic [1:0]            s2_type;
  logic                  s2_slot;
  logic [ENTRY_BITS-1:0] s2_entry;

  logic                  s3_valid;
  logic [1:0]            s3_type;
  logic                  s3_slot;
  logic [ENTRY_BITS-1:0] s3_entry;

  logic                  s4_valid;
  logic [1:0]            s4_type;
  logic                  s4_slot;
  logic [ENTRY_BITS-1:0] s4_entry;

  logic [ENTRY_BITS-1:0] s5_entry;

  logic                  clear_write;
  logic                  s0_read;
  logic                  s0_advance;
  logic                  s0_blocked;
  logic                  head_busy;

  assign clear_write = clear_active && !clear_index[8];
  assign s0_read     = s0_valid && !s0_hit;
  assign s0_advance  = s0_valid && (s0_hit || !sweep_read_valid);
  assign s0_blocked  = s0_valid && !s0_advance;
  assign head_busy   = (s0_valid && (s0_entry == head_hit_entry)) || (s1_valid && (s1_entry == head_hit_entry))
                       || (s2_valid && (s2_entry == head_hit_entry));
  assign s0_load     = head_valid && !s0_blocked && (head_hit ? !head_busy : free_found);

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
      s0_type  <= head_type;
      s0_word  <= head_word;
      s0_slot  <= head_slot;
      s0_hit   <= head_hit;
      s0_entry <= s0_entry_next;
    end
    s1_type  <= s0_type;
    s1_slot  <= s0_slot;
    s1_miss  <= !s0_hit;
    s1_entry <= s0_entry;
    s2_type  <= s1_type;
    s2_slot  <= s1_slot;
    s2_entry <= s1_entry;
    s3_type  <= s2_type;
    s3_slot  <= s2_slot;
    s3_entry <= s2_entry;
    s4_type  <= s3_type;
    s4_slot  <= s3_slot;
    s4_entry <= s3_entry;
    s5_entry <= s4_entry;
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
      scrub_next   <= 7'd0;
    end else if (scrub_start) begin
      scrub_active <= 1'b1;
      scrub_next   <= 7'd0;
    end else begin
      if (scrub_fill) begin
        scrub_next <= scrub_next + 7'd1;
      end
      if (scrub_next[6] && !scrub_in_flight) begin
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

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= s4_valid && ((s4_type == OP_READ) || (s4_type == OP_WRITE));
    end
  end

  // ---------------------------------------------------------------------------
  // Trace update
  // ---------------------------------------------------------------------------

  logic [31:0] bank_rdata;
  logic [31:0] s1_word;
  logic [15:0] s2_trace;
  logic [7:0]  decayed_value;
  logic [3:0]  decayed_activity;
  logic [7:0]  decayed_value_s4;
  logic [3:0]  decayed_activity_s4;
  logic [8:0]  value_sum;
  logic [4:0]  activity_sum;
  logic [15:0] spiked_trace;

  // The bank word on a miss, else the entry
  always_comb begin
    s1_word = s1_miss ? bank_rdata : 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!s1_miss && (s1_entry == ENTRY_BITS'(e))) begin
        s1_word = s1_word | entry_data[e];
      end
    end
  end

  always_ff @(posedge gclk) begin
    s2_trace <= s1_slot ? s1_word[31:16] : s1_word[15:0];
  end

  spe_decay u_decay (
    .clk          (gclk),
    .trace        (s2_trace),
    .epoch        (op_epoch),
    .scale_digits (scale_digits),
    .value        (decayed_value),
    .activity     (decayed_activity)
  );

  always_ff @(posedge gclk) begin
    decayed_value_s4    <= decayed_value;
    decayed_activity_s4 <= decayed_activity;
  end

  assign value_sum    = {1'b0, decayed_value_s4} + {1'b0, increment};
  assign activity_sum = {1'b0, decayed_activity_s4} + 5'd1;
  assign spiked_trace = {op_epoch,
                         activity_sum[4] ? 4'd15 : activity_sum[3:0],
                         value_sum[8] ? 8'd255 : value_sum[7:0]};

  function automatic logic expired(input logic [3:0] stamp, input logic [3:0] reference);
    logic [3:0] age;
    age     = reference - stamp;
    expired = (age >= 4'd12);
  endfunction

  // ---------------------------------------------------------------------------
  // Word rewrite in s1
  // ---------------------------------------------------------------------------

  // A load write replaces the word and a scrub zeroes its expired traces as
  // the word enters the entry. No later operation reads the entry before s4,
  // and the operation marks it for write-back there.
  logic [31:0] fill_word;
  logic [1:0]  fill_expired;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      fill_expired[j] = expired((s1_type == OP_WRITE) ? load_wdata[16*j+12 +: 4] : s1_word[16*j+12 +: 4], op_epoch);
      fill_word[16*j +: 16] = ((s1_type == OP_WRITE) ? load_wdata[16*j +: 16] : s1_word[16*j +: 16])
                              & {16{!(fill_expired[j] && ((s1_type == OP_SCRUB) || (s1_type == OP_WRITE)))}};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access: sweep reads first, then the clear, the s0 read, entry writes
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    entry_land;
  logic [ENTRIES-1:0]    write_now;
  logic                  s0_read_use;
  logic                  write_grant;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  bank_ce;
  logic                  bank_we;
  logic [7:0]            bank_addr;
  logic [31:0]           bank_wdata;

  always_comb begin
    s0_read_use = s0_read && !sweep_read_valid;

    write_grant = 1'b0;
    write_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      entry_land[e] = s4_valid && (s4_entry == ENTRY_BITS'(e)) && (s4_type != OP_READ);
      if (entry_valid[e] && entry_dirty[e]) begin
        write_grant = 1'b1;
        write_entry = ENTRY_BITS'(e);
      end
    end
    write_grant = write_grant && !sweep_read_valid && !clear_write && !s0_read_use;

    // No entry is selected during the clear, so the clear writes zero
    bank_wdata = 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_now[e] = write_grant && (write_entry == ENTRY_BITS'(e));
      if (write_now[e]) begin
        bank_wdata = bank_wdata | entry_data[e];
      end
    end

    bank_ce = sweep_read_valid || clear_write || s0_read_use || write_grant;
    bank_we = !sweep_read_valid && (clear_write || write_grant);

    if (sweep_read_valid) begin
      bank_addr = sweep_read_word;
    end else if (clear_write) begin
      bank_addr = clear_index[7:0];
    end else if (s0_read_use) begin
      bank_addr = s0_word;
    end else begin
      bank_addr = entry_word[write_entry];
    end
  end

  spe_sram_256x32 u_pre_trace (
    .clk        (gclk),
    .ce         (bank_ce),
    .we         (bank_we),
    .addr       (bank_addr),
    .wdata      (bank_wdata),
    .rdata      (bank_rdata),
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

  assign sweep_read_data = bank_rdata;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_hit_load;
  logic [ENTRIES-1:0] entry_fill;
  logic [ENTRIES-1:0] entry_in_flight;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_in_flight[e] = (s0_valid && (s0_entry == ENTRY_BITS'(e))) || (s1_valid && (s1_entry == ENTRY_BITS'(e)))
                           || (s2_valid && (s2_entry == ENTRY_BITS'(e))) || (s3_valid && (s3_entry == ENTRY_BITS'(e)));
      entry_release[e]   = entry_valid[e] && !entry_in_flight[e] && !entry_land[e]
                           && (write_now[e] || !entry_dirty[e]);
      entry_allocate[e]  = s0_load && !head_hit && (free_entry == ENTRY_BITS'(e));
      entry_hit_load[e]  = s0_load && head_hit && (head_hit_entry == ENTRY_BITS'(e));
      entry_fill[e]      = s1_valid && (s1_miss || (s1_type == OP_SCRUB) || (s1_type == OP_WRITE)) && (s1_entry == ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= entry_allocate[e] || entry_hit_load[e] || (entry_valid[e] && !entry_release[e]);
        entry_dirty[e] <= !entry_allocate[e] && (entry_land[e] || (entry_dirty[e] && !write_now[e]));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocate[e]) begin
        entry_word[e] <= head_word;
      end
      for (int j = 0; j < 2; j++) begin
        if (entry_fill[e]) begin
          entry_data[e][16*j +: 16] <= fill_word[16*j +: 16];
        end else if (entry_land[e] && (s4_type == OP_SPIKE) && (s4_slot == 1'(j))) begin
          entry_data[e][16*j +: 16] <= spiked_trace;
        end
      end
    end
  end

  // A read is answered from its entry in the cycle after s4, before a new
  // word can refill the entry
  always_comb begin
    load_rdata = 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (s5_entry == ENTRY_BITS'(e)) begin
        load_rdata = load_rdata | entry_data[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic pending_update;

  assign pending_update = staging_valid || (queue_count != 3'd0) || (head_valid && (head_type != OP_READ))
                          || (s0_valid && (s0_type != OP_READ)) || (s1_valid && (s1_type != OP_READ))
                          || (s2_valid && (s2_type != OP_READ)) || (s3_valid && (s3_type != OP_READ))
                          || (s4_valid && (s4_type != OP_READ)) || ((entry_valid & entry_dirty) != '0);

  assign old_pending = old_now && pending_update;

  assign unit_busy = staging_valid || (queue_count != 3'd0) || head_valid || s0_valid || s1_valid
                     || s2_valid || s3_valid || s4_valid || (entry_valid != '0) || load_pending;

  assign idle = !unit_busy && !scrub_active;

  // ---------------------------------------------------------------------------
  // Design assertions
  // ---------------------------------------------------------------------------

  // The checks wait for a reset to write the mark, since a single flag could
  // start at 1 in simulation
  logic [7:0]         reset_mark;
  logic               reset_last;
  logic               old_pending_last;
  logic [ENTRIES-1:0] s0_other_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'h5A;
    end
    reset_last       <= rst;
    old_pending_last <= old_pending;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      s0_other_match[e] = entry_valid[e] && (ENTRY_BITS'(e) != s0_entry) && (entry_word[e] == s0_word);
    end
  end

  // One epoch flag stands for all pending operations, so no spike may be
  // left from an older epoch when the counter steps, and no spike or scrub
  // may start beside spikes of the previous epoch
  always_ff @(posedge clk) begin
    if (!rst && !reset_last && (reset_mark == 8'h5A)) begin
      if (epoch_step) begin
        assert (!old_pending_last);
        assert (epoch == epoch_seen + 4'd1);
      end
      if (spike_accept || scrub_start) begin
        assert (!unit_old);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && (reset_mark == 8'h5A)) begin
      // A bank read is only made for a word with no pending write
      if (s0_read_use) begin
        assert (s0_other_match == '0);
        assert (!entry_dirty[s0_entry]);
      end
    end
  end

endmodule
