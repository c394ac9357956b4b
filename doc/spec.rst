================================
Quendar-SPE design specification
================================

Quendar-SPE is the synaptic plasticity engine that sits beside one neuron
array of the processor, and the chip carries 128 identical copies of it.
After every integration epoch it sweeps the 16,384 synapses of its array,
eight per cycle, and applies a programmable, activity-gated learning rule to
each of them. Between and during sweeps it keeps the pre- and post-synaptic
traces current from the neuron core's spikes. It also carries the mesh
router's east-west link across its area. The block is one flat ASAP7 level,
``quendar_spe``, of about 74,000 cells and twelve SRAM macros, with a core
clock of 1.1 GHz. Its ports, registers and load-port map are given in the
Quendar-SPE interface specification, which this document cites as the
interface specification.


1 Overview
==========

The neuron core sends pre-synaptic spikes, post-synaptic spikes, a signed
reward and the end of each epoch over valid/ready links on the north edge.
Post-synaptic spikes enter the post-trace unit and pre-synaptic spikes the
pre-trace unit, each through its own queue, and each unit updates its trace
memory by read-modify-write in cycles that the sweep leaves free.

An epoch handshake starts a sweep. The sweep sequencer walks the row table in
axon order, skips empty rows with the help of a non-empty mask, fetches each
row's entry and pre-synaptic trace, and issues one synapse word per cycle. The
synapse array reads the word from one of eight banks. The post-trace banks
deliver the traces of the word's eight target neurons one cycle earlier. The
eight learning lanes each take one synapse of the word, decay and select
their operands, form the rule, round stochastically, saturate, and write the
word back into the same bank seven cycles after its read. When the sweep
ends, the trace units scrub one quarter of the trace memory.

The load port, also on the north edge, writes and reads every memory word
for the host. The register port on the south edge runs on its own slow clock
and crosses into the core clock. It gives access to the rule coefficients,
the decay tables, the lane seeds, status, and the memory BIST. The mesh link
is independent of the rest. It consists of two 144-bit pipelines, west to
east and east to west, each of two flops on the mesh clock.


2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three clock domains, all mutually asynchronous. The clock
names in the constraints equal the port names, and the domains are listed
below.

=============  ====  ================  ==================================================
Clock          Edge  Period            Logic clocked
=============  ====  ================  ==================================================
``core_clk``   N     909 ps (1.1 GHz)  sweep, lanes, trace units, load port, registers,
                                       BIST, all twelve macros
``mesh_clk``   W     1.0 ns            the two link pipelines only
``reg_clk``    S     10 ns             register-port front end only
=============  ====  ================  ==================================================

The only crossing between domains is the register port. A level request
passes from ``reg_clk`` to ``core_clk`` and a level acknowledge passes back,
each through a two-flop synchronizer (``spe_sync``). The command and read
data buses are held stable while their level is asserted, so they cross as
qualified buses without synchronizers. The resets cross through their own
synchronizers. Every path between domains is bounded by one core period
(909 ps) as a maximum delay and has no hold check, because each is either a
synchronizer input or a qualified bus that is sampled at least two cycles
after it settles.

The front end captures the command into holding registers and raises the
request. The core side starts the access when it sees the request and no
clear runs, executes it once, registers the read data and raises the
acknowledge. The front end drops the request as soon as the acknowledge
arrives, not when ``reg_req`` falls, so that a core reset can never make the
core execute an access that was already acknowledged. It then raises
``reg_ack`` with the read data. The core side drops the acknowledge when the
request falls, and the front end drops ``reg_ack`` once ``reg_req`` is low
and the acknowledge has fallen. A new access is captured only while request,
``reg_ack`` and the synchronized acknowledge are all 0.

If the request falls while the core side runs an access, the access was
abandoned by a ``reg_rst``. The core completes it once but raises no
acknowledge. This relies on ``reg_clk`` being much slower than ``core_clk``,
so that a ``reg_rst`` of three ``reg_clk`` cycles lasts well over the two
core cycles of the request synchronizer.

2.2 Resets
----------

Each domain has its own active-low reset input (``core_rst_n``,
``mesh_rst_n``, ``reg_rst_n``), asynchronous at the pin. Each passes through
``spe_reset_sync`` in its own domain, which has two plain synchronizing
flops and then a third flop that holds the registered active-high reset bit
(``core_rst``, ``mesh_rst``, ``reg_rst``). All logic of the domain uses this
bit as a synchronous reset. No flop in the design has an asynchronous reset,
because no ASAP7 scan flop has one and because a reset that acts between
clock edges would let a port accept a transfer at an edge after which the
reset drops it.

Every clock-gate enable is ORed with the reset bit, so gated logic sees
clock edges during reset and reaches its reset state. The timing of the
reset at the pins, its minimum length and the gating of the ready outputs
are given in the interface specification, section 3.2.

The table below gives the internal effect of each reset alone. The outcome
seen at the ports, including an access in the first cycle after each reset,
is specified in the interface specification, section 11.

===============  ============================================================
Reset            Internal effect
===============  ============================================================
``core_rst``     Aborts any sweep, scrub, BIST, load and spike update.
                 Empties the spike queues and discards accepted load reads.
                 Registers, the epoch counter and the lane LFSRs return to
                 their reset values, and the BIST collars clear their fail
                 flags. When the bit falls, the post-reset clear of
                 section 6.5 runs.
``mesh_rst``     Clears both stages of both link pipelines to zero.
``reg_rst``      Returns the register-port front end to idle and abandons an
                 open handshake (section 2.1). Core registers keep their
                 values.
===============  ============================================================

2.3 Modes
---------

The block has two modes, listed below.

=========  ================================================================
Mode       Conditions
=========  ================================================================
``func``   All three clocks run at their rated periods.
``shift``  All three clocks run at 10 ns (100 MHz), ``scan_en`` is 1 and
           the three resets are held inactive.
=========  ================================================================


3 Memories
==========

3.1 Macros
----------

Twelve macros hold all state except the registers, the queues and the mask.
Each sits behind one wrapper module per kind, which also holds its BIST
collar. The macros are listed below.

