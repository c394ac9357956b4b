===================================================================
Run 034: run 033's routed database through the clock leaf swaps
===================================================================

Run 033 routed clean and passed every timing group of sign-off but
clocks: ``port_skew/func/SS/core_clk`` read 48.508 ps against 45.45 ps,
at the load port's ``request_wdata`` registers on four leaves of
``core_clk_regs`` below one long net. The balance at the tree and
global-route stages had found no net within reach to bring them nearer.

Commit 1b579af adds ``flow/eco_vt_clock.tcl`` to the Vt step: a leaf
buffer whose port registers stand over 35 ps off their clock's mean
arrival at either corner takes a faster (or slower) flavour of its
cell, kept only if the leaf comes nearer the mean and the setup and hold
slack at every pin on the leaf keep the step's margins (5 ps) or get no
worse; a leaf still over 35 ps once its own buffer can go no further
has the buffer one level up swapped, on the same terms over every leaf
below it. A flavour shares footprint, pins and routing with the others,
so no wire changes.

Run 034 is run 033's clone with that commit pulled in and ``make layout
handoff NUM_CORES=12`` followed by the sign-off command and ``make -k
signoff-scripts`` (five threads each). The stage keys found every stage
to the routed database current and redid the Vt step, the final stage
and the GDS, since the Vt step's scripts had changed. A trial of the
step on a copy of run 033's routed database, in a scratch build on four
threads, gave the same figures.

The clock leaf swaps
====================

The step's log (``5_5_eco_vt.log``):

======================================  ===========  ======  ==========================
Buffer                                  Leaf before  After   Setup / hold on the leaf
                                        (ps)         (ps)    (ps, before to after)
======================================  ===========  ======  ==========================
``clkbuf_leaf_19_core_clk_regs``        +38.3        +27.3   38.4 to 28.2 / 10.2 to 14.8
``clkbuf_leaf_46_core_clk_regs``        +39.8        +29.0   91.2 to 81.3 / 14.3 to 18.6
``clkbuf_leaf_21_core_clk_regs``        +38.3        +27.5   31.4 to 21.6 / 9.7 to 14.0
``clkbuf_leaf_29_core_clk_regs``        +46.0        +34.6   61.3 to 51.4 / 13.7 to 16.7
``clkbuf_leaf_28_core_clk_regs``        +47.3        +35.8   59.1 to 48.7 / 15.8 to 15.8
``clkbuf_leaf_25_core_clk_regs``        +43.7        +32.4   50.6 to 40.7 / 15.4 to 15.3
``clkbuf_leaf_27_core_clk_regs``        +42.8        +31.8   52.9 to 43.3 / 15.6 to 15.6
``clkbuf_leaf_26_core_clk_regs``        +43.4        +32.1   49.2 to 39.1 / 15.4 to 15.4
``clkbuf_leaf_17_core_clk_regs``        +48.6        +43.0   72.1 to 67.1 / 13.9 to 15.9
``clkbuf_leaf_0_load_clk``              +37.5        +26.9   48.1 to 38.2 / 14.5 to 10.8
``clkbuf_delay_15`` (above leaf 17)     +43.0        +30.4   67.1 to 55.3 / 15.9 to 17.1
======================================  ===========  ======  ==========================

Ten leaf buffers went from BUFx12 LVT to SLVT, about 10 ps earlier each,
and one delay buffer of the tree stage, the only buffer between leaf 17
and its net, from BUFx4 LVT to SLVT. Leaves 28 and 29 stay at +35.1 and
+36.1 ps: their buffers are SLVT now, and the one above them,
``wire13815`` (BUFx16f), already was. The data swaps that follow took
the same 92 cells to SLVT and 5 to RVT as in run 033, and setup and hold
came out as there.

=====================================  ===============  ===============
Figure (flow constraints)              Run 033          Run 034
=====================================  ===============  ===============
Setup at SS, core_clk / mesh_clk       +5.3 / +66.9     +5.3 / +66.9
Hold at SS, core_clk / mesh_clk        +14.8 / +25.3    +14.8 / +25.3
Hold at FF, core_clk / mesh_clk        +1.5 / +6.1      +1.5 / +6.1
Mean arrival SS, core_clk / mesh_clk   465.2 / 369.4    465.0 / 369.4
Port registers SS, core_clk            +48.5            +36.1
Port registers SS, mesh_clk            -21.0            -21.0
SLVT share                             25.5%            25.5%
=====================================  ===============  ===============

