=================================================================
Run 024: global-route repair steps and Vt swaps, signed off
=================================================================

Run 023 met sign-off's port-register bound after routing but left setup
and hold to the routed database, and shared run 022's slew misses. Run
024 routes the same tree with the global-route stage of commit 1c72565
(hold leftovers sized to their setup room, the SDC read again on the
route, slew repaired once more after setup repair) and the layout of
commit bb4cc73 (Vt swaps on the routed database), and runs the whole
sign-off command on the result.

Steps and where each ran
========================

* Tree: run 022's tree database, unchanged (as run 023).
* Global-route stage of the working tree that became commit 1c72565,
  with ``GRT_BALANCE=1`` (the default since commit 61af36a):
  ``make grt FLOW_VARIANT=r024 NUM_CORES=3``, 1 h 36 min.
* Detailed routing and fill: ``make layout FLOW_VARIANT=r024
  NUM_CORES=11`` (2 h 22 min, peak 35.8 GB). That make's layout step
  predates the extraction's own session and stopped there.
* Extraction, Vt swaps, final report and GDS: ``make layout
  FLOW_VARIANT=r024 NUM_CORES=11`` of commit bb4cc73's Makefile.
* Sign-off: ``make signoff-run NUM_CORES=11`` with the final database
  in place of ``base``; the project's scripts beside it.

Figures are the flow's own stage reports unless sign-off is named.

Global route
============

=====================================  =======================  =======================
Figure                                 Run 023                  Run 024
=====================================  =======================  =======================
Setup, core_clk                        -29.7 ps                 -8.0 ps
TNS                                    -0.30 ns                 -0.02 ns
Hold at FF, core_clk                   -28.1 ps                 -9.9 ps
Port registers, core_clk (SS / FF)     +29.5 / +22.1 ps         +29.5 / +22.1 ps
Port registers, mesh_clk (SS / FF)     +32.6 / +25.3 ps         +32.6 / +25.3 ps
Cells                                  76,575                   76,600
=====================================  =======================  =======================

The balance made the same moves as in run 023 (17 leaves, seven delay
buffers, 17 port registers). Eight hold endpoints that the HB4 rule had
left (86 to 95 ps of setup room) got an HB2 cell each; the second
``repair_design`` after setup repair found 10 nets over the slew limit
and put in 15 buffers. Two endpoints stayed short of hold
(``bank_wdata_q[64]`` and ``[78]``, with 50.7 and 25.5 ps of setup room).

Detailed routing
================

0 violations after eight iterations (27,680, 6,920, 6,190, 295, 15, 2,
2, 0), 824,617 um of wire and 970,855 vias.

Extracted, before and after the Vt swaps
========================================

=====================================  =======================  =======================
Figure                                 Routed                   After the swaps
=====================================  =======================  =======================
Setup, core_clk (SS)                   -40.3 ps (TNS -2.36 ns)  +5.8 ps (TNS 0)
Hold, core_clk (FF)                    -10.8 ps (TNS -38.0 ps)  +1.6 ps (TNS 0)
Hold, core_clk (SS)                    +28.5 ps                 +28.5 ps
Hold, mesh_clk (FF)                    -5.4 ps                  +2.2 ps
Port registers, core_clk (SS / FF)     +26.0 / +18.1 ps         unchanged
Port registers, mesh_clk (SS / FF)     +41.2 / +28.4 ps         unchanged
SLVT share                             25.7%                    25.8%
=====================================  =======================  =======================

The swaps put 35 cells to SLVT in two rounds and 7 to RVT; no endpoint
was left short at either corner the flow loads.

Sign-off
========

``make signoff-run NUM_CORES=11`` took 31 minutes and ended::

  SIGNOFF FAIL quendar_spe (not signed off): 25 passed; failed: clocks;
  open: slack, electrical, record; not applicable: frozen, antenna,
  rebuilt, levels, faults

``clocks`` failed only because nothing failed under its pending row any
more, which sign-off asks to be removed: every clock item passed, the
port registers within the bound (41.2 ps worst, mesh_clk) and the clock
pin slew 59.6 ps at TT against 60. Against run 022:

=============  ===============================  ===============================
Check          Run 022                          Run 024
=============  ===============================  ===============================
slack          setup -49.8 ps (90 endpoints);   setup met at every corner
               output -21.4 ps; hold at FF      (+5.8 ps SS, +157.2 TT, +231.2
               -15.6 ps (30), at SS -3.3 and    FF); hold at FF -0.97 ps on one
               TT -2.2 ps on input ports        endpoint in both modes
                                                (``g_lane[3].u_lane/
                                                product_s3[0][6]``), +12.7 ps
                                                at SS, +6.2 ps at TT
clocks         port registers 55.1 ps core,     pass: port registers 41.2 ps
               67.9 ps mesh; clock pin slew     worst; clock pin slew 59.6 ps
               60.9 ps at TT (one pin)
electrical     10 slew pins at SS, worst        2 slew pins at every corner,
               736.1 ps; one pin 0.88 fF over   ``clkbuf_leaf_116`` and
               its capacitance limit            ``_119_sweep_clk``'s inputs
                                                (356.6 ps at SS); one pin
                                                0.21 fF over its capacitance
                                                limit
=============  ===============================  ===============================

Passed: lock, design, bench, coverage, mutants (28 of 30, 14 of 20),
gatesim (both netlists, BIST of all twelve macros), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (824,617 um,
970,855 vias), power (109.7 mW), ir (10.18 mV), lvs, drc (105 of 522
windows), corners, parasitics, sdc, constrained, exceptions and goals.
The project's scripts passed: ``make ir-margin`` (VDD 1.75%, VSS 1.82%
at 1.25 times full load), reset-xcheck, check-final (0 failures;
utilization 53.2%; M7 supply stripes only over the macros, 677.9 um2),
scan-shift (16 chains, 8,645 flops, 1,294 cycles), power-loads (standard
cells 37.65 mW full, 8.12 mW partial (21.6%), 4.53 mW idle (12.0%);
81.6 mW with the stated SRAM figures, estimate) and vt-share (SLVT
25.8%).

What is left
============

* The hold miss: the flow reads one extraction at both corners, and its
  final report read +1.6 ps where sign-off reads -0.97 ps. The Vt swaps
  now mend hold up to +3 ps; tried on this database, they put 7 more
  cells to RVT and left two endpoints under 3 ps (+1.7 ps), which only a
  delay cell would mend.
* The two slew pins are the far end of ``clknet_5_13__leaf_sweep_clk``
  (244 um on M4 to M6), which the tree builder made; no step after it
  buffers clock nets. ``flow/clock_split.tcl`` does, on request
  (``CLOCK_SPLIT=1``; see run 025).
* The capacitance pin is a post-unit gate 0.21 fF over the 23.04 fF that
  its Liberty allows; the global-route stage's 10% capacitance margin did
  not cover it once routed and extracted.
