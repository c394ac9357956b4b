==============================================================
Run 039: the one-word drain and the clock steps, in progress
==============================================================

Run 039 lays out the RTL of commit e661afa (the port mends and post
spikes on one word applied one every two cycles) with ``make layout
NUM_CORES=12`` in a clone of the main branch, which was brought forward
between stages as the global-route stage's clock steps were mended. The
stage keys make every stage that ran the product of the files of commit
49fb061: synthesis, floorplan and placement from e661afa, whose files
they read are unchanged since, and the tree and global-route stages run
again under 49fb061. The run had not reached sign-off when this record
was written.

Global-route stage
==================

Run 038 missed sign-off on three clock figures that the global-route
stage sets. Its port registers stood 56.3 ps off core_clk's mean after
the balance, where no net within reach could take the late ones: the
memory test's clock gate sat behind the tree builder's delay buffers,
and the load port's leaves 14, 16 and 17 behind a delay buffer of an
earlier round. ``u_post_unit/load_done`` stood 29 um from its leaf
buffer. A mesh link scan hop lost 11.4 ps of hold between this stage and
sign-off. The stage now runs three steps of its own before and after the
balance (``flow/clock_steps.tcl``, ``flow/scan_hop_hold.tcl``).

The stage ran three times on this run's tree:

=======  ======================================  ==========================================
Try      Steps                                   Outcome
=======  ======================================  ==========================================
1        clock inputs stepped past any buffer    stopped: a clock buffer put in front of
         that drives them alone or not,          the load port's clock gate, which the
         stragglers gathered                     straggler step took for a register
2        clock gates left out of stragglers      port registers +30.5 ps after the balance,
                                                 +66.0 ps at the end of the stage (leaves 13
                                                 and 14 of core_clk_regs stepped past split
                                                 buffers onto the far end of a long net);
                                                 detailed routing stopped
3        steps past delay buffers only           port registers +35.4 ps after the balance,
                                                 +56.4 ps at the end of the stage; setup
                                                 +0.1 ps at SS; detailed routing started
=======  ======================================  ==========================================

The second try's stage report, at SS unless named::

  grt_bypass: u_load_clock_gate/u_icg/CLK from 49.6 to 26.8 ps off, up past u_load_clock_gate/delaybuf_2_core_clk, taken out
  grt_bypass: u_bist_clock_gate/u_icg/CLK from 57.8 to 10.5 ps off, up past u_bist_clock_gate/delaybuf_8_core_clk
  grt_stragglers: u_post_unit/load_done$_SDFF_PP0_ on clknet_leaf_23_post_clk (35.2 um), clkbuf_straggler_2 beside it
  scan_hop_hold: 273 delay cells
  grt: setup slow core_clk      -15.7 ps
  grt: hold  fast core_clk        6.8 ps
  grt: arrival core_clk slow  8560 registers, mean  467.2, min  429.6, max  555.9, port registers at most  +66.0 ps off the mean

The third try's stage report, at the end of the stage::

  grt_bypass: u_load_clock_gate/u_icg/CLK from 49.6 to 26.8 ps off, up past u_load_clock_gate/delaybuf_2_core_clk, taken out
  grt_bypass: u_bist_clock_gate/u_icg/CLK from 57.8 to 10.5 ps off, up past u_bist_clock_gate/delaybuf_8_core_clk
  grt_balanced: arrival core_clk slow  8560 registers, mean  467.7, min  429.9, max  560.7, port registers at most  +35.4 ps off the mean
  grt: setup slow core_clk        0.1 ps
  grt: hold  fast core_clk       -1.5 ps
  grt: hold  fast mesh_clk       10.4 ps
  grt: arrival core_clk slow  8560 registers, mean  467.4, min  429.9, max  578.8, port registers at most  +56.4 ps off the mean
  grt: arrival core_clk fast  8560 registers, mean  268.3, min  241.9, max  351.5, port registers at most  +50.3 ps off the mean
  grt: 79325 cells, 10865.9 um2, SLVT 24.8%, 7 hold buffers, 857 clock buffers

Against run 038's global-route stage (setup -29.9 ps, port registers
+56.3 ps after the balance and +60.4 ps at the end), setup is 30 ps
better and the balance 21 ps, but 21 ps of the balance is lost between
the balance and the end of the stage, where run 038 lost 4 ps. Which
steps move the port registers there (the register advance moved none;
repair, the 273 scan hop cells and the reroutes follow) was not found
before this record was written. On placement estimates of the stage's
database the latest port registers are the load port's
``request_wdata`` registers on leaves 10 and 13 of core_clk_regs, below
``clkbuf_3_6_0_core_clk_regs`` (+50.3 ps). The Vt step's clock leaf swaps gained
about 10 ps in run 036, so this database is unlikely to meet the 45.45 ps
bound at sign-off.

Each try of the tree stage before the global-route stage ran for its
key alone: the procedures of the clock steps were first kept in
``flow/clock_balance.tcl``, which the tree stage reads, and now stand in
a file of their own. Its first and last tries reported the same figures
(setup +1.8 ps at SS, port registers +45.4 ps before its balance and
+62.3 ps after it on its own global route).
