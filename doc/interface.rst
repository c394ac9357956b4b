===================================
Quendar-SPE interface specification
===================================

Quendar-SPE is the synaptic plasticity engine beside one neuron array. It
takes spikes, a reward and epoch handshakes from the neuron core, sweeps its
synapse memory after every epoch, keeps its trace memories current, and
carries the mesh router's east-west link. This document specifies everything
seen at its ports and registers. The memory formats, the learning rule and
the trace arithmetic are given in the Quendar-SPE design specification,
which this document cites as the design specification.


1 Ports
=======

Port names start with their interface prefix. All ports are listed below. The
core-clock ports face the neuron core on the north edge.

=====================  ===  =====  ========  ====  ===================================================
Port                   Dir  Width  Clock     Edge  Function
=====================  ===  =====  ========  ====  ===================================================
``core_clk``           in   1      own       N     core clock, 909 ps
``core_rst_n``         in   1      async     N     core reset, active low
``mesh_clk``           in   1      own       W     mesh clock, 1.0 ns
``mesh_rst_n``         in   1      async     W     mesh reset, active low
``reg_clk``            in   1      own       S     register-port clock, 10 ns
``reg_rst_n``          in   1      async     S     register-port reset, active low
``nc_pre_valid``       in   1      core      N     pre-synaptic spike valid
``nc_pre_ready``       out  1      core      N     pre-synaptic spike ready
``nc_pre_axon``        in   9      core      N     input axon, 0 to 511
``nc_post_valid``      in   1      core      N     post-synaptic spike valid
``nc_post_ready``      out  1      core      N     post-synaptic spike ready
``nc_post_neuron``     in   11     core      N     target neuron, 0 to 2,047
``nc_rwd_valid``       in   1      core      N     reward valid
``nc_rwd_ready``       out  1      core      N     reward ready
``nc_rwd_value``       in   8      core      N     reward, signed
``nc_epoch_valid``     in   1      core      N     end of epoch valid
``nc_epoch_ready``     out  1      core      N     end of epoch ready
``nc_sweep_busy``      out  1      core      N     sweep running
``ld_req_valid``       in   1      core      N     load request valid
``ld_req_ready``       out  1      core      N     load request ready
``ld_req_write``       in   1      core      N     1 write, 0 read
``ld_req_addr``        in   13     core      N     load word address
``ld_req_data``        in   128    core      N     write data
``ld_rsp_valid``       out  1      core      N     read response valid
``ld_rsp_ready``       in   1      core      N     read response ready
``ld_rsp_data``        out  128    core      N     read data
``mesh_w_in``          in   144    mesh      W     link word from the west neighbour
``mesh_e_out``         out  144    mesh      E     link word to the east neighbour
``mesh_e_in``          in   144    mesh      E     link word from the east neighbour
``mesh_w_out``         out  144    mesh      W     link word to the west neighbour
``reg_req``            in   1      reg       S     register access request
``reg_we``             in   1      reg       S     1 write, 0 read
``reg_addr``           in   12     reg       S     register word address
``reg_wdata``          in   32     reg       S     write data
``reg_ack``            out  1      reg       S     access done
``reg_rdata``          out  32     reg       S     read data, valid while ``reg_ack`` is 1
``scan_en``            in   1      all       S     scan shift enable, 0 in ``func``
``scan_in``            in   16     per bit   S     scan chain inputs
``scan_out``           out  16     per bit   S     scan chain outputs
=====================  ===  =====  ========  ====  ===================================================

Bits 0 to 12 of ``scan_in`` and ``scan_out`` belong to ``core_clk``, bits 13
and 14 to ``mesh_clk`` and bit 15 to ``reg_clk``.

In ``func`` the core ports take 360 ps of external delay, the mesh ports
500 ps and the register ports 4 ns. Each reset pin takes the delay of its
interface (360 ps, 500 ps and 4 ns) and keeps its hold check, because its
first flop is a synchronizer in its own domain. The scan ports take 360 ps
against the clock of their chain, and ``scan_en`` takes 360 ps against all
three clocks. In ``shift`` every port takes 4 ns. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.


