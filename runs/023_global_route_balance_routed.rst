=====================================================================
Run 023: the global-route stage's balance, routed, and Vt swaps
=====================================================================

Run 022 missed sign-off's port-register bound (55.1 ps on core_clk and
67.9 ps on mesh_clk at SS, against 45.5 and 50 ps), because the
global-route stage routes the block afresh and the long clock nets take
other paths than in the tree stage's own global route. Run 023 balances
the port registers once more on the global-route stage's own route
(``GRT_BALANCE=1`` then, the default since), routes the result, and
tries threshold-voltage swaps on the routed database
(``flow/eco_vt.tcl``).

Steps and where each ran
========================

* Tree: run 022's tree database (``4_cts.odb``), unchanged.
* Global-route stage of commit 920921c with ``GRT_BALANCE=1``
  (``make grt FLOW_VARIANT=r023 NUM_CORES=3``, 1 h 20 min).
* Detailed routing and fill: ``make layout FLOW_VARIANT=r023
  NUM_CORES=12`` (2 h 07 min, peak 35.5 GB). Its final stage was stopped
  at the start, since the swaps had been written by then.
* Vt swaps and final stage of commit bb4cc73: ``make layout
  FLOW_VARIANT=r023 NUM_CORES=2`` (extraction in a session of its own,
  the swaps, then the final report and GDS).

The sign-off command did not run on this database; run 024, routed from
the same tree with the later global-route steps, is the one signed off.
Figures are the flow's own stage reports: setup at the slow corner, hold
at the fast one unless named, and the port registers' largest offset
from their clock's mean arrival at the slow (and fast) corner. On run
022 the final report's setup and port-register figures equalled
sign-off's.

Global route
============

=====================================  =======================  =======================
Figure                                 Run 022                  Run 023
=====================================  =======================  =======================
Setup, core_clk                        -23.7 ps                 -29.7 ps
TNS                                    -1.03 ns                 -0.30 ns
Hold at FF, core_clk                   -11.0 ps                 -28.1 ps
Port registers, core_clk (SS / FF)     +62.4 / +52.6 ps         +29.5 / +22.1 ps
Port registers, mesh_clk (SS / FF)     +80.4 / +73.8 ps         +32.6 / +25.3 ps
Cells                                  76,465                   76,575
=====================================  =======================  =======================

The balance moved 17 leaf buffers, put a delay buffer in front of seven
early leaves, and moved 17 port registers to nearer leaves. Hold
repair then left nine endpoints (``bank_wdata_q[64]`` to ``[70]`` and
others) whose setup room of 86 to 95 ps was under the 260 ps that the
delay-cell rule of that commit asked for.

Detailed routing
================

0 violations after six iterations (28,221, 7,108, 6,322, 218, 4, 0),
825,057 um of wire and 970,056 vias.

Extracted, before and after the Vt swaps
========================================

=====================================  =======================  =======================
Figure                                 Routed                   After the swaps
=====================================  =======================  =======================
Setup, core_clk (SS)                   -42.7 ps (TNS -1.45 ns)  +5.1 ps (TNS 0)
Hold, core_clk (FF)                    -11.9 ps                 -8.2 ps (TNS -9.9 ps)
Hold, core_clk (SS)                    -5.0 ps                  -5.0 ps
Hold, mesh_clk (FF)                    -4.4 ps                  +3.3 ps
Port registers, core_clk (SS / FF)     +26.5 / +20.1 ps         unchanged
Port registers, mesh_clk (SS / FF)     +37.0 / +28.1 ps         unchanged
SLVT share                             25.7%                    25.8%
=====================================  =======================  =======================

The port registers stay within sign-off's bound at both clocks. The
swaps put 111 cells on failing setup paths to SLVT in three rounds and
10 cells on failing hold paths to RVT; each swap was kept only where the
other check kept 5 ps at both corners. What is left of hold is three
endpoints: an input-port path at the slow corner (``scan_in[5]`` to
``u_reg_port/rdata_hold[13]``, -5.0 ps through one BUFx2 already RVT),
and two that need a delay cell and a route.

The final report, in a session of its own, read the same figures as the
swap step's own last report. Sign-off's slew misses of run 022 (736 ps at
a mesh link flop's D pin, 358 ps at two sweep-clock leaf buffers) come
from steps this run shares with it, and are not measured here.

What the run found
==================

* Reading the SDC again on the routed tree matters for input ports:
  the SDC counts their budgets from the register nearest the mean
  arrival, and run 022's database kept the tree stage's choice to the
  end. Read again on run 023's extraction, it chose
  ``u_load_port/response_data[1][80]``, and the flow then showed the
  input-port hold miss that sign-off had reported on run 022 (-5.0 ps;
  sign-off: -3.3 ps on run 022).
* Reading the SDC in the session that had just extracted the parasitics
  stopped with ORD-2018 (a reference pin that is no pin), with one or two
  threads; a session that reads the written SPEF passes. The extraction
  is therefore a step of its own (``flow/eco_vt_extract.tcl``).
* The repair at global route had removed a buffer from a 208 um net in
  run 022 (``place10960``), leaving a BUFx3 to drive a mesh link flop:
  that is sign-off's 736 ps slew. Run 023 shares the step; run 024 has a
  second ``repair_design`` after the repair.