=========================================  ===================  =============  ======================
Instance                                   Macro                Size (um)      Wrapper
=========================================  ===================  =============  ======================
``u_syn_array.g_bank[0..7].u_syn_bank``    ``fakeram_256x128``  16.72 x 84.00  ``spe_sram_256x128``
``u_post_unit.g_bank[0..1].u_post_bank``   ``fakeram7_64x256``  33.25 x 46.80  ``spe_sram_64x256``
``u_pre_unit.u_pre_trace``                 ``fakeram7_256x32``  8.36 x 42.00   ``spe_sram_256x32``
``u_sweep_seq.u_row_table``                ``fakeram_256x64``   16.72 x 42.00  ``spe_sram_256x64``
=========================================  ===================  =============  ======================

Each wrapper holds its macro as ``u_macro``.

Every macro is single-ported with the pins ``clk``, ``ce_in``, ``we_in``,
``addr_in``, ``wd_in`` and ``rd_out`` on its west side on M4. A macro has no
write mask, so any partial update is a read-modify-write. Read data appears
on ``rd_out`` after the rising edge at which ``ce_in`` is 1 and is valid for
the following cycle only. The design registers it in that cycle and never
relies on it later. The pins face east in the macros placed in MY
(section 8.2).

The kit's behavioural models OR new data into the old word, and the
``fakeram7_64x256`` model is only a stub. The project therefore carries a
plain-overwrite simulation model for each of the four kinds, named as the
macro. At an edge with ``ce_in`` at 1 the model writes ``wd_in`` when
``we_in`` is 1 and puts the word read before the write on ``rd_out``. At an
edge with ``ce_in`` at 0 it drives ``rd_out`` to X. An unknown ``we_in`` or
``addr_in`` does not corrupt the stored words.

For the memory BIST the models can also inject a fault into a named
instance, chosen at run time and off by default. ``+sram_stuck=NAME:BIT:VALUE``
holds one data bit of every word (or of one word, given as a fourth field)
at a fixed value, and ``+sram_alias=NAME:BIT:write`` or ``:read`` ignores one
address bit on write or on read. ``NAME`` may be any part of the macro's
hierarchical name, for example ``g_bank[3].u_syn_bank``, and every macro
whose name contains it takes the fault, so ``u_post_bank`` alone names both
post banks. A slash in a netlist name is read as a dot, so the same plusarg
serves the RTL and the netlists.

3.2 Data formats
----------------

Every synapse and every trace is 16 bits wide. The field layouts are given
below.

=================  ========  ====================================================
Item               Bits      Field
=================  ========  ====================================================
Synapse            [7:0]     weight, signed
Synapse            [11:8]    delay, unsigned, never changed by the rule
Synapse            [15:12]   eligibility tag, unsigned
Trace              [7:0]     value, unsigned
Trace              [11:8]    activity level, unsigned
Trace              [15:12]   stamp, the epoch of the last spike update
Row entry          [10:0]    first, the synapse word address of word 0
Row entry          [11]      reserved
Row entry          [15:12]   length in words, 0 to 8 (9 to 15 count as 8)
Row entry          [23:16]   base, the target group of word 0
Row entry          [31:24]   reserved
=================  ========  ====================================================

Reserved bits are stored and read back but never used.

3.3 Address mapping
-------------------

The memories are addressed as follows. A neuron ``n`` belongs to group
``g = n[10:3]`` at position ``i = n[2:0]``.

==============  ================================  ==============================================
Memory          Word selected                     Position of an item in the word
==============  ================================  ==============================================
Synapse banks   word ``a[10:0]`` in bank          synapse ``i`` at ``[16i+15:16i]``, targeting
                ``a[2:0]``, row ``a[10:3]``       neuron ``8g+i`` of the word's group ``g``
Post banks      group ``g`` in bank ``g[1]``,     group half ``h = g[0]`` at ``[128h+127:128h]``,
                row ``g[7:2]``                    neuron ``8g+i`` at ``[128h+16i+15:128h+16i]``
Pre trace       axon ``x`` in word ``x[8:1]``     axon at ``[16x[0]+15:16x[0]]``
Row table       row ``r`` in word ``w = r[8:1]``  row ``2w`` at ``[31:0]``, row ``2w+1`` at
                                                  ``[63:32]``
==============  ================================  ==============================================

Word ``k`` of row ``r`` (``0 <= k < length``) is synapse word
``(first + k) mod 2048`` and targets group ``(base + k) mod 256``. The
low-order bank interleave places up to eight consecutive words in eight
different banks.

3.4 Non-empty mask
------------------

A 256-bit mask in flops holds one bit per row-table word. Bit ``w`` is 1 when
row ``2w`` or row ``2w+1`` has a non-zero length. Every row-table load write
updates its bit. A core reset sets the mask to all ones and the post-reset
clear then rebuilds it from the table (section 6.5). BIST clears it when the
test begins, since the table reads all zero afterwards. The sequencer uses the mask to skip a
run of empty row-table words without reading them.


4 Units and sweep pipeline
==========================

4.1 Units
---------

Each unit is one module in its own file. The sizing parameter
``RULE_TERMS`` gives the number of product terms per rule, from 2 to 4, and
is set to 2 in this design. The choice and the cell counts behind it are
given in section 4.5. The units are listed below.

========================  ==========================================================
Module                    Function
========================  ==========================================================
``quendar_spe``           top level, reset synchronizers, clock gates
``spe_sweep_seq``         mask search, row and pre-trace prefetch, shared pre decay,
                          word issue, bubbles
``spe_lane`` (x 8)        post decay, operand select, products, gating, rounding,
                          saturation, own LFSR
``spe_syn_array``         eight synapse-bank wrappers, read select, write-back
``spe_post_unit``         post spike queue, pending-write buffer, scrub, clear, loads
``spe_pre_unit``          the same for pre-synaptic spikes
``spe_decay``             age decode, then factor select and 8 x 8 scaling
``spe_regs``              registers, write deferral
``spe_reg_port``          ``reg_clk`` handshake and crossing into ``core_clk``
``spe_load_port``         load decode, in-order readback
``spe_mbist``             March C- controller shared by the twelve collars
``spe_mesh_link``         two 144-bit pipelines of two flops
``spe_sram_*``            macro wrappers with BIST collar (four kinds)
``spe_clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``
``spe_sync``              two-flop synchronizer without reset
``spe_reset_sync``        reset synchronizer with registered reset bit
========================  ==========================================================

4.2 Sweep order
---------------

Let ``E`` be the epoch counter after the handshake that starts a sweep. The
sweep visits axons ``r = 0`` to ``511`` in order and, within a row, words
``k = 0`` to ``length - 1``. Empty rows cost no issue cycle. Every trace that
the sweep reads is decayed against ``E``. The pre operand of every lane is the
decayed pre-trace value of axon ``r``. The post operands of lane ``i`` are the
decayed value and activity of neuron ``8((base + k) mod 256) + i``. The
reward operand is the value latched at the handshake (interface
specification, section 4.3).

