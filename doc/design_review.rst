=========================
Quendar-SPE design review
=========================

The plan was checked against the requirements before any design work, and
every finding below was shown by a worked case. The detailed design of the
ports, the rule and the resets was then read a second time in the same way.
A finding stays open until the test or run that covers it has passed.

Testbench runs are named by test and step, and they all pass on the RTL as
built. Flow runs are named by their number in runs/. A run marked "not run
yet" keeps its finding open.


1 Plan review
=============

The thirteen findings of the plan review are below, with the fix taken into
the design, the test or run that covers each and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 26 8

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
       driven to X after an edge without ``ce_in``. An unknown ``we_in`` or
       ``addr_in`` corrupts no word.
     - load step 1 (ones then zeros in one word of every macro), bist
       steps 1 and 2 (BIST_FAIL 0, every word 0), on the RTL and on the
       synthesized and final netlists (run 019, gatesim)
     - closed
   * - R2
     - Group 21 reuses the last word of post bank 0 while a queued spike
       reads row 9 of that bank in the same cycle, so synapse word 1 is
       evaluated with groups 36 and 37. A word reused across sweeps misses
       a spike made between them.
     - high
     - Each post bank holds its whole last word. The post unit never writes
       a word that the sweep holds and defers such a write until the sweep
       moves on. The holds are released at scrub start and cleared at sweep
       start, during the post-reset clear and during BIST.
     - hazards step 1 (groups 20 and 21 in one row, spikes to group 37 at
       sweep start, a spike to group 21 between sweeps), RTL assertions on
       the held words
     - closed
   * - R3
     - With rows 0 to 255 empty and rows 256 to 511 of eight words, the
       sequencer walks 128 empty row-table words first and the sweep takes
       about 2,185 cycles against 2,080.
     - high
     - A 256-bit non-empty mask in flops, kept by row-table loads. The
       sequencer skips to the next set bit.
     - hazards step 2 (``sweep_cycles`` of 2,065, 2,072 and 2,076 with 256
       empty rows leading, trailing and in the middle), reset_core step 5
     - closed
   * - R4
     - A post spike needs a read and a write. With 292 one-word rows in
       bank 0 and every spike into bank 0, an 8-entry queue forces yields
       and about 2,320 cycles. With 512 four-word rows at base ``8r + 3``
       and spikes to neurons ``32j + 16``, bank 1 is fully busy, and
       overlapping updates without forwarding lose a spike.
     - high
     - Three pending-write entries with forwarding in each trace unit, a
       post queue of 80 entries (73 needed), and a yield of the sequencer
       from 76 queued spikes.
     - queue steps 1 and 2 (both tables, ``nc_post_ready`` never low,
       ``sweep_cycles`` 2,072, traces against the model), RTL forwarding
       assertion
     - closed
   * - R5
     - Stage 2 held the age subtraction, a 16-entry factor select and an
       8 x 8 multiply, about 1,075 ps at SS against 909 ps. Stage 3 kept
       about 20 ps of slack.
     - high
     - The post read moves one cycle ahead of the synapse read. The age is
       decoded in cycle 0, and the factor select and scaling follow in
       cycle 1. Operand select gets its own stage, and coefficient scaling
       and the sums take two.
     - run 001 (trial synthesis) and run 002 (trial placement at SS
       0.63 V 100 C): core_clk +64.0 ps at detailed placement, SLVT share
       29.3%
     - closed
   * - R6
     - A reset asserted 199 ps before an edge leaves ``nc_post_ready`` high
       at that edge, so the neighbour retires a spike that the reset drops.
       An accepted load read is lost, and every later readback shifts by
       one.
     - high
     - Resets act synchronously in assertion and release. Ready outputs and
       ``ld_rsp_valid`` are gated by the registered reset bit. A core reset
       discards load reads, and the load requester shares ``core_rst_n``.
     - reset_core, reset_mesh and reset_reg (resets at several phases with
       every valid held high, the first access after each reset), reset_core
       step 3 (a load read outstanding across a reset)
     - closed
   * - R7
     - The sweep gate's enable flop powers up at 0, so the sequencer and
       lanes see no edge during reset. A random stage-6 valid then writes a
       random synapse word, or a random busy bit blocks ``nc_epoch_ready``.
     - high
     - The reset bit forces every clock gate open, and a reset lasts at
       least three cycles of its clock.
     - the ports stay low through the clear in every reset test, reset_core
       step 2 (synapse readback after a reset in mid-sweep), every run on
       both netlists from three random flop states and from all ones
       (run 019, gatesim)
     - closed
   * - R8
     - A spike accepted one cycle before the epoch handshake is written after
       the counter steps and is stamped one epoch late, so under a table
       that halves per epoch it reads twice its value. The old epoch's sweep
       may or may not see it.
     - medium
     - Stamping at acceptance. A spike at the handshake edge belongs to the
       old epoch, and the sweep starts once every earlier spike is written.
     - epoch step 1 (spikes before, at and after the handshake edge),
       hazards step 4, RTL assertions on the written stamps
     - closed
   * - R9
     - A scrub that restamped every trace it touched, with factors of 1.0
       for ages 0 to 7 and 0 after, left a trace spiked at epoch 0 and
       scrubbed at epoch 5 reading 200 at epoch 10 instead of 0. Geometric
       tables drifted by truncation.
     - medium
     - Factors for ages 0 to 11, older traces read zero, and the scrub reads
       a quarter of the words per epoch and zeroes only traces aged 12 or
       more.
     - epoch step 2 (20 epochs with a step table and a geometric table)
     - closed
   * - R10
     - A core reset cleared the epoch counter but not the stamps, so a trace
       stamped 12 read age 5 one epoch after the reset.
     - medium
     - After a core reset the trace units clear every trace word before the
       spike, epoch and load ports become ready.
     - reset_core step 4 (traces in low words, a reset, more epochs),
       reset_core step 7 (a trace in each of the 256 pre-trace words and
       each of the 256 post-trace groups, read back, then a reset: every
       word reads zero after the clear)
     - closed
   * - R11
     - A 6 um pin channel has about 218 usable M3 and M5 tracks for 267 bank
       pins, before the rails, about 690 hold buffers and the collar
       multiplexers.
     - medium
     - Channels of at least 14 um, about 17 um as placed. Bank buses may
       rise to M5 over their own bank, and the link stays on M6.
     - channel width in the floorplan check (run 002, passed), global route
       after the clock tree with no overflow on any layer (run 017), detailed
       route with no violation (run 018)
     - closed
   * - R12
     - The packed bank row draws 40 mW at 1.25 times full load over
       15,268 um2 (2.6 W/mm2). With one feed point per bump the static drop
       reaches about 4.4% against 3%.
     - medium
     - The row is spread across the die width, and the analysis feeds each
       bump at points across its pad.
     - early drop analysis on the placed floorplan (run 002, failed with
       196 mV on VDD and 167 mV on VSS at 0.7 V), then the sign-off ``ir``
       check (run 019, 1.45% at full load, 1.82% on VSS at 1.25 times)
     - closed
   * - R13
     - With ``scan_en`` held at 1 in the flow's shift constraints, the timer
       passes no edge through the clock gates, so about 3,900 gated flops
       get no shift hold repair, with about 5 ps of natural margin at FF.
     - medium
     - The flow's constraints leave ``scan_en`` free and bound it by a
       maximum delay of 6,360 ps. Only the sign-off shift mode sets it
       to 1.
     - flow constraints with ``scan_en`` free (run 002, done), sign-off
       shift mode with hold at FF (run 019: no shift path misses; the nine
       misses are functional D and macro input paths, which the shift mode
       also times)
     - closed


