=========================
Quendar-SPE design review
=========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and every finding below was shown by a
worked case. The detailed design of the ports, the rule and the resets was
then reviewed the same way. A finding stays open until the test or run that
covers it has passed.


1 Plan review
=============

The thirteen findings of the plan review are below, with the fix taken into
the plan. The runs named are testbench runs unless they are flow runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The kit's macro models OR new data into the old word. A weight
       updated from 0x10 to 0x0F reads back 0x1F, a word loaded with ones
       and then zeros reads ones, and March C- fails its first descending
       read on ten macros.
     - high
     - Plain-overwrite models for all four macro kinds, with ``rd_out``
       driven to X after an edge without ``ce_in``.
     - load (ones then zeros in one word of every memory), bist on RTL and
       on the final netlist
     - open
   * - R2
     - Group 21 reuses the last word of post bank 0 while a queued spike
       reads row 9 of that bank in the same cycle, so synapse word 1 is
       evaluated with groups 36 and 37. A word reused across sweeps misses
       a spike made between them.
     - high
     - Each post bank holds its whole last word, and the hold is cleared at
       sweep start and on every post-unit write to that word.
     - hazards (groups 20 and 21 in one row with a spike to group 37 queued
       at sweep start, a spike to group 21 between two sweeps, assertion on
       the lane's post operand)
     - open
   * - R3
     - With rows 0 to 255 empty and rows 256 to 511 of eight words, the
       sequencer walks 128 empty row-table words first and the sweep takes
       about 2,185 cycles against 2,080.
     - high
     - A 256-bit non-empty mask in flops, kept by row-table loads. The
       sequencer skips to the next set bit.
     - workload (``sweep_cycles`` with 256 empty rows leading, trailing and
       in the middle)
     - open
   * - R4
     - A post spike needs a read and a write. With 292 one-word rows in
       bank 0 and every spike into bank 0, an 8-entry queue forces yields
       and about 2,320 cycles. With 512 four-word rows at base ``8r + 3``
       and spikes to neurons ``32j + 16``, bank 1 is fully busy, and
       overlapping updates without forwarding lose a spike.
     - high
     - A pending-write buffer with forwarding in both trace units, a post
       queue of 80 entries (73 needed), and a yield of the sequencer when
       the queue is full.
     - queue (both tables at one post spike every four cycles,
       ``sweep_cycles``, ``nc_post_ready`` never low, traces against the
       model, forwarding assertion)
     - open
   * - R5
     - Stage 2 held the age subtraction, a 16-entry factor select and an
       8 x 8 multiply, about 1,075 ps at SS against 909 ps. Stage 3 kept
       about 20 ps of slack.
     - high
     - The post read moves one cycle ahead of the synapse read with age and
       factor registered in cycle 0. Operand select gets its own stage, and
       coefficient scaling takes two.
     - trial synthesis and placement at SS 0.63 V 100 C (slack of every lane
       stage, SLVT share)
     - open
   * - R6
     - A reset asserted 199 ps before an edge leaves ``nc_post_ready`` high
       at that edge, so the neighbour retires a spike that the reset drops.
       An accepted load read is lost, and every later readback shifts by
       one.
     - high
     - Resets act synchronously in assertion and release. Ready outputs and
       ``ld_rsp_valid`` are gated by the registered reset bit. A core reset
       discards load reads, and the load requester shares ``core_rst_n``.
     - reset_core, reset_mesh, reset_reg (resets at several phases with
       every valid held high, access in the first cycle after each reset,
       one load read open across a core reset)
     - open
   * - R7
     - The sweep gate's enable flop powers up at 0, so the sequencer and
       lanes see no edge during reset. A random stage-6 valid then writes a
       random synapse word, or a random busy bit blocks ``nc_epoch_ready``.
     - high
     - The reset bit forces every clock gate open, and a reset lasts at
       least three cycles of its clock.
     - reset_core, reset_mesh, reset_reg on RTL and netlist from random flop
       states, four-state reset simulation
     - open
   * - R8
     - A spike accepted one cycle before the epoch handshake is written after
       the counter steps and is stamped one epoch late, so under a table
       that halves per epoch it reads twice its value. The old epoch's sweep
       may or may not see it.
     - medium
     - Stamping at acceptance. A spike at the handshake edge belongs to the
       old epoch, and the sweep starts once every earlier spike is written.
     - epoch (spikes one cycle before, at and after the handshake edge,
       assertion that every written stamp equals the acceptance epoch)
     - open
   * - R9
     - A scrub that restamped every trace it touched, with factors of 1.0
       for ages 0 to 7 and 0 after, left a trace spiked at epoch 0 and
       scrubbed at epoch 5 reading 200 at epoch 10 instead of 0. Geometric
       tables drifted by truncation.
     - medium
     - Factors for ages 0 to 11, older traces read zero, and the scrub reads
       a quarter of the words per epoch and zeroes only traces aged 12 or
       more.
     - epoch (20 epochs with a step table and a geometric table, spikes just
       before their scrub slots)
     - open
   * - R10
     - A core reset cleared the epoch counter but not the stamps, so a trace
       stamped 12 read age 5 one epoch after the reset.
     - medium
     - After a core reset the trace units clear every trace word before the
       spike, epoch and load ports become ready.
     - reset_core (spike, epoch, core reset, further epochs, trace readback
       against the model)
     - open
   * - R11
     - A 6 um pin channel has about 218 usable M3 and M5 tracks for 267 bank
       pins, before the rails, about 690 hold buffers and the collar
       multiplexers.
     - medium
     - Channels of about 13 um. Bank buses may rise to M5 over their own
       bank, and the link stays on M6.
     - global route after CTS with no M3 or M5 overflow in the channels,
       channel width in the floorplan check
     - open
   * - R12
     - The packed bank row draws 40 mW at 1.25 times full load over
       15,268 um2 (2.6 W/mm2). With one feed point per bump the static drop
       reaches about 4.4% against 3%.
     - medium
     - The row is spread across the die width (1.6 W/mm2 at full load), and
       the analysis feeds each bump at points across its pad.
     - drop analysis on the placed floorplan, then the sign-off ``ir`` check
     - open
   * - R13
     - With ``scan_en`` held at 1 in the flow's shift constraints, the timer
       passes no edge through the clock gates, so about 3,900 gated flops
       get no shift hold repair, with about 5 ps of natural margin at FF.
     - medium
     - The flow's shift constraints leave ``scan_en`` free, and only the
       sign-off shift mode sets it to 1.
     - unclocked-endpoint check in the flow's shift session, sign-off shift
       mode (hold at FF)
     - open


2 Cases that held
=================

The plan review also worked the cases below and found that they held. Each is
confirmed by the run named.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Case
     - Result
     - Confirmed by
   * - Outline at 52% with 15,401 um2 of macros
     - about 262 x 164 um
     - trial synthesis and placement
   * - Pins on the north, west, east and south edges
     - 313, 290, 290 and 114. The final port list puts 288 on the east
       edge, since the mesh clock and reset enter on the west.
     - floorplan check
   * - Synapse write-back at ``t + 7`` on rows stored back to back
     - never meets a sweep read
     - hazards, workload
   * - Middle stage of the mesh link across the die
     - about 400 ps of the 1.0 ns period
     - global route after CTS, sign-off setup
   * - Stored trace age in normal operation
     - at most 8 under the first scrub scheme. The scheme of R9 bounds it
       at 15.
     - epoch
   * - Idle and partial-load power by estimate
     - near 10% and 12% of full load
     - idle, partial


3 Design review
===============

The review of the detailed design found the six cases below. Each fix is part
of the design and interface specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A load write to a synapse word that the sweep has just read is
       overwritten by the word's write-back seven cycles later, and a load
       read between the two returns the old weights.
     - high
     - ``ld_req_ready`` is 0 from the epoch handshake to the end of the
       scrub. Loads accepted up to the handshake complete before the first
       sweep read.
     - load (requests held across a sweep, loads accepted before and at the
       handshake edge)
     - open
   * - S2
     - A core reset while a register write is crossing into the core drops
       the command, no acknowledge follows, and the host waits on
       ``reg_ack`` without end.
     - high
     - A level four-phase handshake. An access open across a core reset is
       executed once after the reset and the clear, on the reset values,
       and no acknowledge is given during either.
     - reset_core (register read and write open across a core reset,
       access in the first cycle after it)
     - open
   * - S3
     - A 9-bit LFSR per lane repeats every 511 words, so in a table of 511
       words, or with a reseed at every sweep, each synapse receives the
       same random bits in every sweep and an update below one step is
       applied always or never.
     - medium
     - A 31-bit maximal LFSR per lane, nine bits per sum, stepped 18 times
       per evaluated word only and never reseeded by a sweep.
     - workload (lane LFSR states and weights against the model over
       several sweeps of a 511-word table)
     - open
   * - S4
     - A reward accepted at the edge of the epoch handshake can be taken by
       the sweep or left for the next one, and the model and the RTL can
       choose differently.
     - medium
     - The sweep reward is latched at the handshake. A reward at that edge
       belongs to the old epoch and is used by the sweep it starts.
     - epoch (rewards one cycle before, at and after the handshake edge)
     - open
   * - S5
     - A post group loaded at epoch 14 with stamp 0 reads age 14 and decays
       to zero. Two epochs later its age wraps to 0, and unless the scrub
       has reached its quarter it reads its full loaded value.
     - medium
     - A trace load write zeroes every trace aged 12 or more.
     - load (traces loaded at ages 11 to 15, readback and sweeps across the
       wrap)
     - open
   * - S6
     - A core reset sets the mask to all ones, so after a reset the table
       of R3 walks 128 empty row-table words again and its sweep takes
       about 2,185 cycles.
     - high
     - The post-reset clear reads the 256 row-table words and rebuilds the
       mask.
     - reset_core (``sweep_cycles`` on the table of R3 after a core reset)
     - open