2 Transfer rules
================

2.1 Valid/ready links
---------------------

The spike, reward, epoch and load ports are valid/ready links on
``core_clk``. A transfer happens at a rising edge at which both valid and
ready are 1. The sender holds valid and its data stable until the transfer
happens, and may raise valid at any time. Ready may change whether valid is
high or not. The load response port follows the same rule with the block as
sender.

2.2 Register handshake
----------------------

The register port uses a four-phase level handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1. After a write it reads 0.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack`` once ``reg_req`` is low and the access has
   also been released on the core side, within a few ``reg_clk`` cycles.
   The host may then start the next access.

The latency from ``reg_req`` to ``reg_ack`` is not fixed. A read takes a few
``reg_clk`` cycles for the crossing into the core clock and back. A write
that is deferred (section 6.4) waits until the condition that defers it
ends. The block takes each access once, at the rise of ``reg_req``, so an
access that the host keeps open after its ``reg_ack`` is never executed
again. The outcome of an access open across a reset is given in section 11.


3 Readiness
===========

3.1 Ready conditions
--------------------

Each ready output, and ``ld_rsp_valid``, is 0 under the conditions below and
is 1 otherwise. A sweep is pending from the epoch handshake until its first
read and running until its last write-back, which is the time that
``nc_sweep_busy`` is 1. BIST counts from the execution of the CONTROL write
that starts it to the end of the test, which is the time that STATUS[3] is 1
(section 7).

==================  ===========================================================
Output              0 while
==================  ===========================================================
``nc_pre_ready``    core reset, clear, BIST, sweep pending or running, scrub,
                    a pre-trace load in progress, 4 pre spikes queued
``nc_post_ready``   core reset, clear, BIST, a post-trace load in progress,
                    104 post spikes queued
``nc_rwd_ready``    core reset, clear
``nc_epoch_ready``  core reset, clear, sweep pending or running, scrub, BIST
``ld_req_ready``    core reset, clear, BIST, sweep pending or running, scrub,
                    an accepted request not yet issued, two reads open
                    (section 5.3)
``ld_rsp_valid``    core reset, clear, no response waiting
``reg_ack``         register-port reset, no access done
==================  ===========================================================

A trace load is in progress from the edge at which it is accepted until it
has written or read its trace word. ``nc_rwd_ready`` stays 1 during BIST.
With post spikes at the rated rate of one every four cycles, the post queue
never fills, because the sweep yields issue cycles to the post unit from 76
queued spikes on and the scrub alternates with the queued spikes (design
specification, section 7.1).

3.2 Reset and clear
-------------------

Every ready output and ``ld_rsp_valid`` is the AND of its internal value and
the inverse of its domain's registered reset bit. A transfer therefore
completes at an edge only if the reset bit was 0 before that edge. The reset
bit follows the reset pin on the third or fourth rising edge of its clock
after the pin changes. A reset pulse must last at least three cycles of its
clock with the clock running.

After a core reset the block clears every trace word and rebuilds its row
mask. This clear lasts 282 core cycles, counted from the edge at which the
reset bit falls, and STATUS[2] is 1 meanwhile. A host or testbench should
allow 256 to 304 cycles. During the clear every core-clock ready output and
``ld_rsp_valid`` are 0, and no register access is executed.


4 Spikes, reward and epochs
===========================

4.1 Spikes
----------

A pre-synaptic spike names an axon and a post-synaptic spike names a
neuron. Each accepted spike updates its trace by the rule of the design
specification, section 6.2, with the increment held in SPIKE_INC. Every
accepted spike is applied exactly once, in acceptance order per trace unit,
and is stamped with the epoch counter of its acceptance cycle. The increment
and the decay factors are read when the update is made, several cycles after
acceptance. The host must therefore not write SPIKE_INC, POST_DECAY or
PRE_DECAY while a spike is queued or being applied.