Setup classes before the swaps
==============================

``make setup-classes`` on this run's routed database before the swaps
(``5_3_fillcell.odb`` with the Vt step's extraction, flow constraints,
slow corner; report in the build folder, not committed), the worst 20
endpoints of each group by class, in ps:

=============================  ===========  ======  =======  ======  =====  ===========
Start unit to end unit         Dominant     Paths   Failing  Worst   Wire   Clock skew
=============================  ===========  ======  =======  ======  =====  ===========
``u_sweep_seq`` to post unit   wire         16      16       -34.6   149.8  -45.3
``u_sweep_seq`` to post unit   logic        3       3        -34.5   118.0  -40.1
top level to pre unit          skew         1       1        -20.6   141.5  -119.0
``u_mesh_reset_sync`` to link  wire         20      0        +66.9   237.5  -40.4
=============================  ===========  ======  =======  ======  =====  ===========

The failing class is ``u_sweep_seq/select_bank_s1`` and its neighbours
into the post banks' macro inputs: about 14 cells, 150 ps of wire
(about 140 um from start to end), and a capture clock 45 ps earlier than
the launch, since the sweep and post clock gates feed different
branches of the tree. The Vt swaps mend it (+5.25 ps at sign-off). The
top-level path starts at the ungated ``epoch[0]`` register and ends at
``u_pre_unit/u_decay/age_hit_q[5]`` behind the pre unit's clock gate,
clocked 119 ps earlier; the global-route stage showed the same kind of
path from ``u_regs`` into the lanes (run 033).

Sign-off
========

``signoff run signoff/quendar_spe.toml`` on the final database ended in
``SIGNOFF OPEN``: 28 groups passed, ``rebuilt`` and ``record`` open on
their pending rows, frozen, antenna, levels and faults not applicable
(nothing frozen, no antenna rules in the kit, no hardened block, no
fault listed). ``rebuilt`` compared the views of run 027 then committed
(the LEF equal, the three Liberty views not); the views of this run
are committed since (commit 2e1c23a). ``record`` has no
``runs/signoff.csv`` yet.

Main figures of the run (``report.json``):

=================================  ===================================================
Figure                             Value
=================================  ===================================================
Setup slack, functional            +5.25 ps (SS), +154.3 ps (TT), +224.9 ps (FF)
Setup slack, shift                 +714.6 ps (SS)
Hold slack, both modes             +14.8 ps (SS), +11.6 ps (TT), +1.46 ps (FF)
Port registers off the mean        36.1 ps (bound 45.45 ps on core_clk)
Clock slew                         48.0 ps
Mean arrival, core_clk             465.0 ps (SS), 341.5 ps (TT), 273.4 ps (FF)
Mean arrival, mesh_clk             369.4 ps (SS), 280.5 ps (TT), 232.9 ps (FF)
Router violations, DRC violations  0, 0
Cells                              76,548 placed, 73,538 synthesized
Utilization                        53.3%
Wire                               838,387 um, 976,161 vias
Power                              110.0 mW (macros 75.7 mW)
Static drop                        10.15 mV, 1.45%
Mutants                            96.7% of 30, 85.0% of 20 in control logic
Sweep of a full table              2,065 cycles
=================================  ===================================================

The project's scripts on the final database
===========================================

``make -k signoff-scripts``:

* reset-xcheck: pass, 8 control outputs known for 600 core cycles after
  reset;
* check-final: 0 failures (pins, straps, macro stacks, port nets);
* scan-shift: 16 chains, 8,645 flops, flushed in 1,294 cycles;
* power-loads, ir-margin, vt-share and check-mesh-link: see below.

What is not done
================

This run is not from a clean checkout: it carries run 033's stages to
the routed database, and the Vt step of a later commit. The whole run
from a clean checkout of the commit with these views is run 035.