4.3 Pipeline
------------

A synapse word whose read address is registered at its bank in cycle ``t``
passes through the stages below. The post read for the same word is issued
one cycle earlier, outside the read-to-writeback window, because its
address follows from the prefetched row entry.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
t-1    post read address registered at the post bank
t      post word held, age decoded from the stamps, synapse read address
       registered at the synapse bank
t+1    synapse word selected and registered beside the lanes, decay factor
       selected, post value and activity scaled
t+2    threshold compare and operand select
t+3    operand product ``A * B``
t+4    coefficient scaling, registered as a carry-save pair per term
t+5    carry-save sum of the terms, the rounding bits and the old field
t+6    final add, saturation, write data registered
t+7    write-back into the same bank and row
=====  =====================================================================

The read-to-writeback window of a synapse word is therefore eight cycles,
from ``t`` to ``t+7`` inclusive, and it never grows. Hazards are resolved
before issue by bubbles (section 7.5), never by stalling a word inside the
window.

4.4 Post-trace reads
--------------------

Each post bank holds its last word read, all 256 bits, in flops, and the
sweep reuses it for the next group that falls in the same word. An
eight-word row therefore needs four or five post reads instead of eight.
While the sweep holds a word, the post unit never writes that word. It
defers such a write until the sweep moves to another word of the bank or
ends, so the held copy always equals the stored word. The holds are
released at the start of the scrub, and cleared at sweep start, during the
post-reset clear and during BIST, which write the banks behind them. Sweep
reads have priority on the post banks. The sweep makes at most one post
read per cycle, so in every cycle at least one post bank is free for the
post unit. A post load read waits for any pending write to its word and
returns its data through the held-word register of its bank.

4.5 Rule terms and cell count
-----------------------------

``RULE_TERMS`` was chosen at trial synthesis (run 001). Two terms bring the
block nearest the planned 50,000 cells, which was an estimate. The counts
of the flow's synthesis are below.

==========================================  ==========  =======  ================
Netlist                                     RULE_TERMS  Cells    Source
==========================================  ==========  =======  ================
first complete RTL                          3           109,932  run 001
first complete RTL                          2           97,076   run 001
after the lane and decay trims              2           85,384   run 001
after the trace-unit trims                  2           73,693   flow synthesis
==========================================  ==========  =======  ================

In the last netlist each lane takes about 3,800 cells, the post unit 14,502
and the pre unit 2,034. The gap to the estimate lies in the per-term
arithmetic, about 1,900 cells per term and lane, and in the enable flops,
which take about three cells per stored bit in this library. The count of
the frozen netlist is recorded in runs/.


5 Learning rule
===============

5.1 Operands
------------

Each term of the rule multiplies two operands, each chosen by a 3-bit select
code. The codes are listed below.

====  ==========================  ==========  =========
Code  Operand                     Format      Range
====  ==========================  ==========  =========
0     decayed pre-trace value     unsigned    0 to 255
1     decayed post-trace value    unsigned    0 to 255
2     sweep reward                signed      -128 to 127
3     weight                      signed      -128 to 127
4     tag                         unsigned    0 to 15
5-7   zero                        none        0
====  ==========================  ==========  =========

5.2 Terms and sums
------------------

Term ``k`` (``0 <= k < RULE_TERMS``) has a signed 8-bit coefficient, two
select codes, a destination bit and an activity window ``[act_lo, act_hi]``
of 4-bit bounds. With ``P`` the decayed post-trace activity (0 to 15), the
term is::

    term_k = coef_k * A_k * B_k    if act_lo_k <= P <= act_hi_k
    term_k = 0                     otherwise

A window with ``act_lo > act_hi`` never counts. The weight sum ``S_w`` adds
the terms whose destination bit is 0, and the tag sum ``S_t`` adds those
whose bit is 1. The coefficients come straight from the TERM registers,
which never change during a sweep because register writes are deferred.

5.3 Rounding and saturation
---------------------------

The rounding point is 2^16. Each sum receives nine random bits ``r`` (0 to
511) placed directly below the rounding point and is then shifted right
arithmetically::

    delta_w = (S_w + 128 * r_w) >>> 16
    delta_t = (S_t + 128 * r_t) >>> 16
    weight' = clamp(weight + delta_w, -128, 127)
    tag'    = clamp(tag + delta_t, 0, 15)

The delay field is written back unchanged. A sum whose fraction below 2^16
is ``f`` therefore rounds up with probability ``f / 2^16`` to a resolution of
1/512.

Each lane forms the new field in one 27-bit signed sum of the terms, the
rounding bits ``128 * r`` and the old field placed at bit 16, and takes the
field from bit 16 up before saturation. The largest term magnitude is
128 x 255 x 255 = 8,323,200, so with four terms the sum stays below
4 x 8,323,200 + 128 x 2^16 + 511 x 128 = 41,746,816, which is less than
2^26. Nine random bits per rounding follow the stochastic update of the
MorphIC paper, section II.B, where a 9-bit LFSR-based generator gives the
transition probabilities within one cycle.

5.4 Random bits
---------------

Each lane has its own 31-bit Fibonacci LFSR with the polynomial
x^31 + x^28 + 1. One step is::

    s = {s[29:0], s[30] ^ s[27]}

For each synapse word that the lane evaluates, it uses ``r_w = s[8:0]`` and
``r_t = s[17:9]`` of its current state, and the state then advances by 18
steps, so no bit is used twice. The LFSR advances only on evaluated words.
Bubbles and idle cycles leave it unchanged, and a sweep never reseeds it.
Only a write of the lane's LFSR register loads a new seed. A zero seed loads
1. The reset seed of lane ``i`` is ``i + 1``.

The generator is 31 bits long because a short one aliases with the table.
A 9-bit generator stepped once per word has a period of 511 words, so in a
table of 511 evaluated words every synapse would receive the same random
bits in every sweep and round the same way each time. The period of
2^31 - 1 is prime, so the 18-step stride keeps the full period. A synapse in
a table of any length up to 2,048 words meets the same generator state again
only after 2^31 - 1 sweeps.