4.2 Epoch handshake
-------------------

An epoch handshake (``nc_epoch_valid`` and ``nc_epoch_ready`` both 1 at an
edge) ends the current epoch. At that edge the epoch counter steps by one,
modulo 16, and the sweep reward is latched. ``nc_epoch_ready`` is 0 from the
next cycle until the sweep and its scrub have ended. A spike accepted at the
handshake edge belongs to the old epoch. The sweep's first synapse read
waits until every spike and load accepted up to and including that edge has
been written or read.

4.3 Reward
----------

Each accepted reward is stored in REWARD[7:0]. At the epoch handshake the
sweep reward, REWARD[15:8], is set to the reward accepted at that edge if
there is one, and otherwise to REWARD[7:0]. A reward accepted at the
handshake edge therefore belongs to the old epoch and is used by the sweep
that the handshake starts. A reward accepted during a sweep is used by the
next sweep.

4.4 Sweep busy and sweep cycles
-------------------------------

``nc_sweep_busy`` is driven by a flop. It rises after the edge of the epoch
handshake and falls after the edge of the sweep's last write-back. The
sweep-cycle figure is the number of cycles in which ``nc_sweep_busy`` is 1,
that is, the number of ``core_clk`` edges from the handshake edge to the edge
after which ``nc_sweep_busy`` is 0. It is latched into SWEEP_CYCLES when the
sweep ends, so a read during a sweep returns the figure of the one before,
and it is the testbench figure ``sweep_cycles``. Its limit of 2,080 cycles
for a full table with rated post traffic is derived in the design
specification, section 7.4. An empty table still gives a sweep. With the
mask all zero, as after BIST, it lasts at most 64 cycles, and longer only
while post spikes accepted up to the handshake are still being written.

4.5 Scrub
---------

After ``nc_sweep_busy`` falls, the trace units scrub one quarter of the trace
words (design specification, section 6.4), and STATUS[1] is 1.
``nc_epoch_ready``, ``nc_pre_ready`` and ``ld_req_ready`` return, and
deferred register writes execute, when it ends. Its length, with and
without post spikes, is bounded in the design specification, section 6.4.


5 Load port
===========

5.1 Address map
---------------

The load port reads and writes every memory word by a 13-bit word address.
The map is below.

=================  ================================  ==================  ===================
Address            Target                            Write data used     Read data returned
=================  ================================  ==================  ===================
0x0000 to 0x07FF   synapse word ``a[10:0]``          [127:0]             [127:0]
0x0800 to 0x08FF   row-table word ``w``              [63:0]              [63:0], 0 above
0x0900 to 0x09FF   pre-trace word ``w``              [31:0]              [31:0], 0 above
                   (axons ``2w`` and ``2w+1``)
0x0A00 to 0x0AFF   post group ``g``                  [127:0]             [127:0]
                   (neurons ``8g`` to ``8g+7``)
0x0B00 to 0x1FFF   none                              ignored             0
=================  ================================  ==================  ===================

The data of each target follows the word formats of the design
specification, sections 3.2 and 3.3. A post group is one half of a 256-bit
post word. Its write is a read-modify-write that leaves the other group of
the word unchanged.

5.2 Writes and readback
-----------------------

A load write stores the data as given, with one exception. A trace load
write (pre-trace word or post group) zeroes, in all three fields, every trace
whose stamp reads age 12 or more against the epoch counter of the load's
acceptance edge. For a load accepted at the edge of an epoch handshake this
is the old counter. A pre-trace word write replaces both traces of the word,
each filtered on its own stamp. A row-table write also updates the word's
bit of the non-empty mask. Readback returns the stored word raw, without
decay.

5.3 Ordering
------------