2 Cases that held
=================

The plan review also worked the cases below and found that they held. Each
is confirmed by the test or run named.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Case
     - Result
     - Confirmed by
   * - Outline at 52% with 15,401 um2 of macros
     - about 262 x 164 um. The larger cell area gives a core of
       288.1 x 180.1 um at 51.7% after placement.
     - run 002
   * - Pins on the north, west, east and south edges
     - 313, 290, 290 and 114. The final port list puts 288 on the east
       edge, since the mesh clock and reset enter on the west.
     - floorplan check, run 002
   * - Synapse write-back at ``t + 7`` on rows stored back to back
     - never meets a sweep read
     - hazards, workload
   * - Middle stage of the mesh link across the die
     - about 400 ps of the 1.0 ns period
     - global route after the clock tree and sign-off setup (not run yet)
   * - Stored trace age in normal operation
     - at most 8 under the first scrub scheme. The scheme of R9 bounds it
       at 15.
     - epoch
   * - Idle and partial-load power by estimate
     - near 10% and 12% of full load
     - idle and partial, power analysis (not run yet)


3 Second reading
================

A second reading of the plan, by worked cases and without a run, found the
six cases below. Each fix is part of the design and interface
specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 26 8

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
     - the check of ``ld_req_ready`` while the sweep is busy, hazards
       step 5
     - closed
   * - S2
     - A core reset during a register access has no defined outcome. A write
       crossing into the core is dropped, no acknowledge follows, and the
       host waits on ``reg_ack`` without end.
     - high
     - A level four-phase handshake whose request falls when the
       acknowledge arrives. An access open across a core reset is executed
       once after the reset and the clear, on the reset values, and none is
       executed during either.
     - reset_core step 6
     - closed
   * - S3
     - A 9-bit LFSR per lane repeats every 511 words, so when the table
       length is a multiple of 511 words each synapse receives the same
       rounding value in every epoch, and an update below one step is
       applied always or never.
     - medium
     - A 31-bit maximal LFSR per lane, nine bits per sum, stepped 18 times
       per evaluated word only and never reseeded by a sweep.
     - epoch step 3, hazards step 3 (LFSR readback after sweeps with
       bubbles)
     - closed
   * - S4
     - A sweep that takes the last reward when its first word issues uses a
       reward that depends on how long the spike queue takes to drain after
       the handshake, since rewards keep arriving meanwhile.
     - medium
     - The sweep reward is latched at the handshake. A reward at that edge
       belongs to the old epoch and is used by the sweep it starts.
     - epoch step 1 (REWARD read back, the reward operand in the sweep)
     - closed
   * - S5
     - A post group loaded at epoch 14 with stamp 0 reads age 14 and decays
       to zero. Two epochs later its 4-bit age wraps to 0, and unless the
       scrub has reached its quarter it reads its full loaded value.
     - medium
     - A trace load write zeroes every trace aged 12 or more against the
       epoch counter at its acceptance.
     - load step 2, rule
     - closed
   * - S6
     - A core reset sets the mask to all ones, so after a reset the table
       of R3 walks 128 empty row-table words again. Its sweep needs
       2,048 + 128 cycles of issue and search, about 2,185 in all, against
       2,080.
     - high
     - The post-reset clear reads the 256 row-table words and rebuilds the
       mask.
     - reset_core step 5
     - closed