Note that the reset seeds are not independent. Seeds 1, 2, 4 and 8 (lanes 0,
1, 3 and 7) lie one, two and three steps apart on one sequence, and seeds 3
and 6 (lanes 2 and 5) one step apart. Their random bits are correlated until
the host writes its own seeds, which it should do before learning starts.


6 Traces
========

6.1 Lazy decay
--------------

Pre and post traces decay lazily, each kind with its own table of twelve
8-bit factors ``F[0..11]``. A trace is stored with the epoch of its last
spike update, and every reader scales it by the factor for the epochs that
have passed since. For an 8-bit value or a 4-bit activity ``x`` and a stamp
``s`` read against epoch ``R``::

    age = (R - s) mod 16
    decay(x, age) = (x * (F[age] + 1)) >> 8     for age 0 to 11
    decay(x, age) = 0                           for age 12 to 15

A factor of 0xFF keeps ``x`` exactly, and 0xFF is the reset value of every
factor. The value and the activity of a trace use the same factor. The
pre-trace activity is kept by every update but is not an operand of the
rule, so the sweep never reads it.

6.2 Spike update
----------------

A spike on neuron ``n`` (or axon ``x``) accepted while the epoch counter
holds ``Q`` updates the stored trace ``(v, a, s)`` as follows, with the
increment ``inc`` taken from the post or pre field of the spike increment
register::

    age = (Q - s) mod 16
    v'  = min(255, decay(v, age) + inc)
    a'  = min(15,  decay(a, age) + 1)
    s'  = Q

6.3 Stamping at acceptance
--------------------------

A spike is stamped with the epoch counter of the cycle in which it is
accepted, and the queue entry carries that epoch until the write. A spike
that is accepted one cycle before the handshake but written after the
counter steps is therefore still stamped with the old epoch. The rules for
spikes at the handshake edge are given in the interface specification,
section 4.2. A post spike accepted during a sweep is stamped ``E``, so the
trace it writes reads age 0 for the rest of the sweep.

6.4 Scrub
---------

After each sweep, before the epoch port becomes ready again, the trace units
scrub one quarter of their words, the quarter ``q = E mod 4``. The post unit
scrubs the words whose row satisfies ``row[1:0] = q`` in both banks (16 rows
in each bank). The pre unit scrubs the words whose index satisfies
``index[1:0] = q`` (64 words). Every trace in those words that reads age 12
or more against ``E`` is zeroed in all three fields. Younger traces and their
stamps are left untouched.

Every quarter comes round once in four epochs. A trace that reaches age 12 is
therefore zeroed by age 15 at the latest, its stored age never wraps past 15,
and every read is exact against the lazy rule.

The scrub ends when both units have finished. Without post spikes it takes
136 cycles from the fall of ``nc_sweep_busy`` to the rise of
``nc_epoch_ready``, set by the 64 reads and 64 writes of the pre-trace
macro, while the post unit's 32 operations two cycles apart take about 70.
With post spikes at the rated rate the post unit's scrub operations
alternate with spike updates and start at most six cycles apart (section
7.1), so its part takes at most 32 x 6 + 16 = 208 cycles, where 16 covers
a spike already waiting at the start and the pipeline at the end. The
scrub therefore lasts at most 208 cycles with the rated post stream.

6.5 Post-reset clear
--------------------

After the core reset bit falls, the trace units write every pre and post
trace word to zero, and the sequencer reads the 256 row-table words and
rebuilds the mask from them. The clear is needed because the epoch counter
restarts at 0 while old stamps would otherwise read false ages. It begins
24 cycles after the reset bit falls, so that every macro write enable holds
its reset value for more than 20 cycles, and then takes 258 cycles, set by
the 256 row-table reads. Its length of 282 cycles and the ports that stay
not ready during it are given in the interface specification, section 3.2.


7 Queues, sweep budget and hazards
==================================

7.1 Post queue
--------------

The rated post-spike rate is one spike every four cycles, sustained during a
sweep and its scrub without stalling the port. A post spike costs one read and one write of
a 256-bit word, and each may take any free cycle of its bank. A
pending-write entry forwards the new word to any later read of the same
word, so overlapping updates never lose a spike.

The queue must cover the longest stretch in which the sweep occupies one post
bank in every cycle. That stretch arises when the table holds as many
one-word rows as possible, stored one after another, each targeting a word of
one post bank other than the word of the row before, and every spike goes to
that bank. A full table has 2,048 words in at most
512 rows of at most eight words, so with ``m`` one-word rows the remaining
``512 - m`` rows must hold ``2,048 - m`` words:

* ``m = 292`` fits, because 292 + 8 x 220 = 2,052, which is at least 2,048.
* ``m = 293`` does not fit, because 293 + 8 x 219 = 2,045.

The 292 one-word rows keep the bank busy for 292 consecutive cycles, during
which 292 / 4 = 73 spikes arrive and none can be served. The sweep alone
therefore needs 73 entries. The eight-word rows of
the same table use the bank in at most three cycles of eight, leaving five free
cycles for 2.5 spike updates while two spikes arrive, so the queue drains.
The second worst table, 512 four-word rows at base ``8r + 3`` with every spike
to a neuron ``32j + 16``, keeps one bank exactly fully busy. Its queue stays
bounded but depends on forwarding between overlapping updates.

When 76 spikes are queued, the sequencer yields issue cycles to the post
unit. The yield flag is registered, so a sweep leaves at most 77 spikes
queued.

The scrub that follows the sweep takes 32 operations of the post unit, and
its head register takes a scrub operation and a queued spike in turn
(section 7.3). An operation starts at least two cycles after the one before
it. A scrub operation, a load and any operation after one of them start
four cycles after the one before them on the same word, so that they see
that update. No two scrub operations are on the same word, so the
spike between them can share the word of at most one of them, and
successive scrub operations start at most six cycles apart. While spikes
wait, each of the 31 gaps between scrub operations serves one spike and
admits at most 1.5, so the queue grows by at most 31 x 0.5 = 15.5 spikes
in the gaps and by at most four more at the start and end of the scrub.
The queue therefore needs 77 + 20 = 97 entries, and it has 104, a margin of
seven. ``nc_post_ready`` falls only at 104 and stays high at the rated rate
in every case.

After the scrub the spikes have every operation of the unit, and they are
applied one every two cycles whatever their neurons, so any backlog drains
by one spike every four cycles under the rated stream. A spike on another
neuron of the word that an earlier spike is updating starts with no
spacing, and a spike on the same neuron two cycles after it. Its trace
select then runs before the earlier update has landed, so it takes the new
trace forwarded from the last stage of the pipeline.