Loads take effect in acceptance order, and every read returns the data of
every write accepted before it. Read responses return on ``ld_rsp`` in
request order, one per read, and writes give no response. The latency of a
response is not fixed. The block holds a response until ``ld_rsp_ready`` is
1. ``ld_rsp_data`` is undefined while ``ld_rsp_valid`` is 0. A read counts
as done once the memory has been read, so a response may still wait on
``ld_rsp`` while a sweep runs.

The block holds one accepted request until it issues, and ``ld_req_ready``
is 0 while that request waits. A synapse, row-table or unmapped write issues
in the cycle after its acceptance, so writes are accepted one per cycle. A
read that need not wait issues in the cycle after its acceptance, as a write
does. A row-table read that follows a synapse or unmapped read waits one
cycle, so that the two responses stay in order. A trace load holds the
request until it has written or read its word.

A read is open from its acceptance until its response is taken. No request
is accepted while two reads are open, so every accepted read finds room for
its response. With ``ld_rsp_ready`` held at 1, synapse and unmapped reads
are accepted one per three cycles and row-table reads two per five cycles.

A trace load orders against the spikes of its trace unit. Spikes accepted
before it or at the same edge are applied first, and the unit's spike port
stays not ready from the load's acceptance until the load has written or
read its word.


6 Register port
===============

6.1 Access
----------

``reg_addr`` is a 32-bit word address. Every access is executed once and
acknowledged, and the only exception is an access abandoned by a reset of
the register port (section 11). An unmapped address reads 0 and ignores
writes, and so does TERM ``k`` for ``k`` at or above ``RULE_TERMS``, which
is 2 in this design (design specification, section 4.1). A write to a
read-only register is ignored.

6.2 Register map
----------------

The registers are listed below. Bits not named in a register read 0 and
ignore writes. A TERM register thus stores only the bits of mask
0xFF01_77FF.

==============  ============  ======  ==================================================  ========
Address         Name          Access  Fields                                              Reset
==============  ============  ======  ==================================================  ========
0x000           ID            RO      [31:0] 0x5350_4501                                  fixed
0x001           CONTROL       WO      [0] BIST start, write 1 to start, reads 0           0
0x002           STATUS        RO      see table below                                     see below
0x003           BIST_FAIL     RO      [11:0] fail flag per macro                          0
0x004           SPIKE_INC     RW      [7:0] post increment, [15:8] pre increment          0
0x005           REWARD        RO      [7:0] last accepted reward, [15:8] sweep reward     0
0x006           SWEEP_CYCLES  RO      [15:0] sweep-cycle figure of the last sweep,        0
                                      modulo 2^16
0x010 + k       TERM k        RW      term ``k`` of the rule, ``k < RULE_TERMS``          0
0x020 + a       POST_DECAY a  RW      [7:0] post factor for age ``a``, 0 to 11            0xFF
0x030 + a       PRE_DECAY a   RW      [7:0] pre factor for age ``a``, 0 to 11             0xFF
0x040 + i       LFSR i        RW      [30:0] lane ``i`` state, 0 to 7                     ``i + 1``
==============  ============  ======  ==================================================  ========

6.3 Fields
----------

The STATUS bits are below. All of them, the epoch counter included, are 0
once a core reset and its clear have ended.

=======  ===================================================================
Bits     Meaning
=======  ===================================================================
[0]      sweep busy, equal to ``nc_sweep_busy``
[1]      scrub running
[2]      clear running. Register accesses wait for the end of the clear,
         so a read returns this bit as 0.
[3]      BIST requested or running (section 7)
[4]      BIST done, sticky, cleared when a test begins and by a core reset
[5]      BIST fail, the OR of BIST_FAIL[11:0]
[11:8]   epoch counter
=======  ===================================================================

Bits 0 to 7 of BIST_FAIL belong to ``u_syn_array.g_bank[0].u_syn_bank`` to
``u_syn_array.g_bank[7].u_syn_bank``, bits 8 and 9 to
``u_post_unit.g_bank[0].u_post_bank`` and
``u_post_unit.g_bank[1].u_post_bank``, bit 10 to ``u_pre_unit.u_pre_trace``
and bit 11 to ``u_sweep_seq.u_row_table``. BIST_FAIL is cleared when a test
begins and reads 0 after a core reset.

