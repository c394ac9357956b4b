===============================================================
Run 040: the tree's cells held in place after the balance
===============================================================

Run 040 lays out the main branch's RTL (commit e661afa) with the flow of
commit d62540b, by ``make layout NUM_CORES=12`` followed by ``make
handoff NUM_CORES=12`` in a fresh clone on an empty build folder. Every
stage ran from the start.

Global-route stage
==================

In run 039 core_clk's port registers stood +35.4 ps off the mean after
the stage's balance and +56.4 ps at its end, while the mean stayed put
and the latest register of the clock moved from 560.7 to 578.8 ps. The
stage legalizes three times after the balance (at the register advance
and after each of the two slew repairs, the second of which also places
the hold cells), and each legalization could move the tree's buffers
aside, after which the incremental route routes their
nets afresh. In run 037 a single buffer hung on an upper net of the tree
had moved the port registers by 25.6 ps in the same way.

The stage now sets every driver of a clock net FIRM after the balance,
so that detailed placement leaves it where it is, reports the worst port
register after each later step, and runs the balance and a hold pass
once more before it sets the cells free (``hold_clock_cells``,
``arrival_probe`` in ``flow/clock_steps.tcl``). The stage's report, at
SS unless named::

  grt_balanced: arrival core_clk slow  8560 registers, mean  467.7, min  429.9, max  560.7, port registers at most  +35.4 ps off the mean
  hold_clock_cells: 866 clock cells held in place
  grt_probe_advance: core_clk slow mean  467.7 ps, port registers at most  +35.4 ps off, u_load_port/request_wdata[0]$_DFFE_PP_ on clknet_leaf_8_core_clk_regs
  grt_probe_repair_design: core_clk slow mean  467.7 ps, port registers at most  +35.4 ps off, ...
  grt_probe_hold: core_clk slow mean  467.7 ps, port registers at most  +35.4 ps off, ...
  grt_probe_repaired: core_clk slow mean  467.7 ps, port registers at most  +35.4 ps off, ...
  grt_probe_repaired: mesh_clk slow mean  434.9 ps, port registers at most  -29.8 ps off, u_mesh_link/w_out[120]$_SDFF_PP0_ on clknet_leaf_15_mesh_clk
  hold_leftovers: 24 delay cells
  grt: arrival core_clk slow  8560 registers, mean  468.0, min  429.9, max  560.7, port registers at most  +35.1 ps off the mean
  grt: arrival core_clk fast  8560 registers, mean  268.5, min  241.9, max  343.8, port registers at most  +36.9 ps off the mean
  grt: arrival mesh_clk slow   579 registers, mean  448.3, min  435.7, max  458.4, port registers at most  -12.6 ps off the mean
  grt: arrival mesh_clk fast   579 registers, mean  270.3, min  251.3, max  291.6, port registers at most  +21.4 ps off the mean

With the cells held, no later step moved the port registers. The final
balance moved 19 leaf buffers and put in 9 delay buffers, mostly on the
mesh clock, and brought its port registers from -29.8 to -12.6 ps. The
table below sets the end of the stage against run 039's third try,
which ran the same synthesis, placement and tree.

==============================================  ==============  ==============
Figure, end of the global-route stage           Run 039         Run 040
==============================================  ==============  ==============
core_clk port registers off the mean, SS        +56.4 ps        +35.1 ps
core_clk port registers off the mean, FF        +50.3 ps        +36.9 ps
mesh_clk port registers off the mean, SS        not recorded    -12.6 ps
Setup at SS, core_clk                           +0.1 ps         +0.2 ps
Hold at FF, core_clk                            -1.5 ps         +8.6 ps
Hold at FF, mesh_clk                            +10.4 ps        +0.8 ps
Cells, standard-cell area                       79,325,         79,421,
                                                10,865.9 um2    10,877.2 um2
==============================================  ==============  ==============

The worst hold path at FF on mesh_clk after the stage runs from the port
``mesh_w_in[106]`` to ``u_mesh_link/w2e_first[106]`` (+0.8 ps), whose
clock arrives 55 ps after the input's reference. The stage took 34 min
33 s on 12 threads, with no global-route overflow.

Routing and the Vt step
=======================

Detailed routing ended with no violation after the fourth optimization
iteration, in 1 h 1 min on 12 threads (peak 36.5 GB), with 852,338 um of
wire and 1,006,736 vias. The routed and extracted database before the
Vt step, and after it, read as follows in the flow's reports::

  eco_vt_before: setup slow core_clk      -56.3 ps
  eco_vt_before: hold  fast core_clk       -5.6 ps
  eco_vt_before: arrival core_clk slow  8560 registers, mean  428.0, min  394.2, max  524.2, port registers at most  +43.1 ps off the mean
  eco_vt_clock: 9 buffers swapped, 0 leaves over 35.0 ps left
  eco_vt: 81 cells to SLVT, 15 to RVT, 7 to a faster flavour for slew, SLVT share 25.0%
  eco_vt: setup slow core_clk        5.0 ps
  eco_vt: hold  fast core_clk        0.3 ps
  eco_vt: hold  fast mesh_clk        3.3 ps
  eco_vt: arrival core_clk slow  8560 registers, mean  427.8, min  394.2, max  524.2, port registers at most  +31.7 ps off the mean
  eco_vt: arrival mesh_clk fast   579 registers, mean  245.8, min  219.6, max  274.0, port registers at most  +28.2 ps off the mean

Setup at SS went from +0.2 ps on the global-route estimates to -56.3 ps
on extraction, and the Vt step brought it to +5.0 ps. The whole layout and hand-off took
2 h 21 min, from 22:47 to 01:08 UTC.

First sign-off
==============

