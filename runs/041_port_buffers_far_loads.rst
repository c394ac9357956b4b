===============================================================
Run 041: port buffers and far-load splits at global route
===============================================================

Run 041 lays out the main branch's RTL (commit e661afa) with the flow of
commit e69fb02, by ``make layout NUM_CORES=12`` followed by ``make
handoff NUM_CORES=12`` in a fresh clone on an empty build folder. Its
stages up to the tree are those of run 040, and they gave run 040's
databases again: the global-route stage's balance ended with the same
figures to the tenth of a picosecond. Two stages ran more than once.
The global-route stage's first try (commit b2bc789) was stopped before
detailed routing. The Vt step ran again after the first final database
had missed hold (commit 553cb61), and once more after the first sign-off
(commit e69fb02, section Sign-off); the later stages ran on from each
new result, keyed on its content.

Cause
=====

Run 040's first final database failed sign-off on the electrical group
alone. The far loads of ``u_post_unit/net10041`` (a BUFx10 driving the B
inputs of 50 NAND2 gates over 45 um) read up to 334.6 ps of slew at FF
against 320 ps, and ``scan_in[15]`` drove the first flop of chain 15
directly. The global-route stage's slew repair works to 256 ps on its
estimates, and on run 041's estimates net10041 read 245.3 ps, 27% under
its routed figure. A global-route estimate counts no wire between pins
that share a routing cell, which matters most on nets with many loads
packed together. The scan ports are joined to their chains after the
flow's ``buffer_ports``, so nothing puts a buffer on them.

Fix
===

The global-route stage now holds nets of 16 loads or more to 224 ps on
the worse of the placement and global-route estimates at either corner
(``flow/far_loads.tcl``). The loads of such a net over 200 ps are split
off in groups of at most 24 within 25 um, farthest first, each with a
BUFx4, BUFx8 or BUFx12f at its centre. One round runs before the stage's
setup repair and one after it, followed by a slew repair. At the end of
the stage every data port whose net still meets logic gets a BUFx2 by
its pin (``flow/port_buffers.tcl``).

A first try gave all far loads of a net one BUFx4. It split 44 nets, and
the new nets of 57 and 122 loads read up to 325.2 ps on the estimates, so
it was stopped before detailed routing::

  far_loads: u_post_unit/net10041, worst 245.3 ps, 32 loads over 200 ps, grt_far_buffer_35 at (112.1, 51.7)
  far_loads: u_post_unit/g_bank\[1\].u_post_bank/net10559, worst 240.0 ps, 122 loads over 200 ps, ...
  port_buffers: scan_in[15] meets logic, grt_port_buffer_0 put in at (276.2, 1.1)
  grt_far_loads: grt_far_buffer_net_1016142 worst load 325.2 ps

Global-route stage
==================

The grouped split put in 104 buffers before the stage's setup repair and
2 after it, and ``scan_in[15]`` took its buffer at the end. No net of 16
loads or more was left over 224 ps on the estimates::

  far_loads: 104 buffers put in (grt_far)
  far_loads: 2 buffers put in (grt_far_late)
  port_buffers: scan_in[15] meets logic, grt_port_buffer_0 put in at (276.2, 1.1)
  grt_far_loads: u_sweep_seq/_03380_ worst load 223.7 ps

The stage ended as run 040's did, at SS unless named::

  grt: setup slow core_clk        0.2 ps
  grt: hold  fast core_clk        7.4 ps
  grt: hold  fast mesh_clk        0.9 ps
  grt: arrival core_clk slow  8560 registers, mean  468.0, min  429.9, max  560.7, port registers at most  +35.1 ps off the mean
  grt: 79532 cells, 10898.3 um2, SLVT 24.9%, 7 hold buffers, 866 clock buffers

Routing and the Vt step
=======================

