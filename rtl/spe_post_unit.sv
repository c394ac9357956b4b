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

  localparam int QUEUE_DEPTH = 104;
  localparam int YIELD_LEVEL = 76;
  localparam int ENTRIES     = 3;
  localparam int ENTRY_BITS  = 2;

  localparam logic [1:0] OP_SPIKE = 2'd0;
  localparam logic [1:0] OP_SCRUB = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // Load reads take no entry and carry this index instead
  localparam logic [ENTRY_BITS-1:0] NO_ENTRY = ENTRY_BITS'(ENTRIES);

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

  // Entries hold the neuron only. A queued spike is never more than one
  // epoch old, because a sweep does not end while an older spike is pending,
  // and the spikes of the previous epoch are the oldest ones. A count of
  // them at the read end therefore stands for the epoch field.
  logic [10:0] queue_neuron [QUEUE_DEPTH];
  logic [6:0]  queue_write_ptr;
  logic [6:0]  queue_read_ptr;
  logic [6:0]  queue_count;
  logic [6:0]  queue_old;
  logic [6:0]  queue_old_now;
  logic [3:0]  queue_epoch;
  logic        queue_head_old;
  logic [10:0] queue_head;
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
  logic       scrub_turn;
  logic       spike_waiting;
  logic       load_fill;
  logic       s0_load;

  // The head refills only while empty, which keeps the operation issue
  // logic off the queue pointers. The scrub and the queued spikes take
  // turns, so the spikes keep one fill in two while the scrub runs.
  assign spike_waiting = staging_valid || (queue_count != 7'd0);
  assign scrub_fill    = !head_valid && scrub_active && !scrub_next[5] && (scrub_turn || !spike_waiting);
  assign load_fill    = !head_valid && !scrub_fill && load_pending && !staging_valid && (queue_count == 7'd0);
  assign queue_pop    = !head_valid && !scrub_fill && (queue_count != 7'd0);
  assign queue_bypass = !head_valid && !scrub_fill && staging_valid && (queue_count == 7'd0);
  assign queue_push   = staging_valid && !queue_bypass;
  assign head_take    = s0_load && (head_type == OP_SPIKE);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (queue_write_ptr == 7'(i))) begin
        queue_neuron[i] <= staging_neuron;
      end
    end
  end

  always_comb begin
    queue_head = 11'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head = queue_head | (queue_neuron[i] & {11{queue_read_ptr == 7'(i)}});
    end
  end

  // The unit clock runs while a spike is queued, so a change of the epoch
  // since the last edge means that every queued spike is now old
  assign queue_old_now  = (epoch != queue_epoch) ? queue_count : queue_old;
  assign queue_head_old = (queue_old_now != 7'd0);

  always_ff @(posedge gclk) begin
    queue_epoch <= epoch;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_ptr <= 7'd0;
      queue_read_ptr  <= 7'd0;
      queue_count     <= 7'd0;
      queue_old       <= 7'd0;
      head_valid      <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= (queue_write_ptr == 7'(QUEUE_DEPTH - 1)) ? 7'd0 : queue_write_ptr + 7'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == 7'(QUEUE_DEPTH - 1)) ? 7'd0 : queue_read_ptr + 7'd1;
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
      if (queue_push && (staging_epoch != epoch)) begin
        queue_old <= queue_count + 7'd1 - 7'(queue_pop);
      end else begin
        queue_old <= queue_old_now - 7'(queue_pop && queue_head_old);
      end
      if (scrub_fill || load_fill || queue_pop || queue_bypass) begin
        head_valid <= 1'b1;
      end else if (s0_load) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic [10:0] fill_neuron;
  logic [3:0]  fill_epoch;

  assign fill_neuron = queue_pop ? queue_head : staging_neuron;
  assign fill_epoch  = !queue_pop ? staging_epoch : (queue_head_old ? epoch - 4'd1 : epoch);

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

  // ---------------------------------------------------------------------------
  // Pending-write entries: one per word, forwarded to every later operation
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_dirty;
  logic                  entry_bank  [ENTRIES];
  logic [5:0]            entry_row   [ENTRIES];
  logic [3:0]            entry_epoch [ENTRIES];
  logic [255:0]          entry_data  [ENTRIES];

  logic [ENTRIES-1:0]    entry_release;
  logic                  head_hit;
  logic [ENTRY_BITS-1:0] head_hit_entry;
  logic                  free_found;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0] s0_entry_next;

  // An entry written back in this cycle and not used by a later operation
  // is free for a new word already, since a new word fills it two cycles
  // after the allocation at the earliest
  always_comb begin
    head_hit       = 1'b0;
    head_hit_entry = '0;
    free_found     = 1'b0;
    free_entry     = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && (entry_bank[e] == head_bank) && (entry_row[e] == head_row)) begin
        head_hit       = 1'b1;
        head_hit_entry = ENTRY_BITS'(e);
      end
      if (!entry_valid[e] || entry_release[e]) begin
        free_found = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign s0_entry_next = (head_type == OP_READ) ? NO_ENTRY : (head_hit ? head_hit_entry : free_entry);

  // ---------------------------------------------------------------------------
  // Operation pipeline
  //   s0: bank read on a miss
  //   s1: word taken from the bank or the entry, trace select
  //   s2: decay lookup
  //   s3: decay scaling
  //   s4: new traces land in the entry, which is written back from s5 on
  // ---------------------------------------------------------------------------

  logic                  s0_valid;
  logic [1:0]            s0_type;
  logic                  s0_bank;
  logic [5:0]            s0_row;
  logic [3:0]            s0_slot;
  logic [3:0]            s0_epoch;
  logic                  s0_hit;
  logic [ENTRY_BITS-1:0] s0_entry;

  logic                  s1_valid;
  logic [1:0]            s1_type;
  logic                  s1_bank;
  logic [5:0]            s1_row;
  logic [3:0]            s1_slot;
  logic [3:0]            s1_epoch;
  logic                  s1_miss;
  logic [ENTRY_BITS-1:0] s1_entry;

  logic                  s2_valid;
  logic [1:0]            s2_type;
  logic                  s2_bank;
  logic [3:0]            s2_slot;
  logic [3:0]            s2_epoch;
  logic [ENTRY_BITS-1:0] s2_entry;

  logic                  s3_valid;
  logic [1:0]            s3_type;
  logic                  s3_bank;
  logic [3:0]            s3_slot;
  logic [3:0]            s3_epoch;
  logic [ENTRY_BITS-1:0] s3_entry;

  logic                  s4_valid;
  logic [1:0]            s4_type;
  logic                  s4_bank;
  logic [3:0]            s4_slot;
  logic [3:0]            s4_epoch;
  logic [ENTRY_BITS-1:0] s4_entry;

  logic                  s5_bank;
  logic                  s5_half;

  logic [1:0]            sweep_use;
  logic                  clear_write;
  logic                  s0_read;
  logic                  s0_advance;
  logic                  s0_blocked;
  logic                  head_busy;

  always_comb begin
    sweep_use[0] = sweep_read_valid && !sweep_read_bank;
    sweep_use[1] = sweep_read_valid && sweep_read_bank;
  end

  assign clear_write = clear_active && (clear_index[8:6] == 3'd0);
  assign s0_read     = s0_valid && !s0_hit;
  assign s0_advance  = s0_valid && (s0_hit || !sweep_use[s0_bank]);

  // A hit trails an operation on the same entry by four cycles, so that its
  // trace select runs after the earlier update has landed. A spike trails a
  // spike on another slot of the word by nothing and one on its own slot by
  // two cycles, taking the new trace forwarded from s4. A load read waits
  // until no entry holds its word, so that it can read the bank.
  logic [2:0] stage_conflict;
  logic       head_spike;

  assign head_spike = (head_type == OP_SPIKE);

  always_comb begin
    stage_conflict[0] = s0_valid && (s0_entry == head_hit_entry)
                        && !(head_spike && (s0_type == OP_SPIKE) && (s0_slot != head_slot));
    stage_conflict[1] = s1_valid && (s1_entry == head_hit_entry) && !(head_spike && (s1_type == OP_SPIKE));
    stage_conflict[2] = s2_valid && (s2_entry == head_hit_entry) && !(head_spike && (s2_type == OP_SPIKE));
  end

  assign head_busy  = |stage_conflict;
  assign s0_blocked = s0_valid && !s0_advance;
  assign s0_load    = head_valid && !s0_blocked
                      && ((head_type == OP_READ) ? !head_hit : (head_hit ? !head_busy : free_found));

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
      s0_bank  <= head_bank;
      s0_row   <= head_row;
      s0_slot  <= head_slot;
      s0_epoch <= head_epoch;
      s0_hit   <= head_hit && (head_type != OP_READ);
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
    s2_bank  <= s1_bank;
    s2_slot  <= s1_slot;
    s2_epoch <= s1_epoch;
    s2_entry <= s1_entry;
    s3_type  <= s2_type;
    s3_bank  <= s2_bank;
    s3_slot  <= s2_slot;
    s3_epoch <= s2_epoch;
    s3_entry <= s2_entry;
    s4_type  <= s3_type;
    s4_bank  <= s3_bank;
    s4_slot  <= s3_slot;
    s4_epoch <= s3_epoch;
    s4_entry <= s3_entry;
    s5_bank  <= s4_bank;
    s5_half  <= s4_slot[3];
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

  always_ff @(posedge gclk) begin
    if (rst || scrub_start) begin
      scrub_turn <= 1'b1;
    end else if (scrub_fill) begin
      scrub_turn <= 1'b0;
    end else if (queue_pop || queue_bypass) begin
      scrub_turn <= 1'b1;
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

  logic [255:0] bank_rdata [2];
  logic [255:0] s1_word;
  logic [15:0]  s2_trace;
  logic [7:0]   decayed_value;
  logic [3:0]   decayed_activity;
  logic [7:0]   decayed_value_s4;
  logic [3:0]   decayed_activity_s4;
  logic [8:0]   value_sum;
  logic [4:0]   activity_sum;
  logic [15:0]  spiked_trace;

  // The bank word on a miss, else the entry, which holds every earlier
  // update by now
  always_comb begin
    s1_word = 256'd0;
    for (int b = 0; b < 2; b++) begin
      s1_word = s1_word | (bank_rdata[b] & {256{s1_miss && (s1_bank == 1'(b))}});
    end
    for (int e = 0; e < ENTRIES; e++) begin
      s1_word = s1_word | (entry_data[e] & {256{!s1_miss && (s1_entry == ENTRY_BITS'(e))}});
    end
  end

  // Trace forwarding
  //   A spike whose slot is landing from s4 takes the new trace, which the
  //   entry holds only from the next edge. In s1 it is registered with the
  //   select, in s2 it goes straight to the decay stage.
  logic        s1_forward;
  logic        s2_forward;
  logic        s2_late_forward;
  logic [15:0] s2_selected;
  logic [15:0] s2_forwarded;

  assign s1_forward = s1_valid && (s1_type == OP_SPIKE) && !s1_miss && s4_valid && (s4_type == OP_SPIKE)
                      && (s4_entry == s1_entry) && (s4_slot == s1_slot);

  assign s2_late_forward = s2_valid && (s2_type == OP_SPIKE) && s4_valid && (s4_type == OP_SPIKE)
                           && (s4_entry == s2_entry) && (s4_slot == s2_slot);

  always_ff @(posedge gclk) begin
    s2_selected <= s1_word[16*s1_slot +: 16];
    s2_forward  <= s1_forward;
    if (s1_forward) begin
      s2_forwarded <= spiked_trace;
    end
  end

  always_comb begin
    if (s2_late_forward) begin
      s2_trace = spiked_trace;
    end else if (s2_forward) begin
      s2_trace = s2_forwarded;
    end else begin
      s2_trace = s2_selected;
    end
  end

  spe_decay u_decay (
    .clk          (gclk),
    .trace        (s2_trace),
    .epoch        (s2_epoch),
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
  assign spiked_trace = {s4_epoch,
                         activity_sum[4] ? 4'd15 : activity_sum[3:0],
                         value_sum[8] ? 8'd255 : value_sum[7:0]};

  function automatic logic expired(input logic [3:0] stamp, input logic [3:0] reference);
    logic [3:0] age;
    age     = reference - stamp;
    expired = (age >= 4'd12);
  endfunction

  // ---------------------------------------------------------------------------
  // Slot writes in s4
  // ---------------------------------------------------------------------------

  // A spike writes one 16-bit slot of its entry, a load write one half and a
  // scrub zeroes the expired slots
  logic [3:0]  s4_stamp [16];
  logic [15:0] slot_write;
  logic [15:0] slot_data [8];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      s4_stamp[j] = 4'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        s4_stamp[j] = s4_stamp[j] | (entry_data[e][16*j+12 +: 4] & {4{s4_entry == ENTRY_BITS'(e)}});
      end
      case (s4_type)
        OP_SPIKE: slot_write[j] = (s4_slot == 4'(j));
        OP_SCRUB: slot_write[j] = expired(s4_stamp[j], s4_epoch);
        OP_WRITE: slot_write[j] = (s4_slot[3] == 1'(j / 8));
        default:  slot_write[j] = 1'b0;
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      case (s4_type)
        OP_SPIKE: slot_data[i] = spiked_trace;
        OP_WRITE: slot_data[i] = expired(load_wdata[16*i+12 +: 4], s4_epoch) ? 16'd0 : load_wdata[16*i +: 16];
        default:  slot_data[i] = 16'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access: sweep reads first, then the clear, the s0 read, one write
  // ---------------------------------------------------------------------------

  logic                  hold_valid [2];
  logic [5:0]            hold_row   [2];
  logic [255:0]          hold_data  [2];
  logic [ENTRIES-1:0]    entry_land;
  logic [ENTRIES-1:0]    write_want;
  logic [ENTRIES-1:0]    write_now;
  logic [1:0]            s0_read_use;
  logic                  write_grant;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write_bank;
  logic [5:0]            write_row;
  logic [255:0]          write_data;
  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [5:0]            bank_row [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      s0_read_use[b] = s0_read && (s0_bank == 1'(b)) && !sweep_use[b];
    end

    // One entry is written per cycle, over a data bus shared by both banks.
    // A word held for the sweep is not written until the sweep moves on,
    // which keeps the held copy equal to the bank.
    write_grant = 1'b0;
    write_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      entry_land[e] = s4_valid && (s4_entry == ENTRY_BITS'(e));
      write_want[e] = entry_valid[e] && entry_dirty[e]
                      && !sweep_use[entry_bank[e]] && !clear_write && !s0_read_use[entry_bank[e]]
                      && !(hold_valid[entry_bank[e]] && (hold_row[entry_bank[e]] == entry_row[e]));
      if (write_want[e]) begin
        write_grant = 1'b1;
        write_entry = ENTRY_BITS'(e);
      end
    end
    write_bank = entry_bank[write_entry];
    write_row  = entry_row[write_entry];

    // No entry is selected during the clear, so the clear writes zero
    write_data = 256'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_now[e] = write_grant && (write_entry == ENTRY_BITS'(e));
      write_data   = write_data | (entry_data[e] & {256{write_now[e]}});
    end

    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = sweep_use[b] || clear_write || s0_read_use[b] || (write_grant && (write_bank == 1'(b)));
      bank_we[b] = !sweep_use[b] && (clear_write || (write_grant && (write_bank == 1'(b))));
      if (sweep_use[b]) begin
        bank_row[b] = sweep_read_row;
      end else if (clear_write) begin
        bank_row[b] = clear_index[5:0];
      end else if (s0_read_use[b]) begin
        bank_row[b] = s0_row;
      end else begin
        bank_row[b] = write_row;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    spe_sram_64x256 u_post_bank (
      .clk        (gclk),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_row[b]),
      .wdata      (write_data),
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
      entry_allocate[e]  = s0_load && !head_hit && (s0_entry_next == ENTRY_BITS'(e));
      entry_hit_load[e]  = s0_load && head_hit && (s0_entry_next == ENTRY_BITS'(e));
      entry_fill[e]      = s1_valid && s1_miss && (s1_entry == ENTRY_BITS'(e));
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

  // The tag keeps the epoch of the oldest update not yet in the bank
  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocate[e]) begin
        entry_bank[e] <= head_bank;
        entry_row[e]  <= head_row;
      end
      if (entry_land[e] && (!entry_dirty[e] || write_now[e])) begin
        entry_epoch[e] <= s4_epoch;
      end
      for (int j = 0; j < 16; j++) begin
        if (entry_fill[e]) begin
          entry_data[e][16*j +: 16] <= s1_word[16*j +: 16];
        end else if (entry_land[e] && slot_write[j]) begin
          entry_data[e][16*j +: 16] <= slot_data[j % 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held words for the sweep
  // ---------------------------------------------------------------------------

  // Loads never run during a sweep, so a load read parks its word in the
  // held word of its bank and returns the half through the held-word select
  logic [1:0]   hold_capture;
  logic [3:0]   fresh_select;
  logic [3:0]   held_select;
  logic [127:0] fresh_half;
  logic [127:0] held_half;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hold_capture[b] = (select_valid && select_fresh && (select_bank == 1'(b)))
                        || (s1_valid && (s1_type == OP_READ) && (s1_bank == 1'(b)));
    end
  end

  // The clear and the BIST write the banks behind the held words, and the
  // words are released when the sweep ends
  always_ff @(posedge gclk) begin
    if (rst || sweep_start || scrub_start || clear_active || bist.run) begin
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
      if (hold_capture[b]) begin
        hold_data[b] <= bank_rdata[b];
      end
    end
  end

  // One-hot AND-OR selects of the group half. The bank side stays as short
  // as in a plain select, since it continues into the decay stage of the
  // lanes.
  always_comb begin
    fresh_half = 128'd0;
    held_half  = 128'd0;
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        fresh_select[2*b+h] = select_valid && select_fresh && (select_bank == 1'(b)) && (select_half == 1'(h));
        held_select[2*b+h]  = select_valid ? (!select_fresh && (select_bank == 1'(b)) && (select_half == 1'(h)))
                                           : ((s5_bank == 1'(b)) && (s5_half == 1'(h)));
        fresh_half = fresh_half | (bank_rdata[b][128*h +: 128] & {128{fresh_select[2*b+h]}});
        held_half  = held_half | (hold_data[b][128*h +: 128] & {128{held_select[2*b+h]}});
      end
    end
  end

  assign select_data = fresh_half | held_half;
  assign load_rdata  = held_half;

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
                       || (!head_valid && queue_head_old)
                       || old_in_pipeline || old_in_entries;

  assign idle = !staging_valid && (queue_count == 7'd0) && !head_valid && !s0_valid && !s1_valid
                && !s2_valid && !s3_valid && !s4_valid && (entry_valid == '0) && !scrub_active && !load_pending;

  // ---------------------------------------------------------------------------
  // Design assertions
  // ---------------------------------------------------------------------------

  // The checks wait for a reset to write the mark, since a single flag could
  // start at 1 in simulation
  logic [7:0]         reset_mark;
  logic               reset_last;
  logic [3:0]         epoch_last;
  logic               old_pending_last;
  logic [ENTRIES-1:0] s0_other_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'h5A;
    end
    reset_last       <= rst;
    epoch_last       <= epoch;
    old_pending_last <= old_pending;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      s0_other_match[e] = entry_valid[e] && (ENTRY_BITS'(e) != s0_entry) && (entry_bank[e] == s0_bank) && (entry_row[e] == s0_row);
    end
  end

  // The queue keeps no epoch, so no spike may be left from an older epoch
  // when the counter steps
  always_ff @(posedge clk) begin
    if (!rst && !reset_last && (reset_mark == 8'h5A) && (epoch != epoch_last)) begin
      assert (!old_pending_last);
      assert (epoch == epoch_last + 4'd1);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && (reset_mark == 8'h5A)) begin
      // A held word stands for exactly the row that the sweep asks for
      if (select_valid && !select_fresh) begin
        assert (hold_valid[select_bank] && (hold_row[select_bank] == select_row));
      end
      // The held word equals the bank word whenever both are seen together
      if (s1_valid && s1_miss && hold_valid[s1_bank] && (hold_row[s1_bank] == s1_row)) begin
        assert (bank_rdata[s1_bank] == hold_data[s1_bank]);
      end
      // A hit reads no slot that an earlier update has not yet landed
      if (s1_valid && !s1_miss && (s1_type == OP_SPIKE)) begin
        assert (!(s2_valid && (s2_entry == s1_entry) && ((s2_type != OP_SPIKE) || (s2_slot == s1_slot))));
        assert (!(s3_valid && (s3_entry == s1_entry) && (s3_type != OP_SPIKE)));
        assert (!(s4_valid && (s4_entry == s1_entry) && (s4_type != OP_SPIKE)));
      end
      if (s2_valid && (s2_type == OP_SPIKE)) begin
        assert (!(s3_valid && (s3_type == OP_SPIKE) && (s3_entry == s2_entry) && (s3_slot == s2_slot)));
      end
      // A bank read is only made for a word with no pending write
      if (s0_read && !sweep_use[s0_bank]) begin
        assert (s0_other_match == '0);
        assert ((s0_entry == NO_ENTRY) || !entry_dirty[s0_entry]);
      end
      // A load read never meets a sweep on the held words
      if (select_valid) begin
        assert (!(s1_valid && (s1_type == OP_READ)) && !load_done);
      end
      // The queue never overflows, and its old spikes are all queued
      if (queue_push) begin
        assert ((queue_count < 7'(QUEUE_DEPTH)) || queue_pop);
      end
      assert (queue_old <= queue_count);
      // A spike is stamped with its acceptance epoch, at most one epoch old
      if (s4_valid && (s4_type == OP_SPIKE)) begin
        assert ((s4_epoch == epoch) || (s4_epoch == (epoch - 4'd1)));
      end
    end
  end

endmodule