Each entry holds only the 11-bit neuron number. A queued spike is never more
than one epoch old, because a sweep does not end while a spike of the epoch
before is pending. A count of the spikes of the previous epoch, kept at the
read end of the queue, therefore gives each spike its acceptance epoch.

Each trace unit has three pending-write entries. An entry is taken when an
update reads its word and freed at the write-back, and a later update of the
same word reads the entry instead of the bank. The post unit makes at most
one write per cycle. An update holds its entry from the read to a write-back
five cycles later at the earliest, six cycles in all. Outside sweeps one bank
can take a spike every two cycles, a read and a write each, so three
updates are in flight and need three entries. During a sweep the two
tables above need 1.5 entries on average.

7.2 Pre queue
-------------

Pre spikes are held off during sweeps and scrubs, and outside them the
pre-trace macro is otherwise idle, so four entries suffice. The pre unit
uses the same pending-write forwarding as the post unit. One epoch flag
covers all its pending operations, which holds because pre spikes and loads
are held off from the epoch handshake until the scrub ends.

Outside sweeps and scrubs the post unit applies one queued spike every two
cycles (section 7.1) and the pre unit at least one every four. The pre
unit's slowest case is a run of spikes on one word, because each of them
trails the update before it by four cycles so that it sees that update.

7.3 Order of trace-unit work
----------------------------

During the scrub the post unit takes a scrub operation and a queued spike
in turn, starting with the scrub, and takes the next scrub operation at
once when no spike is queued. The pre unit has no spikes to apply then,
because pre spikes are held off during sweeps and scrubs. A trace load is
applied once its unit has no spike queued, so spikes accepted before the
load or at the same edge are applied first. Loads are not accepted during
a scrub.

7.4 Sweep start and cycle budget
--------------------------------

After the epoch handshake the sweep waits until the pre spikes and the
loads accepted up to and including the handshake edge are done. Post spikes
of the closing epoch hold only the issue of the first synapse word, so the
row fetch, which takes three stages, overlaps their last writes. A sweep of
an empty table stays busy until those spikes are written. With the mask all
zero it takes at most 64 cycles.

The sweep of a full table with rated post traffic must end within 2,080
cycles, counted as the cycles in which ``nc_sweep_busy`` is 1 (interface
specification, section 4.4). The issue of 2,048 words takes 2,048 cycles,
which leaves 32 cycles for the fill and the drain. The budget below is the
allowance that the design must meet. The workload run measures the total.

=====================================================  ======
Item                                                   Cycles
=====================================================  ======
handshake edge to sweep start                          1
write of spikes accepted up to the handshake (two)     4
mask search, row-table read, first post read           3
issue of 2,048 words                                   2,048
last write-back after last issue                       7
busy flag falling                                      1
margin for bubbles and queue-full yields               16
**Total**                                              2,080
=====================================================  ======

The budget holds for every full table stored back to back in axon order
(``first[r+1] = first[r] + length[r]``), including tables with runs of empty
rows at the start, middle or end. The sequencer must search the mask and
prefetch row entries ahead of issue so that a run of empty rows costs no
issue cycle. A table of ``n`` words stored back to back, without post
spikes, takes at most ``n + 32`` cycles, by the same budget with ``n``
issue cycles in place of 2,048. The row queue holds 16 rows, and a fetch
is made while the queue and the three fetches in flight, at two rows each,
fill at most 14 of them. Three fetches therefore stay in flight while up
to eight rows wait, so a table whose row-table words each yield one
one-word row still issues one word per cycle. The budget assumes that the
handshake finds the post queue holding only the spikes of the rated
stream, at most two. The spikes of the closing epoch are applied one every
two cycles before the first issue, so a handshake that finds ``B`` spikes
queued adds at most ``2(B - 2)`` cycles to the count. A backlog is left
only by a worst-case sweep (section 7.1), and with at most 97 spikes queued
when its scrub ends, the sweep that follows takes at most
2,080 + 2 x 95 = 2,270 cycles. Once a sweep of another table has let the
backlog drain, the budget of 2,080 cycles holds again.

The figures measured by the testbench on the RTL are below. Every one is
within its limit, 2,080 cycles for a full table and ``n + 32`` for a table
of ``n`` words.

=================================================  ============  ================
Table                                              Test          ``sweep_cycles``
=================================================  ============  ================
full table back to back, rated post spikes         workload      2,065
256 empty rows leading, trailing, in the middle    hazards       2,076, 2,076,
                                                                 2,076
292 one-word rows in bank 0 (section 7.1)          queue         2,065
512 four-word rows at base ``8r + 3``              queue         2,072
one-word rows last in bank 0, rated post spikes    scrub_stream  2,066 to 2,068
one-word rows beside one, two and three empty      sparse        2,068, 2,068,
rows                                                             2,068
256 one-word rows on even rows (``n`` = 256)       sparse        276
200 one-word rows, reads held at the handshake     held_reads    217
worst table, then the stream on one neuron and a   backlog       2,066, 2,068,
table without one-word runs                                      2,065, 2,065,
                                                                 2,065
empty table, mask all zero                         bist          3
=================================================  ============  ================

The scrub after these sweeps takes 136 cycles without post spikes and 136
to 138 cycles with the rated stream (scrub_stream and backlog), within the
208 cycles of section 6.4. With the worst table kept for every epoch, so
that each sweep leaves a backlog, a simulation probe outside the testbench
(the backlog case with one spike in 50 on another word of bank 0) found 45
to 67 spikes queued at the later handshakes and sweeps of 2,152 to 2,198
cycles, within the bound above.

7.5 Hazard rules
----------------

The sequencer inserts a bubble in two cases, which are the only hazards of
the synapse read-modify-write:

* The next read would address the bank that is written back in that cycle,
  that is, the bank of the read issued seven cycles earlier.
* The next read would address a word whose own update is still in flight. A
  word read in cycle ``t`` may be read again in cycle ``t+8`` at the earliest.

Within a row the words lie in different banks, so neither case occurs. On a
table stored back to back, consecutive reads address consecutive words, and
neither case occurs across rows either. Other layouts cost one bubble per
hazard. The post banks need no bubble, because the pending-write entries
forward every pending write and the post unit never writes a held word
(section 4.4).


8 Floorplan
===========

8.1 Core and die size
---------------------