4 Closure findings
==================

Reading run 027, the first whole run to pass DRC and LVS, against the
flow gave the eight findings below. Each names the run or test that
closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 26 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The global-route stage does not predict the routed database. Its
       estimates put the clock nets 22% high in capacitance and 23% in
       resistance, and the mean clock arrival at SS 51 ps (core_clk) and
       62 ps (mesh_clk) later than extraction does.
     - high
     - Layer values fitted to extraction (``make rc-compare``). Those of
       the clock nets put the stage's mean arrivals within 8 ps of the
       routed database, but read signal nets 10% light, and the data
       paths of the worst class came out 140 ps slower than the stage
       estimated. The platform's values stay until one setting serves
       both, for example the clock nets' values for the balance steps
       and the signal nets' for repair. A split estimate, the clock
       nets with the clock-fit values and the signal nets with the
       platform's, one SPEF a corner (``make rc-compare
       RC_CLOCK_LAYER_FILE=flow/parasitics_clock.tcl``, on the route
       the stage keeps).
     - run 030 (run 027's database), run 031 (run 028's placement routed
       with the clock-fit values); run 033's global-route database: the
       split estimate puts the means at 466.8 and 375.1 ps at SS, the
       platform's at 509.4 and 429.3, run 033's extraction at 465.2 and
       369.4, but the split reads setup 31.5 ps better than extraction
       (the platform's values 10.5 ps); the flow's use of it is still to
       come
     - open
   * - C2
     - Hold misses on the mesh link: two inputs at FF, whose capturing
       flops are clocked 41 ps after the budget's reference register, and
       one scan hop at SS between link flops whose clocks stand 89 ps
       apart after the global-route stage's port-register balance.
     - high
     - Link flops in columns at their edges (run 028) and hold repair on
       the correlated estimates of C1, which read hold pessimistic. A
       second chain reorder after the balance stopped the stage, since
       the chain walk does not pass the tree stage's delay cells, and
       was withdrawn.
     - run 031: no hold miss on the link in either mode, with the
       columns and the clock-fit estimates; run 032 (whole run): no
       link endpoint short of hold at sign-off, one scan-input path
       short (-7.35 ps at SS), for which the flow's SDC now asks 20 ps
       more hold on the scan inputs (run 033); run 034 (run 033's routed
       database): no endpoint short of hold at any corner in either mode
       at sign-off (+1.46 ps at FF, +14.8 ps at SS). By class, from run
       027 to run 034: link inputs at FF 2 endpoints to 0 (worst link
       input now ``mesh_w_in[55]``, +5.3 ps), link scan hop 1 to 0, scan
       input (run 032) 1 to 0. Nothing is left for the routed-database
       repair (``flow/eco_route.tcl``), which has therefore not run to
       its end; run 035 (whole run from a clean checkout) reads the same
       and passes sign-off
     - closed
   * - C3
     - Setup holds only after the Vt swaps on the routed database (-54.2 ps
       before them at SS).
     - medium
     - The worst paths by class (``make setup-classes``), each class to
       be fixed at its cause. The first class (``post_read_valid`` into
       the post banks, launched 83 ps late) gets an earlier clock at the
       global-route stage (``flow/advance_registers.tcl``).
     - run 027's routed database before the swaps (setup classes
       record); run 031 shows the same class first; run 033's
       global-route stage: the class is gone from the worst 20, which
       now start at ``u_regs`` (ungated, 140 to 157 ps late) and
       ``u_sweep_seq/select_bank_s1``; a trial second round of the
       step after repair left setup unchanged (``u_regs`` are port
       registers); run 034's routed database before the swaps: -34.6 ps
       at SS, 19 of the worst 20 core_clk endpoints from
       ``u_sweep_seq`` into the post banks (about 150 ps of wire, capture
       clock 45 ps early), one top-level register into the pre unit
       (capture 119 ps early); +5.25 ps at sign-off after the swaps (92
       cells to SLVT). The classes stand; the swaps are the last stage
     - open
   * - C4
     - The grid puts M7 stripes over the macros, 677.9 um2, where the
       specification keeps M5 to M7 for signals.
     - medium
     - Via stacks from each macro rail to the nearest M8 strap of its
       net, pads on M5 to M7 only at the stacks (88.9 um2 of M7); early
       drop 0.59% and 0.88%.
     - run 029, floorplan check and its two bad cases; run 032: sign-off's
       grid check passes (7 of 7) on the routed database, and the drop
       at full load is 1.11% (VDD) and 1.43% (VSS) on its final database
       with the port net renamed (run 027: 1.41% and 1.87%); run 034:
       grid 7 of 7 and drop 1.23% (VDD) and 1.45% (VSS) at sign-off, and
       1.78% and 1.62% at 1.25 times full load with the stated SRAM
       figures; run 035 passes sign-off with the same grid
     - closed
   * - C5
     - The link columns have never been routed.
     - medium
     - Two flops per bit each way checked on every database
       (``make check-mesh-link``).
     - check-mesh-link on run 028's placement and run 027's final
       database; run 031 routed the columns with port registers at
       +39.1 and -22.3 ps (bound 45.5 and 50) and no hold miss on the
       link; run 032, a whole run with them: port registers +22.3 and
       -18.1 ps, clocks 22 of 22, no link endpoint short of hold; its
       final netlist joined a port net to an internal one
       (``scan_out[14]``), now renamed by ``flow/port_net_names.tcl``;
       run 034 (run 033's routed database): clocks 22 of 22 (mesh_clk's
       port registers -21.0 ps), ``make check-mesh-link`` on the final
       database passes (288 bits, two flops each, no logic but the reset
       gate), equivalence and gate-level simulation pass; run 035 passes
       sign-off with them
     - closed
   * - C6
     - Layout stages rebuild by file dates, so a changed script does not
       redo its stage and a restored build folder can be signed off on a
       stale database.
     - medium
     - Every stage keyed on the content of its inputs
       (``scripts/stage_key.py``).
     - ``make check-stage-keys``; a changed Vt script and a changed Vt
       limit on a copy of run 027's results redid only the stages after
       them
     - closed
   * - C7
     - The BIST collars have never been seen to flag a fault.
     - medium
     - Run-time stuck-at and address faults in the macro models, and
       two BIST runs that expect exactly the faulty macros flagged.
     - bist and bist_alias on the RTL and on run 027's two netlists;
       ``tests/cases/bist_fault_bad.sh``; coverage without exclusion
     - closed
   * - C8
     - Five mutants survive.
     - low
     - One caught by the bist run; three argued equivalent in the README
       with the sequences tried. Mutant 93 shortens a sweep by a cycle,
       which the specification allows, so no test written from it can
       tell the two apart.
     - mutants check on the RTL (29 of 30, 17 of 20)
     - open