Detailed routing took 56 min (36.2 GB) and ended with no violation,
853,057 um of wire and 1,007,969 vias. Before the Vt step the flow's own
extraction read setup -61.4 ps at SS (run 040: -56.3 ps) and hold
-4.9 ps at FF. The step's first run, at a port-register target of
35 ps, ended at +2.3 ps and -1.3 ps. The worst hold path ran from
``nc_pre_axon[3]`` into ``u_pre_unit/staging_axon[3]`` on
``clknet_leaf_3_core_clk_regs``, through an RVT input buffer and an RVT
AO21, so the step had no slower flavour to give it; in run 040 the same
path signed off at +0.49 ps. With the target at 30 ps the step also
swapped leaves 14 and 10 of ``core_clk_regs``, and as leaves 7, 8 and 12
stayed over 30 ps after their own swaps, their parent
``u_bist_clock_gate/delaybuf_7_core_clk``, which drives 13 leaves with
leaf 3 among them. The capture clock of ``staging_axon[3]`` then came
2.2 ps earlier::

  eco_vt_clock: parent u_bist_clock_gate/delaybuf_7_core_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, ... (setup 34.4 to 33.8, hold -5.1 to -2.8 ps)
  eco_vt_clock: 11 buffers swapped, 4 leaves over 30.0 ps left
  eco_vt: 52 cells to SLVT, 19 to RVT, 2 to a faster flavour for slew, SLVT share 24.9%
  eco_vt: 0 pins over 304.0 ps at the end, 0 swaps to RVT refused for slew
  eco_vt: setup slow core_clk        2.3 ps
  eco_vt: hold  fast core_clk        1.0 ps
  eco_vt: arrival core_clk slow  8560 registers, mean  427.0, min  393.3, max  524.1, port registers at most  +28.7 ps off the mean

Sign-off
========

The first sign-off of the final database (``signoff run --record``)
failed the structure group alone, with every other group passing::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_in[15]
  fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": grt_port_buffer_0.A

The database held the port and the new buffer's input on one net, but
``port_buffers.tcl`` had moved the port onto a net of its own naming, and
the netlist writer joins a port only to the net of its name. The Vt step
now names each port's net after its port as the last step before it
writes the routed database (``flow/port_net_owners.tcl``, commit
e69fb02), which renamed that one net. The Vt step, final stage, GDS and
hand-off ran again, with the same swaps and figures.

On that database ``signoff run --record`` wrote ``runs/signoff.csv``
and ended in ``SIGNOFF PASS``, with 28 groups passed and lock, frozen,
antenna, levels, faults and record not applicable (the clone had no lock
folder beside it then). ``signoff run --release``, with the lock in
place and the new views under ``handoff/``, ended in ``SIGNOFF PASS``
under the release bars, with 30 groups passed, frozen, antenna, levels
and faults not applicable and the record's 17 figures equal. The
project's scripts on the same database, ``make -k signoff-scripts
IR_RUN=build/signoff/record``, all passed (reset-xcheck, check-final,
scan-shift, power-loads, ir-loads and ir-margin, vt-share,
check-mesh-link).

The figures below compare run 040's first final database with run 041's.

==============================================  ==============  ==============
Figure (sign-off unless named)                  Run 040         Run 041
==============================================  ==============  ==============
Slew, worst pin (FF)                            334.6 ps        289.5 ps
Slew, worst pin (any corner)                    334.6 ps (FF)   298.8 ps (SS)
Ports with no buffer                            1               0
Setup at SS                                     +5.01 ps        +2.30 ps
Hold at FF                                      +0.49 ps        +0.94 ps
core_clk port registers off the mean            31.7 ps (SS)    32.3 ps (FF)
Clock pin slew at TT                            53.4 ps         53.1 ps
Cell area                                       10,877 um2      10,898 um2
Wire length                                     852,340 um      853,058 um
Power at TT                                     110.7 mW        110.7 mW
Static drop VSS, VDD                            1.59%, 1.24%    1.59%, 1.24%
==============================================  ==============  ==============

Stage times on 12 threads: synthesis 3 min 38 s, placement 16 min, tree
16 min 52 s, global route 42 min 15 s, detailed route 56 min (36.2 GB
peak), final report 6 min 23 s. Not checked here: DRC beyond sign-off's
sample of 105 windows.