The core and the die are rectangles of width to height exactly 1.6 to 1, and
the cells and macros fill 52% of the core at floorplan. The core is
``N`` x 0.432 um wide and ``N`` x 0.27 um high, ``N`` rows of 0.27 um, so
the ratio is exact.
``N`` is the smallest row count for which the core area is at least::

    (cell area + scan flop growth + taps + 15,401 um2) / 0.52

The cell area is that of the synthesized netlist. The die is
``N + 8`` sites of 0.432 um wide and ``N + 8`` rows high, so the core is
inset by 1.728 um on the west and east and by 1.08 um on the south and
north, a margin that holds only the pins. The die is resized by this rule
from each frozen netlist.

The macro area is 8 x 1,404.5 + 2 x 1,556.1 + 351.1 + 702.2 = 15,401 um2.
The planning figures and those of the trial floorplan are below.

==========================  ==================  ==========================
Quantity                    Plan                Trial floorplan, run 002
==========================  ==================  ==========================
``RULE_TERMS``              3                   2
Cell area for sizing        about 7,500 um2     10,789 um2, with 695 um2
                                                of scan flops and 70 um2
                                                of taps on top
Macro area                  15,401 um2          15,401 um2
Rows ``N``                  none                667
Core width x height         about 265 x 166 um  288.144 x 180.090 um
Die width x height          core plus margin    291.600 x 182.250 um
Utilization after placing   52%                 51.7%
==========================  ==================  ==========================

The RTL is frozen at commit 3d1c1ae. Its netlist has 73,693 cells and set
the outline below, which the layout keeps. A later change of the RTL needs a
reason from a report, a review finding or a failing test, and resizes the
die by the rule above only if its cell area moves the row count.

==========================  ========================
Outline                     Frozen RTL, run 004
==========================  ========================
Die width x height          283.824 x 177.390 um
Die area                    50,347.5 um2
Core width x height         280.368 x 175.230 um
Rows ``N``                  649
Utilization at floorplan    52.0%
==========================  ========================

The bank row needs nine channels of at least 14 um (section 8.3), a core
width of 8 x 16.72 + 9 x 14 = 259.8 um. The rule gives that width for any
cell area, scan flops and taps included, above about 6,500 um2. A smaller
cell area would have to lower the utilization or narrow the channels.

8.2 Macro placement
-------------------

The placement follows the sweep's data flow. Read data runs from the
synapse banks down to the lanes, write data runs back up, and the post
banks feed the lanes from the sides. Every macro origin lies on a grid of
0.432 um across and 2.16 um up, on which the placement sites, the rows and
the M4 pin tracks line up.

* The eight synapse banks form one row under the north edge, in R0. Their
  pins face west, and the gaps west of each bank and east of the last one
  are equal, ``(W - 8 x 16.72) / 9`` for a core ``W`` wide. A gap holds the
  bank's pin channel with the bank-side registers, hold buffers and the
  BIST collar. The ninth gap, east of the last bank, holds the east link
  column.
* A strip of standard cells at least 12 um deep lies between the bank row
  and the core's north edge (12.9 um in run 002). It holds the port
  registers of the neuron-core and load ports.
* The south half holds, from the west, the row table flush with the core
  edge, a pin channel of 14 um, the pre-trace macro, 24 um of space for the
  sequencer, and post bank 0. Post bank 1 sits at the mirror position about
  the core's vertical centre line, and the lanes take the middle between
  the two post banks, directly below the bank row.
* The row table, the pre-trace macro and post bank 0 are placed in MY, so
  that their pins face east towards the logic they serve. Post bank 1 is
  placed in R0, with its pins facing west towards the lanes.
* All four south macros hang from the bank row's keep-out, which leaves no
  sliver of rows below the bank row and a strip along the south edge for
  the registers, the BIST controller and the register front end.
* The link flops stand in two columns beside the west and east edges: each
  direction's first flop beside its input edge, its second beside its
  output edge. After global placement the flow moves each edge's 288 link
  flops, with the cells between each flop and its port buffer, to the
  core's edge, spread evenly over the rows that no macro keep-out covers
  there and in the order of their ports; detailed placement makes a column
  of them about two flops wide. The floorplan check holds every link flop
  within 5.4 um of its edge of the core. Only the middle stage crosses the
  die, on M6 over the bank row.

Every macro has a keep-out of 2.16 um (eight rows) on each side, in which
no standard cell is placed.
Macros block M1 to M4, and the bank buses route on M2 to M5. A bank bus
may rise to M5 over its own bank.

8.3 Channel width
-----------------

The channel width follows from the vertical tracks that the bank pins need.
Each synapse bank has 267 signal pins (128 ``rd_out``, 128 ``wd_in``, eight
address bits, ``clk``, ``ce_in`` and ``we_in``) on its west side, and all of
them turn south in the channel. The collar's broadcast bus and fail flag add
about 17 nets. The vertical layers in the channel are M3 (36 nm pitch, 27.8
tracks per um) and M5 (48 nm pitch, 20.8 tracks per um), 48.6 tracks per um
together, of which about 75% are usable after the rails, the pin access of
the cells and the vias, that is 36.5 tracks per um.

A 6 um channel gives about 218 usable tracks, fewer than the 267 pins alone.
A channel that also holds cells should not run its global route above about
60% of the usable tracks, so the 284 nets need 284 / 0.6 = 473 usable
tracks, or 473 / 36.5 = 13.0 um. A gap between macros must also hold an M9
strap of each net over its rows. The strap pitch of 50/7 um, the strap width
of 1.6 um and two keep-outs of 2.16 um need 14 um, which sets the minimum.
The channels as built are wider, about 17.2 um on the trial core of run 002.
The cell area in a channel (about 270 flops, 140 multiplexers and 90 hold
buffers per bank, under 120 um2) is small against its 1,090 um2 and does not
set the width.

8.4 Bank row power density
--------------------------

The bank row is spread across the die to keep its power density near
1.6 W/mm2. At full load the eight banks draw 8 x 4 mW = 32 mW. The densities
of a packed row with 6 um channels and of the spread row are compared below.

======================  ================  =========  ====================
Row                     Area (um2)        Full load  1.25 times full load
======================  ================  =========  ====================
packed, 6 um channels   8 x 22.72 x 84    2.1 W/mm2  2.6 W/mm2
                        = 15,268
spread, 13 um channels  8 x 29.72 x 84    1.6 W/mm2  2.0 W/mm2
                        = 19,972