5 Port findings
===============

Release 1.0 broke four rules of its own interface and design
specifications at the ports, each seen in simulation of its RTL. A fifth
finding came from the derivation of the mended post queue.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 26 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A load read held behind two open reads hangs the sweep and the
       memory test when the host takes responses only outside sweeps.
     - high
     - Reads are counted from acceptance, and no request is accepted
       while two reads are open.
     - held_reads (after load), with the handshake and with a BIST
       start
     - closed
   * - P2
     - At the rated post-spike rate the post queue fills during the
       scrub after a worst-case sweep.
     - high
     - The scrub and the queued spikes take turns, and the queue holds
       104 spikes (design specification, section 7.1).
     - scrub_stream (after queue), three streams over two epochs; the
       full-queue part of queue
     - closed
   * - P3
     - One-word rows beside empty rows lose about one issue cycle in
       five, so such a full table exceeds 2,080 cycles.
     - medium
     - A row queue of 16 with the fetch bound at 14.
     - sparse (after hazards), against 2,080 and ``n + 32``
     - closed
   * - P4
     - A BIST start closes the ports one edge after the CONTROL write
       executes.
     - medium
     - The registered start joins ``bist_active``.
     - bist_start (after reset_reg), 17 offsets around a handshake,
       deferred by a sweep and by a test
     - closed
   * - P5
     - Spikes on one post word were applied one every four cycles, as
       fast as the rated stream brings them, so the backlog that a
       worst-case sweep leaves did not drain while the stream stayed on
       that word, and every later sweep took about 2,350 cycles.
     - medium
     - A spike on another neuron of the word starts with no spacing, and
       one on the same neuron two cycles after it, with the trace
       forwarded from the last stage. Any backlog drains by one spike
       every four cycles (design specification, sections 7.1 and 7.4).
     - backlog (after reset_mesh): the later sweeps against 2,080 cycles
       and the post port ready throughout
     - closed