The fields of a TERM register are below. Their use is defined in the design
specification, section 5.

=======  ==========  =======================================================
Bits     Field       Meaning
=======  ==========  =======================================================
[7:0]    coef        coefficient, signed
[10:8]   sel_a       operand code of ``A``
[14:12]  sel_b       operand code of ``B``
[16]     dest        0 weight sum, 1 tag sum
[27:24]  act_lo      lowest post activity at which the term counts
[31:28]  act_hi      highest post activity at which the term counts
=======  ==========  =======================================================

A write of LFSR ``i`` loads bits [30:0] as the lane's seed, and a zero seed
loads 1. A read returns the lane's current state.

6.4 Deferred writes
-------------------

Every register write, to any address, is deferred while a sweep is pending
or running, a scrub or the clear runs, or BIST runs. A deferred write is
neither executed nor acknowledged until that condition ends, and then it is
executed once. A write deferred by a sweep or a test executes at the first
edge after the scrub or the test ends, at which the ports are already ready,
so a transfer at that edge meets it as in section 10. Reads execute at once,
so STATUS, REWARD and the LFSR states can be watched during a sweep. The
rule's registers therefore never change during a sweep.


7 Memory BIST
=============

The memory BIST runs March C- on all twelve macros in parallel from the
register port. The procedure is:

1. Write CONTROL with bit 0 set. The write is deferred like any other
   (section 6.4). When it executes, STATUS[3] is set, and the spike, epoch
   and load ports become not ready at once (section 3.1).
2. The block first completes any sweep and scrub already started, the
   spikes it has queued and the loads it has accepted. The test begins at
   most four cycles after the write executes, or after the last queued
   spike and accepted load are done and any such scrub has ended.
   BIST_FAIL, STATUS[4] and the non-empty mask are cleared when it begins.
3. Poll STATUS until bit 3 is 0. The test makes 2,560 accesses to each
   macro and keeps the controller busy for 2,562 core cycles. STATUS[4] is
   set, two cycles after the last access so that its compare counts, at the
   edge at which STATUS[3] falls. STATUS[4] alone does not mark the end of a
   test just started, because the done flag of the test before is cleared
   only when the new one begins.
4. Read BIST_FAIL. A 1 marks a macro that failed, and STATUS[5] is their OR.
   BIST_FAIL and STATUS[5] are set as the test finds each fault, and are
   final once STATUS[3] is 0.

A CONTROL write during a test is deferred and starts a second test when the
first ends.

The March elements are below, with word backgrounds of all zeros and all
ones. The 64-word post banks take part in addresses 0 to 63 only.

=======  ==========  ============================
Element  Order       Operations
=======  ==========  ============================
M0       any         write 0
M1       ascending   read 0, write 1
M2       ascending   read 1, write 0
M3       descending  read 0, write 1
M4       descending  read 1, write 0
M5       any         read 0
=======  ==========  ============================

When the test ends every memory word is zero and the non-empty mask is
clear. The host must reload the row table, synapses and traces before the
next epoch handshake. The epoch counter and the registers are unchanged.


8 Mesh link
===========

The link carries 144-bit words in each direction without interpreting them.
``mesh_w_in`` appears on ``mesh_e_out`` and ``mesh_e_in`` on
``mesh_w_out``, each exactly two ``mesh_clk`` edges after it is sampled. The
neighbours time the link as exactly two mesh cycles.


9 Scan
======

In ``func``, ``scan_en`` must be 0. In ``shift``, ``scan_en`` is 1, the
resets are held inactive, and all three clocks run at 10 ns. The 16 chains
are listed in the design specification, section 11. ``scan_out`` is 0 until
the chains are stitched in the layout.