======================  ================  =========  ====================

With one feed point per bump, the packed row gave about 4.4% of static drop
at 1.25 times full load. Scaled by density alone, the spread row would still
give about 3.4%, so the drop analysis also feeds each bump at points across
its pad (section 10). The channels as built are wider than 13 um, so the
density of the row is lower still.

8.5 Pins
--------

The pins sit on the edges that the requirements assign. Pins on the north
and south edges are on M5 and pins on the west and east edges are on M6, the
layer of the link. Each edge takes its ports in the order below, spread
evenly between corner keep-outs of 4 um and snapped to the tracks of the pin
layer.

* North: the load request and response data interleaved bit by bit
  (``ld_req_data`` and ``ld_rsp_data``), with the neuron-core ports, the
  load controls, ``core_clk`` and ``core_rst_n`` in the middle.
* West: ``mesh_w_in`` and ``mesh_w_out`` interleaved bit by bit, with
  ``mesh_clk`` and ``mesh_rst_n`` in the middle.
* East: ``mesh_e_out`` and ``mesh_e_in`` interleaved bit by bit, at the same
  heights as the west pins, with two empty slots in the middle.
* South: the register port around ``reg_clk`` (address, request, write
  enable, clock, reset, acknowledge, then write and read data interleaved),
  followed by ``scan_en`` and ``scan_in`` and ``scan_out`` interleaved.

The counts per edge follow from the port list. The pitch is the die edge
less 8 um, divided by the number of slots. The pitches on the trial die of
run 002 are given below.

=====  =====  ============================================  ==========  ==========
Edge   Pins   Ports                                         Pitch       Track use
=====  =====  ============================================  ==========  ==========
North  313    ``nc_pre_`` 11, ``nc_post_`` 13, ``nc_rwd_``  0.906 um    5.3% of M5
              10, ``nc_epoch_`` and ``nc_sweep_busy`` 3,
              ``ld_req_`` 144, ``ld_rsp_`` 130,
              ``core_clk``, ``core_rst_n``
West   290    ``mesh_w_in`` 144, ``mesh_w_out`` 144,        0.601 um    10.6% of M6
              ``mesh_clk``, ``mesh_rst_n``
East   288    ``mesh_e_in`` 144, ``mesh_e_out`` 144         0.601 um    10.6% of M6
South  114    ``reg_`` 79, ``reg_clk``, ``reg_rst_n``,      2.488 um    1.9% of M5
              ``scan_`` 33
=====  =====  ============================================  ==========  ==========

Every edge has ample room, and the north edge can hold its pins above the
bank row.


9 Clocking
==========

9.1 Clock trees
---------------

The flow builds one tree per clock. The core tree carries the core flops, the
clock gates and the ``clk`` pins of all twelve macros. The tree builder
would put the macros on a tree of their own, clocked well ahead of the
flops, so their clock pins are taken off before the tree is built. After
the tree, each macro's clock pin gets a BUFx12 buffer of its own, driven
by the net that drives the buffer of the leaf nearest to the pin, below
the gate that clocks the macro's unit; the macro then arrives with that
leaf's registers without loading them with its 25 fF pin. A leaf net
drives registers and no buffer: registers that the tree builder leaves
on a net that also drives buffers move to the nearest leaf below it. Leaves take at most 15 sinks within 15 um, so that few
leaves reach across a synapse bank. Each macro takes the gated clock of the
unit that owns it (sweep, post or pre), so it sees no edge while that unit
is idle. The mesh
tree feeds the two link columns at the west and east edges and is not gated,
since the link words carry no valid bit that the block may interpret. The
register tree is small and sits along the south edge. Sink counts come from
synthesis.

Registers at ports are held near their clock's mean arrival (section 9.3).
They are the registers that sign-off counts: each register that captures
a path from an input other than a clock source, paths under
``set_max_delay`` left out, and each startpoint in the fan-in of an output
with an output delay. After the tree, a leaf that arrives more than 35 ps
after its clock's mean and clocks such a register hangs its buffer one
level higher where that level's driver lies within 60 um, and a register
more than 25 ps off the mean moves to a leaf within 40 um, under the same
gate and on the same side of every macro, whose registers arrive nearer
the mean.

9.2 Clock gates
---------------

Clock gates near the root of the core tree stop the idle units, for the idle
and partial-load power budgets. Each gate is an ``spe_clock_gate`` wrapping
``ICGx1_ASAP7_75t_R``. Its enable comes straight from a flop placed beside the
gate, so the wide enable does not load a 909 ps path. The enable is ORed with
the core reset bit, so every gate is open during reset, and the test enable
is ``scan_en``. The gates and their enables are listed below.

==================  ==============================================================
Gated group         Enable flop set while
==================  ==============================================================
sweep and lanes     a sweep is running, from one cycle before its first read to
                    its last write-back
post unit           the post queue holds a spike, a post spike is being
                    accepted, or a sweep, scrub, clear or post-trace load runs
pre unit            the pre queue holds a spike, a pre spike is being accepted,
                    or a scrub, clear or pre-trace load runs
load datapath       a load request is accepted or a read response is pending
BIST                BIST runs
==================  ==============================================================

The port registers, the queue write side, the epoch logic and the register
block stay on the ungated clock, so that an input is captured in the cycle it
arrives and the enable flop can open the gate for the next one.

9.3 Port budgets
----------------

Every port is timed against its neighbour's external delay, and the block
keeps the remainder. Each port is registered close to its pin, and each
ready output is one AND gate after its flop. The budgets are below, with the
setup uncertainty at 3% of each period, rounded up to 0.1 ps. Each reset pin
takes the budget of its interface and keeps its hold check.

====================================  ======  ========  ===========  ========
Ports                                 Period  External  Uncertainty  Internal
====================================  ======  ========  ===========  ========
``nc_*``, ``ld_*``, ``core_rst_n``    909 ps  360 ps    27.3 ps      521.7 ps
``mesh_*``, ``mesh_rst_n``            1.0 ns  500 ps    30 ps        470 ps
``reg_*``, ``reg_rst_n``              10 ns   4.0 ns    300 ps       5.7 ns
all ports in ``shift``                10 ns   4.0 ns    300 ps       5.7 ns
====================================  ======  ========  ===========  ========

The scan ports take 360 ps against the clock of their chain, and ``scan_en``
takes 360 ps against all three clocks. Every clock has a hold uncertainty of
8 ps.

