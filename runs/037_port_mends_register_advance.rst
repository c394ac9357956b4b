==============================================================
Run 037: the mended ports, stopped after the register advance
==============================================================

Run 037 laid out the RTL with the four port mends of commits 74a924d
and 6661183 (load reads counted from acceptance, post queue of 104
entries alternating with the scrub, row queue of 16, BIST start in
``bist_active``). A fresh clone of 6661183 ran ``make layout
NUM_CORES=12`` from an empty ``build/``. It was stopped in its first
hour of detailed routing, because its global-route stage had left
core_clk's port registers too far from the mean for the Vt step to
bring them within sign-off's bound.

Stages
======

The tree stage ended as release 1.0's run 036 did, within a picosecond
on placement estimates, with 2,300 more cells for the deeper queues.

=======================  =============================================
Stage                    Result
=======================  =============================================
synthesis                76,414 cells (``synth_stat``)
tree stage               setup -0.0 ps at SS on placement estimates;
                         77,768 cells, 10,662.4 um2, 839 clock buffers
global-route stage       setup -48.1 ps (core_clk), hold at FF
                         +9.5 ps; port registers +86.1 ps off the
                         core_clk mean at SS; no overflow (M6 36.5%);
                         78,620 cells, 10,817.7 um2; 56 min 34 s
detailed route           stopped at 06:28 UTC in its third iteration
=======================  =============================================

Cause
=====

The stage's log shows the jump at the register advance
(``flow/advance_registers.tcl``)::

  grt_balanced: arrival core_clk slow  8543 registers, mean  484.5, min  437.6, max  582.9, port registers at most  +56.3 ps off the mean
  advance: u_mbist/bist_run$_SDFF_PP0_ launches at +18.3 ps, captures at +318.4 ps; clock 565.0 ps at SS from clknet_2_1__leaf_bist_clk, now on clkbuf_advance_1 from bist_clk
  grt_advanced: arrival core_clk slow  8543 registers, mean  484.6, min  437.6, max  590.8, port registers at most  +81.9 ps off the mean

The advance took one register whose launched paths did not fail
(+18.3 ps, under the step's 20 ps threshold), and the incremental route
that took its new buffer in left a port register's leaf 25.6 ps later.
On this database, global route made again from the stage's guides put
the load port's ``request_wdata`` registers on ``clknet_leaf_7``, ``8``
and ``26`` of ``core_clk_regs`` at +101 to +104 ps (a probe script, not
committed). In run 033 the same registers stood at +48.5 ps after
routing, and the Vt step's clock leaf swaps take about 10 ps a flavour
step, so the routed database would have missed sign-off's 45.45 ps.

Fix
===

The advance now takes only registers whose launched paths fail (threshold
0 ps, commit daad488). Run 038 reran the global-route stage from run
037's tree-stage database in another clone (every earlier stage key
current) with the new threshold:

=======================  ===========  ===========  ================
Global-route stage       Setup (SS)   Hold (FF)    Port registers
=======================  ===========  ===========  ================
run 036 (release 1.0)    -24.1 ps     +1.5 ps      +55.4 ps
run 037                  -48.1 ps     +9.5 ps      +86.1 ps
run 038, no advance      -29.9 ps     +9.5 ps      +60.4 ps
=======================  ===========  ===========  ================

mesh_clk's port registers read -46.9 ps at SS at the end of both
stages, against sign-off's 50 ps. Detailed routing went on from run
038's global-route database.