10 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free. Hold-offs refer to
the ready conditions of section 3.1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Post spike and a sweep that reads its trace
     - Order free. The sweep may evaluate the target's synapses with the
       trace before or after the spike. The stored trace is the same either
       way.
   * - Pre spike and a sweep or scrub
     - Held off (section 3.1).
   * - Spike and the scrub of its word
     - Order free. Both orders store the same trace, because a trace
       written by a spike reads age 0 and a scrubbed trace decays to 0.
   * - Spike and the post-reset clear
     - Held off (section 3.1).
   * - Spike and a trace load of the same unit
     - Acceptance order, and a spike at the same edge goes first
       (section 5.3).
   * - Two spikes on one word, same neuron or not
     - Both are applied in acceptance order (section 4.1), and the second
       sees the first.
   * - Pre spike and post spike at one edge
     - Independent, since they update different memories.
   * - Spike at the edge of the epoch handshake
     - Old epoch (section 4.2).
   * - Spike after the epoch handshake
     - New epoch (section 4.1).
   * - Reward at the edge of the epoch handshake, or during a sweep
     - As in section 4.3.
   * - Epoch handshake with spikes queued
     - Accepted. The first sweep read waits for the queued spikes
       (section 4.2), and the wait counts in the sweep-cycle figure.
   * - Register write during a sweep, scrub, clear or BIST
     - Deferred (section 6.4).
   * - Register write executed at the edge of the epoch handshake
     - Takes effect before the sweep. A CONTROL write executed at that edge
       sets STATUS[3] and closes the ports at once (section 3.1), and its
       test begins when the scrub ends.
   * - BIST start and queued spikes or accepted loads
     - The spikes and loads complete first (section 7), and read responses
       carry the data from before the test.
   * - BIST and port traffic
     - As in sections 3.1 and 6.4.
   * - Load and a sweep
     - As in sections 3.1 and 4.2.
   * - Load write and later load read of one address
     - The read returns the written data (section 5.3).
   * - Load read and ``ld_rsp_ready`` low
     - As in section 5.3.
   * - Row-table load and the mask
     - As in section 5.2.


11 Reset of one domain
======================

A reset of one domain leaves the other two running. What each reset does at
the ports is below. The reset ends at the edge at which the domain's reset
bit falls.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the reset
   * - Core
     - The core ports are not ready (section 3.1), ``nc_sweep_busy`` is 0
       and the core executes no register access. Any sweep, scrub, BIST and
       load is aborted. Accepted load reads are discarded without a
       response, so the load requester must share ``core_rst_n``. Spikes,
       rewards and epochs accepted before the reset have no lasting effect.
       BIST_FAIL is cleared.
     - The clear of section 3.2 runs with the ports still not ready.
       Registers, the epoch counter and the LFSRs hold their reset values,
       and every trace reads zero. Every synapse and row-table word keeps
       either its old or its new value, and the mask matches the word kept.
       The first transfer after the clear is accepted normally. A valid held
       high across the reset is accepted at the first edge at which its port
       is ready. A register access open across the reset is executed once,
       after the clear and on the reset values, and then acknowledged. An
       access that the core completed just before the reset bit rose is
       acknowledged either up to about three ``reg_clk`` cycles after that
       rise, with the register then at its reset value, or after the clear,
       executed once more on the reset values.
   * - Mesh
     - ``mesh_e_out`` and ``mesh_w_out`` are 0 from the first edge after the
       reset bit rises.
     - The outputs stay 0 for two more cycles. A word sampled at the first
       edge after the reset ends appears two edges later, as in normal
       operation.
   * - Register port
     - ``reg_ack`` is 0 and any open access is abandoned. The core completes
       once, without acknowledging it, an access that it had already
       started, so an abandoned write may or may not take effect. Core
       registers keep their values.
     - An access started in the first cycle after the reset waits until the
       core side has dropped the acknowledge of any abandoned access, and is
       then executed once. A ``reg_req`` held high through the reset counts
       as a new access.