The middle stage of the link crosses the die from column to column. By
estimate its wire takes about 400 ps of the 1.0 ns period. The global route
after the clock tree and the sign-off setup check measure it.


10 Power grid
=============

The grid uses the M1 and M2 rails of the standard-cell rows, via stacks, and
straps on M8 (horizontal) and M9 (vertical). The straps are fed from the
chip's bumps over the block. VDD bumps lie at (25 + 50i, 25 + 50j) um and
VSS bumps at (50 + 50i, 50 + 50j) um from the die origin, so each net's
bumps lie on a 50 um pitch with VSS offset by 25 um in both directions. The
trial die of run 002 carries 24 VDD and 15 VSS bumps. The M9 straps run at a
pitch of 50/7 um, VSS half a pitch after VDD, so that a strap of the right
net lies under the middle of every pad and both nets cross every channel
between the synapse banks. Each M9 strap drops a via stack, two cuts wide,
to every rail of its net that it crosses. M3 to M7 carry no grid outside the
macros, so the signals keep them.

Over each macro every M4 rail climbs through a via stack, one cut on V4
to V6, to the nearest M8 strap of its net, which lies within 0.27 um of
it. The stacks stand in columns a quarter of the M9 pitch apart, VDD and
VSS in turn, so that the narrowest macro gives each rail two stacks and
the widest nine. M5, M6 and M7 carry only the stacks' pads, one track
each. The M8 straps of the standard-cell grid run on across every macro
and its halo. M8 is the only layer that carries current sideways, and a
grid that stacked the macro rails straight up to M9 broke that feed at
every macro edge: the drop on VSS then read 5.8% beside the pre-trace
macro, which has a single VSS strap and no VSS bump over it. On run 028's
placement the pads take 27.2, 32.0 and 88.9 um2 of M5, M6 and M7 over the
macros and their halos (run 029). On synapse bank 0, 438 of the 1,313 M6
tracks across the bank meet a pad; the link needs 288 of the others.

The static drop must stay within 3% per rail at 1.25 times full-load power.
Static drop is linear in current, so the limit at full-load power is
3 / 1.25 = 2.4%. The block is a single level, so the whole budget is spent
between the bump pads and the cell rails. Full load is the sustained sweep
with rated spike traffic and a full mesh link, with all twelve macros
enabled. For the analysis each enabled synapse bank counts 4 mW, each other
enabled macro 3 mW and each disabled macro 0.1 mW. The macros thus draw
8 x 4 + 4 x 3 = 44 mW at full load. The standard-cell power at full load
comes from the workload run and is to be measured. The drop analysis runs
on the placed floorplan, before routing, and feeds each bump at points
across its pad on the M9 straps.

The early analysis (``make ir-early``) on the placement of run 016 reads
the figures below at 0.7 V, with 39.1 mW of standard-cell power at an
activity of 0.2 and the stated macro figures. The second pair adds each
macro's Liberty power to its stated figure, as the sign-off power check
does.

=================================  ==========  ==========
Case                               VDD         VSS
=================================  ==========  ==========
Stated macro figures, old grid     1.33%       5.80%
Stated macro figures, M7 stripes   0.65%       0.90%
Liberty power added, old grid      2.33%       11.05%
Liberty power added, M7 stripes    1.27%       1.63%
=================================  ==========  ==========

With the stacks in place of the M7 stripes, the same analysis on run
028's placement reads 0.59% (VDD) and 0.88% (VSS) with the stated macro
figures, and 0.76% and 1.41% with the Liberty power added (run 029).

The drop at sign-off is recorded in runs/.


11 Test
=======

The block has full scan in 16 chains, stitched by location after global
placement so that no chain crosses a clock domain. Each domain is cut into
vertical stripes of equal flop count, one chain per stripe. The chains are
listed below. Chain lengths come from the stitched netlist.

=======  ==========  =========================================  ===============
Chains   Clock       Contents                                   Length
=======  ==========  =========================================  ===============
0-12     core_clk    all core flops, balanced                   614 or 615
13-14    mesh_clk    the 576 link flops, one half each           288
15       reg_clk     register front end                         79
=======  ==========  =========================================  ===============

The flops of ``spe_sync`` and ``spe_reset_sync``, the reset-bit flop
included, stay off the chains, so a shift never disturbs a synchronizer or a
reset bit. The synchronizers are identified at synthesis, and the flow writes
their list. Once the clock tree is built, each chain is reordered to visit
its flops leaf by leaf, from the latest leaf to the earliest in steps of
15 ps, so that a shift path between leaves launches late and captures
early and needs no hold repair. The resets are held inactive during shift.
``make scan-shift`` flushes a pattern through every chain of a database's
netlist in simulation. The RTL ties
``scan_out`` to 0, and the flow connects the chains. ``scan_en`` is the test
enable of every clock gate, so every gate passes the clock during shift.

The flow's own constraints leave ``scan_en`` free. With ``scan_en`` set to 1,
the timer would pass no clock edge through the gates, and the flops behind
them (about 3,900 by estimate) would receive no hold repair on their shift
paths. After the swap to scan flops ``scan_en`` reaches the SE pin of about
10,000 flops and would be timed against the 909 ps core period. It changes
only while the clocks run at the 10 ns shift period, so the flow bounds it by
a maximum delay of 6,360 ps, the shift period less the 4 ns budget, added to
the 360 ps input delay. Its hold check is kept, so hold repair still covers
it. The sign-off modes hold ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, as the test itself does.


12 Targets and margins
======================

The targets of the block and the margins that this plan derives are
collected below. The signed-off figures, with the runs that made them, are
given in the Quendar-SPE release notes, section 2.

==========================================  ==========================
Item                                        Target or plan
==========================================  ==========================
Setup at SS 0.63 V 100 C, 5% OCV            no violation
Hold at SS, TT and FF, 8 ps uncertainty     no violation
Synthesized cells                           about 50,000
Sweep of a full table, rated post spikes    at most 2,080 cycles
Post queue depth                            as derived in section 7.1
Read-to-writeback window                    8 cycles
SLVT share of cells                         at most 32%
Idle standard-cell power                    at most 15% of full
Partial-load standard-cell power            at most 35% of full
Static IR drop at full load, per rail       at most 2.4%
Utilization and aspect ratio                52%, 1.6 to 1
Channel width                               at least 14 um
Pins north, west, east, south               313, 290, 288, 114
Scan chains                                 16 (13, 2, 1)
==========================================  ==========================
