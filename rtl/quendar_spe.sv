// ---------------------------------------------------------------------------
// quendar_spe.sv  Synaptic plasticity engine top level
// ---------------------------------------------------------------------------

module quendar_spe
  import spe_pkg::*;
#(
  parameter int RULE_TERMS = 2
) (
  input  logic          core_clk,
  input  logic          mesh_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          mesh_rst_n,
  input  logic          reg_rst_n,

  input  logic          nc_pre_valid,
  output logic          nc_pre_ready,
  input  logic [8:0]    nc_pre_axon,
  input  logic          nc_post_valid,
  output logic          nc_post_ready,
  input  logic [10:0]   nc_post_neuron,
  input  logic          nc_rwd_valid,
  output logic          nc_rwd_ready,
  input  logic [7:0]    nc_rwd_value,
  input  logic          nc_epoch_valid,
  output logic          nc_epoch_ready,
  output logic          nc_sweep_busy,

  input  logic          ld_req_valid,
  output logic          ld_req_ready,
  input  logic          ld_req_write,
  input  logic [12:0]   ld_req_addr,
  input  logic [127:0]  ld_req_data,
  output logic          ld_rsp_valid,
  input  logic          ld_rsp_ready,
  output logic [127:0]  ld_rsp_data,

  input  logic [143:0]  mesh_w_in,
  output logic [143:0]  mesh_e_out,
  input  logic [143:0]  mesh_e_in,
  output logic [143:0]  mesh_w_out,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic mesh_rst;
  logic reg_rst;

  spe_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  spe_reset_sync u_mesh_reset_sync (
    .clk      (mesh_clk),
    .rst_n_in (mesh_rst_n),
    .rst      (mesh_rst)
  );

  spe_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  // ---------------------------------------------------------------------------
  // Mesh link
  // ---------------------------------------------------------------------------

  spe_mesh_link u_mesh_link (
    .clk   (mesh_clk),
    .rst   (mesh_rst),
    .w_in  (mesh_w_in),
    .e_out (mesh_e_out),
    .e_in  (mesh_e_in),
    .w_out (mesh_w_out)
  );

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  logic                     sweep_clk;
  logic                     post_clk;
  logic                     pre_clk;
  logic                     load_clk;
  logic                     bist_clk;

  logic                     clear_busy;
  logic                     clear_active;
  logic [8:0]               clear_index;
  logic [4:0]               clear_wait;

  logic [3:0]               epoch;
  logic [7:0]               reward_last;
  logic [7:0]               reward_sweep;
  logic                     sweep_busy;
  logic                     sweep_pending;
  logic                     sweep_start;
  logic                     sweep_done;
  logic [15:0]              sweep_count;
  logic [15:0]              sweep_cycles;
  logic                     scrub_busy;
  logic                     scrub_start;
  logic                     bist_request;
  logic                     bist_launch;
  logic                     bist_active;

  logic                     cmd_valid;
  logic                     cmd_we;
  logic [11:0]              cmd_addr;
  logic [31:0]              cmd_wdata;
  logic                     cmd_done;
  logic [31:0]              cmd_rdata;
  logic [7:0]               post_inc;
  logic [7:0]               pre_inc;
  logic [RULE_TERMS*32-1:0] term_cfg;
  logic [95:0]              post_decay;
  logic [95:0]              pre_decay;
  logic                     bist_start;
  logic [7:0]               lfsr_load;
  logic [30:0]              lfsr_seed;
  logic [7:0]               lfsr_load_q;
  logic [30:0]              lfsr_seed_q;
  logic [8*31-1:0]          lfsr_state;

  logic                     mbist_busy;
  logic                     mbist_done;
  bist_bus_t                bist;
  logic [11:0]              bist_fail;

  logic                     pre_accept;
  logic                     post_accept;
  logic                     epoch_fire;
  logic                     reward_fire;
  logic                     load_accept;

  // ---------------------------------------------------------------------------
  // Register port and registers
  // ---------------------------------------------------------------------------

  spe_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .core_hold (clear_busy),
    .cmd_valid (cmd_valid),
    .cmd_we    (cmd_we),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_done  (cmd_done),
    .cmd_rdata (cmd_rdata)
  );

  spe_regs #(
    .RULE_TERMS (RULE_TERMS)
  ) u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .cmd_valid    (cmd_valid),
    .cmd_we       (cmd_we),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .write_hold   (sweep_busy | scrub_busy | clear_busy | bist_active),
    .sweep_busy   (sweep_busy),
    .scrub_busy   (scrub_busy),
    .clear_busy   (clear_busy),
    .bist_busy    (bist_active),
    .bist_done    (mbist_done),
    .bist_fail    (bist_fail),
    .epoch        (epoch),
    .reward_last  (reward_last),
    .reward_sweep (reward_sweep),
    .sweep_cycles (sweep_cycles),
    .lfsr_state   (lfsr_state),
    .post_inc     (post_inc),
    .pre_inc      (pre_inc),
    .term_cfg     (term_cfg),
    .post_decay   (post_decay),
    .pre_decay    (pre_decay),
    .bist_start   (bist_start),
    .lfsr_load    (lfsr_load),
    .lfsr_seed    (lfsr_seed)
  );

  // Decay tables for every decay unit, factor of age a at [8a+7:8a]
  logic [179:0] post_factors;
  logic [179:0] pre_factors;

  assign post_factors = {84'd0, post_decay};
  assign pre_factors  = {84'd0, pre_decay};

  // Seed loads are delayed one cycle so that the lane clock gate opens first
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lfsr_load_q <= 8'd0;
    end else begin
      lfsr_load_q <= lfsr_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|lfsr_load) begin
      lfsr_seed_q <= lfsr_seed;
    end
  end

  // ---------------------------------------------------------------------------
  // Post-reset clear
  // ---------------------------------------------------------------------------

  // The clear starts a few cycles after the reset, so the write enables of
  // every macro keep their reset value through the first cycles after it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_busy   <= 1'b1;
      clear_active <= 1'b0;
      clear_wait   <= 5'd0;
      clear_index  <= 9'd0;
    end else if (clear_busy) begin
      if (!clear_active) begin
        clear_wait <= clear_wait + 5'd1;
        if (clear_wait == 5'd23) begin
          clear_active <= 1'b1;
        end
      end else if (clear_index == 9'd257) begin
        clear_busy   <= 1'b0;
        clear_active <= 1'b0;
      end else begin
        clear_index <= clear_index + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch, reward, sweep and scrub control
  // ---------------------------------------------------------------------------

  logic post_old_pending;
  logic pre_old_pending;
  logic post_idle;
  logic pre_idle;
  logic post_scrub_busy;
  logic pre_scrub_busy;
  logic load_busy;
  logic sweep_allowed;
  logic post_wait;

  assign epoch_fire  = nc_epoch_valid & nc_epoch_ready;
  assign reward_fire = nc_rwd_valid & nc_rwd_ready;

  // The sweep waits for every pre spike and load accepted up to the
  // handshake. Post spikes only hold the first issue, so the row fetch
  // overlaps their last writes.
  assign sweep_allowed = !pre_old_pending && !load_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      epoch         <= 4'd0;
      reward_last   <= 8'd0;
      reward_sweep  <= 8'd0;
      sweep_busy    <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_start   <= 1'b0;
      sweep_count   <= 16'd0;
      sweep_cycles  <= 16'd0;
      scrub_busy    <= 1'b0;
      scrub_start   <= 1'b0;
    end else begin
      if (reward_fire) begin
        reward_last <= nc_rwd_value;
      end

      // A reward in the handshake cycle belongs to the closing epoch
      if (epoch_fire) begin
        epoch         <= epoch + 4'd1;
        reward_sweep  <= reward_fire ? nc_rwd_value : reward_last;
        sweep_busy    <= 1'b1;
        sweep_pending <= 1'b1;
        sweep_count   <= 16'd0;
      end else if (sweep_busy) begin
        sweep_count <= sweep_count + 16'd1;
      end

      sweep_start <= 1'b0;
      if (sweep_pending && sweep_allowed) begin
        sweep_pending <= 1'b0;
        sweep_start   <= 1'b1;
      end

      scrub_start <= 1'b0;
      if (sweep_done) begin
        sweep_busy   <= 1'b0;
        sweep_cycles <= sweep_count + 16'd1;
        scrub_busy   <= 1'b1;
        scrub_start  <= 1'b1;
      end

      if (scrub_busy && !scrub_start && !post_scrub_busy && !pre_scrub_busy) begin
        scrub_busy <= 1'b0;
      end
    end
  end

  assign nc_sweep_busy = sweep_busy;

  // Set at the handshake, since the unit compares stamps with the old epoch
  // in that cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      post_wait <= 1'b0;
    end else begin
      post_wait <= epoch_fire | post_old_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  // A start waits until no sweep, scrub, load or trace update is left, so
  // that every memory ends the test at zero.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_request <= 1'b0;
      bist_launch  <= 1'b0;
    end else begin
      bist_launch <= 1'b0;
      if (bist_start) begin
        bist_request <= 1'b1;
      end else if (bist_request && !sweep_busy && !scrub_busy && !clear_busy && !load_busy && post_idle && pre_idle) begin
        bist_request <= 1'b0;
        bist_launch  <= 1'b1;
      end
    end
  end

  // The registered start closes the ports and sets STATUS[3] in the cycle
  // after the CONTROL write executes
  assign bist_active = bist_start | bist_request | bist_launch | mbist_busy;

  spe_mbist u_mbist (
    .clk        (bist_clk),
    .rst        (core_rst),
    .start      (bist_launch),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .bist_run   (bist.run),
    .bist_clear (bist.clear),
    .bist_ce    (bist.ce),
    .bist_we    (bist.we),
    .bist_addr  (bist.addr),
    .bist_wbit  (bist.wbit),
    .bist_check (bist.check),
    .bist_rbit  (bist.rbit)
  );

  // ---------------------------------------------------------------------------
  // Ready gating and handshakes
  // ---------------------------------------------------------------------------

  logic post_queue_space;
  logic pre_queue_space;
  logic post_hold;
  logic pre_hold;
  logic load_can_accept;
  logic load_rsp_valid;
  logic engine_closed;

  assign engine_closed = core_rst | clear_busy | bist_active;

  assign nc_pre_ready   = !engine_closed && !sweep_busy && !scrub_busy && !pre_hold && pre_queue_space;
  assign nc_post_ready  = !engine_closed && !post_hold && post_queue_space;
  assign nc_rwd_ready   = !core_rst && !clear_busy;
  assign nc_epoch_ready = !engine_closed && !sweep_busy && !scrub_busy;
  assign ld_rsp_valid   = !core_rst && !clear_busy && load_rsp_valid;

  assign pre_accept  = nc_pre_valid & nc_pre_ready;
  assign post_accept = nc_post_valid & nc_post_ready;
  assign load_accept = ld_req_valid & ld_req_ready;

  // ---------------------------------------------------------------------------
  // Clock gates: enables from flops, forced open during reset
  // ---------------------------------------------------------------------------

  logic sweep_clock_enable;
  logic post_clock_enable;
  logic pre_clock_enable;
  logic load_clock_enable;
  logic bist_clock_enable;
  logic load_rsp_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_clock_enable <= 1'b1;
      post_clock_enable  <= 1'b1;
      pre_clock_enable   <= 1'b1;
      load_clock_enable  <= 1'b1;
      bist_clock_enable  <= 1'b1;
    end else begin
      sweep_clock_enable <= epoch_fire | sweep_busy | clear_busy | (|lfsr_load) | bist_active
                            | load_accept | load_busy;
      post_clock_enable  <= !post_idle | post_accept | load_accept | load_busy | epoch_fire | sweep_busy
                            | scrub_busy | clear_busy | bist_active;
      pre_clock_enable   <= !pre_idle | pre_accept | load_accept | load_busy | epoch_fire | sweep_busy
                            | scrub_busy | clear_busy | bist_active;
      load_clock_enable  <= load_accept | load_busy | load_rsp_pending;
      bist_clock_enable  <= bist_active;
    end
  end

  spe_clock_gate u_sweep_clock_gate (
    .clk         (core_clk),
    .enable      (sweep_clock_enable | core_rst),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  spe_clock_gate u_post_clock_gate (
    .clk         (core_clk),
    .enable      (post_clock_enable | core_rst),
    .test_enable (scan_en),
    .gclk        (post_clk)
  );

  spe_clock_gate u_pre_clock_gate (
    .clk         (core_clk),
    .enable      (pre_clock_enable | core_rst),
    .test_enable (scan_en),
    .gclk        (pre_clk)
  );

  spe_clock_gate u_load_clock_gate (
    .clk         (core_clk),
    .enable      (load_clock_enable | core_rst),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  spe_clock_gate u_bist_clock_gate (
    .clk         (core_clk),
    .enable      (bist_clock_enable | core_rst),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // ---------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------

  logic          syn_load_start;
  logic          row_load_start;
  logic          pre_load_start;
  logic          post_load_start;
  logic          load_write;
  logic [10:0]   load_addr;
  logic [127:0]  load_wdata;
  logic [3:0]    load_epoch;
  logic [127:0]  syn_word;
  logic [63:0]   row_load_rdata;
  logic          pre_load_done;
  logic [31:0]   pre_load_rdata;
  logic          post_load_done;
  logic [127:0]  post_load_rdata;

  assign ld_req_ready = !engine_closed && !sweep_busy && !scrub_busy && load_can_accept;

  spe_load_port u_load_port (
    .clk           (core_clk),
    .gclk          (load_clk),
    .rst           (core_rst),
    .accept        (load_accept),
    .write         (ld_req_write),
    .addr          (ld_req_addr),
    .wdata         (ld_req_data),
    .epoch         (epoch),
    .can_accept    (load_can_accept),
    .busy          (load_busy),
    .post_hold     (post_hold),
    .pre_hold      (pre_hold),
    .syn_start     (syn_load_start),
    .row_start     (row_load_start),
    .pre_start     (pre_load_start),
    .post_start    (post_load_start),
    .request_write (load_write),
    .request_addr  (load_addr),
    .request_wdata (load_wdata),
    .request_epoch (load_epoch),
    .syn_rdata     (syn_word),
    .row_rdata     (row_load_rdata),
    .pre_done      (pre_load_done),
    .pre_rdata     (pre_load_rdata),
    .post_done     (post_load_done),
    .post_rdata    (post_load_rdata),
    .rsp_valid     (load_rsp_valid),
    .rsp_data      (ld_rsp_data),
    .rsp_ready     (ld_rsp_ready & !clear_busy)
  );

  assign load_rsp_pending = load_rsp_valid;

  // ---------------------------------------------------------------------------
  // Sweep sequencer
  // ---------------------------------------------------------------------------

  logic         pre_read_valid;
  logic [7:0]   pre_read_word;
  logic [31:0]  pre_read_data;
  logic         post_read_valid;
  logic         post_read_bank;
  logic [5:0]   post_read_row;
  logic         post_select_valid;
  logic         post_select_fresh;
  logic         post_select_bank;
  logic         post_select_half;
  logic [5:0]   post_select_row;
  logic [127:0] post_select_data;
  logic         syn_read_valid;
  logic [10:0]  syn_read_addr;
  logic         syn_write_valid;
  logic [10:0]  syn_write_addr;
  logic [127:0] syn_write_data;
  logic         syn_word_valid;
  logic [7:0]   pre_value;
  logic         post_yield;

  spe_sweep_seq u_sweep_seq (
    .clk               (sweep_clk),
    .rst               (core_rst),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .epoch             (epoch),
    .pre_factors       (pre_factors),
    .yield             (post_yield),
    .issue_hold        (post_wait),
    .pre_read_valid    (pre_read_valid),
    .pre_read_word     (pre_read_word),
    .pre_read_data     (pre_read_data),
    .post_read_valid   (post_read_valid),
    .post_read_bank    (post_read_bank),
    .post_read_row     (post_read_row),
    .post_select_valid (post_select_valid),
    .post_select_fresh (post_select_fresh),
    .post_select_bank  (post_select_bank),
    .post_select_half  (post_select_half),
    .post_select_row   (post_select_row),
    .syn_read_valid    (syn_read_valid),
    .syn_read_addr     (syn_read_addr),
    .syn_write_valid   (syn_write_valid),
    .syn_write_addr    (syn_write_addr),
    .pre_value         (pre_value),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .mask_clear        (bist_launch),
    .load_start        (row_load_start),
    .load_write        (load_write),
    .load_addr         (load_addr[7:0]),
    .load_wdata        (load_wdata[63:0]),
    .load_rdata        (row_load_rdata),
    .bist              (bist),
    .bist_fail         (bist_fail[11])
  );

  // ---------------------------------------------------------------------------
  // Synapse banks and lanes
  // ---------------------------------------------------------------------------

  spe_syn_array u_syn_array (
    .clk               (sweep_clk),
    .rst               (core_rst),
    .sweep_read_valid  (syn_read_valid),
    .sweep_read_addr   (syn_read_addr),
    .sweep_write_valid (syn_write_valid),
    .sweep_write_addr  (syn_write_addr),
    .sweep_write_data  (syn_write_data),
    .load_start        (syn_load_start),
    .load_write        (load_write),
    .load_addr         (load_addr[10:0]),
    .load_wdata        (load_wdata),
    .word_valid        (syn_word_valid),
    .word              (syn_word),
    .bist              (bist),
    .bist_fail         (bist_fail[7:0])
  );

  for (genvar i = 0; i < 8; i++) begin : g_lane
    spe_lane #(
      .RULE_TERMS (RULE_TERMS),
      .LFSR_RESET (31'(i + 1))
    ) u_lane (
      .clk           (sweep_clk),
      .rst           (core_rst),
      .post_trace    (post_select_data[16*i +: 16]),
      .epoch         (epoch),
      .post_factors  (post_factors),
      .synapse_valid (syn_word_valid),
      .synapse       (syn_word[16*i +: 16]),
      .pre_value     (pre_value),
      .reward        (reward_sweep),
      .term_cfg      (term_cfg),
      .lfsr_load     (lfsr_load_q[i]),
      .lfsr_seed     (lfsr_seed_q),
      .lfsr_state    (lfsr_state[31*i +: 31]),
      .synapse_next  (syn_write_data[16*i +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Trace units
  // ---------------------------------------------------------------------------

  spe_post_unit u_post_unit (
    .clk               (core_clk),
    .gclk              (post_clk),
    .rst               (core_rst),
    .spike_accept      (post_accept),
    .spike_neuron      (nc_post_neuron),
    .epoch             (epoch),
    .increment         (post_inc),
    .scale_digits      (post_factors),
    .queue_space       (post_queue_space),
    .yield             (post_yield),
    .sweep_start       (sweep_start),
    .sweep_read_valid  (post_read_valid),
    .sweep_read_bank   (post_read_bank),
    .sweep_read_row    (post_read_row),
    .select_valid      (post_select_valid),
    .select_fresh      (post_select_fresh),
    .select_bank       (post_select_bank),
    .select_half       (post_select_half),
    .select_row        (post_select_row),
    .select_data       (post_select_data),
    .scrub_start       (scrub_start),
    .scrub_quarter     (epoch[1:0]),
    .scrub_busy        (post_scrub_busy),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .load_start        (post_load_start),
    .load_write        (load_write),
    .load_group        (load_addr[7:0]),
    .load_wdata        (load_wdata),
    .load_epoch        (load_epoch),
    .load_done         (post_load_done),
    .load_rdata        (post_load_rdata),
    .old_pending       (post_old_pending),
    .idle              (post_idle),
    .bist              (bist),
    .bist_fail         (bist_fail[9:8])
  );

  spe_pre_unit u_pre_unit (
    .clk               (core_clk),
    .gclk              (pre_clk),
    .rst               (core_rst),
    .spike_accept      (pre_accept),
    .spike_axon        (nc_pre_axon),
    .epoch             (epoch),
    .increment         (pre_inc),
    .scale_digits      (pre_factors),
    .queue_space       (pre_queue_space),
    .sweep_read_valid  (pre_read_valid),
    .sweep_read_word   (pre_read_word),
    .sweep_read_data   (pre_read_data),
    .scrub_start       (scrub_start),
    .scrub_quarter     (epoch[1:0]),
    .scrub_busy        (pre_scrub_busy),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .load_start        (pre_load_start),
    .load_write        (load_write),
    .load_word         (load_addr[7:0]),
    .load_wdata        (load_wdata[31:0]),
    .load_epoch        (load_epoch),
    .load_done         (pre_load_done),
    .load_rdata        (pre_load_rdata),
    .old_pending       (pre_old_pending),
    .idle              (pre_idle),
    .bist              (bist),
    .bist_fail         (bist_fail[10])
  );

endmodule