``signoff run signoff/quendar_spe.toml -j 12 --record`` on the final
database, with the hand-off's new Liberty views in ``handoff/`` (the LEF
came out equal to release 1.0's), took 16 min and ended in SIGNOFF FAIL
on one group. Timing, clocks, routing, DRC, LVS, grid, drop, power,
gate-level simulation, equivalence, mutants and coverage passed, with
setup +5.01 ps at SS, hold +0.49 ps and the port registers within their
bounds. Electrical failed on two counts::

  slew/func/FF: 43 pins over; worst u_post_unit/_16042_/B 0.3346 ns (at most 0.32), u_post_unit/_16062_/B 0.3345 ns (at most 0.32)
  slew/func/TT: 3 pins over; worst u_post_unit/_16042_/B 0.3208 ns (at most 0.32), ...
  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]

The slew misses are the far loads of one net, ``u_post_unit/net10041``:
a BUFx10 at (141, 57) drives the B inputs of 50 NAND2 gates spread to
(106, 47), 51.8 to 77.9 fF in all. The global-route stage's slew repair
did not see them on its estimates, and the Vt step's own report listed
them at 313 to 335 ps but could only change flavours. ``scan_in[15]``
has driven the first flop of chain 15 directly since placement. The
other scan inputs pick up a hold or repair buffer in the later stages,
and run 036 passed this check; which buffer chain 15 had there was not
looked up.

Both are mended by the routed-database repair stage, now on by default
(``flow/eco_repair.tcl``): on extracted parasitics it gives a bare port
a BUFx2 beside its pin and runs ``repair_design`` with a slew margin of
5%, then places only the new and resized cells and routes only their
nets again.

The repair stage ran three times:

=======  =============================================  ==========================================
Try      Steps                                          Outcome
=======  =============================================  ==========================================
1        port buffer and ``repair_design`` on the       stopped: a detailed route over the old
         extraction, only the new cells' nets rerouted  wires re-assigned tracks to every net, 1.4
                                                        million violations halfway through its
                                                        first iteration, 41 GB
2        port buffer, a buffer for the far loads of     routed clean in 56 min, but setup before
         three nets, ``repair_design``; every signal    the Vt step -84.6 ps (core_clk) and
         net routed again from the guides               -170.7 ps (mesh_clk) at SS, -12.8 ps
                                                        (core_clk) after it, and 712 ps of slew
                                                        on a mesh link flop's D pin
3        port buffer and far-load buffers only          routed clean, but setup before the Vt
                                                        step -94.5 ps at SS (core_clk), -21.5 ps
                                                        after it, and 43 pins of a post bank's
                                                        net over the slew limit on extraction
=======  =============================================  ==========================================

The second try's report after routing::

  eco_repair: scan_in[15] meets logic, eco_port_buffer_0 put in
  eco_repair: net2825, 1 loads over 288 ps, eco_slew_buffer_0 at (74.1, 86.4)
  eco_repair: u_post_unit/net10041, 28 loads over 288 ps, eco_slew_buffer_1 at (111.1, 51.3)
  eco_repair: u_post_unit/net10407, 46 loads over 288 ps, eco_slew_buffer_2 at (173.9, 39.6)
  eco: setup slow mesh_clk     -170.7 ps
  u_mesh_link/w_out[88]$_SDFF_PP0_/D    320.00  711.94 -391.94 (VIOLATED)
  wire16178/Y                           320.00  705.31 -385.31 (VIOLATED)
  u_syn_array/_2490_/A                  320.00  377.98  -57.98 (VIOLATED)
  eco_vt: setup slow core_clk      -12.8 ps

``repair_design`` had put ``wire16178`` on a mesh link net and resized
``u_syn_array/_2486_``, both on placement estimates of the new wiring,
so the third try leaves it out. The third try's report after routing
and after the Vt step::

  eco: setup slow core_clk      -94.5 ps
  eco: hold  fast core_clk       -5.9 ps
  eco: arrival core_clk slow  8560 registers, mean  428.7, min  393.2, max  525.8, port registers at most  +43.6 ps off the mean
  u_post_unit/g_bank[1].u_post_bank/_426_/A1  320.00  332.21  -12.21 (VIOLATED)
  eco_vt: 134 cells to SLVT, 19 to RVT, 5 to a faster flavour for slew, SLVT share 25.1%
  eco_vt: setup slow core_clk      -21.5 ps
  eco_vt: hold  fast core_clk        0.4 ps
  eco_vt: arrival core_clk slow  8560 registers, mean  428.4, min  393.2, max  525.8, port registers at most  +38.5 ps off the mean

Routing every net again from the guides cost 28 to 38 ps of setup before
the Vt step against the first routing (-56.3 ps), more than the Vt step
can recover, and put other far loads over the slew limit. A repair of a
few cells must keep the first routing's wires, or the misses must be
mended before detailed routing: the global-route stage's slew repair
with more margin on long nets of high fanout, and a buffer on every
scan input at placement. Either changes a stage that the whole layout
follows. The repair is therefore off by default again (``make layout
ECO=1`` runs it), and ``make layout`` gives the first final database. The third try's chain (final stage, ``make handoff``, then
``signoff run --release`` and ``--record`` in the clone) was left
running.

Not done
========

No sign-off of the repaired database was reached when this record was
written. On the first final database, before the repair stage existed,
``make handoff-ports``, ``check-final``, ``check-floorplan``,
``scan-shift``, ``reset-xcheck``, ``vt-share``, ``check-mesh-link``,
``power-loads`` and ``ir-loads`` ran and exited 0. ``ir-margin`` could
not run, since it reads a whole sign-off run in ``build/signoff/full``,
and the bad-input cases were stopped. The repair replaces that database,
so none of these results is used. The README, the
release notes and the integration notes still carry release 1.0's
figures.
