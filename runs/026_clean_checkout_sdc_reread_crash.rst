=====================================================================
Run 026: clean checkout, stopped by a crash in the global-route stage
=====================================================================

Run 026 is ``make signoff NUM_CORES=12`` from a clean clone of commit
566798e, the flow of run 024 with the fast corner loaded first from the
global route on. It rebuilt synthesis, floorplan, placement and the tree
stage from the committed files, and stopped 21 minutes into the
global-route stage, right after that stage's port-register balance.

Stages and times
================

The table below gives each stage's wall time on 12 threads.

===========================  ===========  ===============================
Stage                        Time         Result
===========================  ===========  ===============================
Synthesis                    5 min 7 s    netlist
Floorplan and grid           3 min 15 s   floorplan database
Placement                    16 min 41 s  25,579 um2, 52% utilization
Tree stage                   24 min 0 s   75,090 cells
Global-route stage           21 min 15 s  signal 11, no database
===========================  ===========  ===============================

The crash
=========

The stage's log ends::

  grt_balanced: 75103 cells, 10255.2 um2, SLVT 25.8%, 8 hold buffers, 864 clock buffers
  Signal 11 received
   3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
   4# sta::ArrivalVisitor::seedArrivals(sta::Vertex*)

The stage loads the tree stage's SDC, which OpenSTA wrote with a
reference pin on every port delay, and reads the project's SDC again
after its balance. That second read gives the same ports delays from
another reference register. The trace and the tests below fit OpenSTA
deleting the old delays without taking them out of its list of delays
by reference pin, so that the next arrival search reads a freed delay;
OpenSTA's source was not read. A session of its own on the tree
database reproduced it at once: with the clock wires made slower so that
another register lay nearest the mean, the read stopped the first search
after it (ORD-2018 from ``enqueueRefPinInputDelays``, 8 threads), and so
did a read over the database's own SDC with no change. Loaded from a copy
of that SDC without reference pins, the same read and four rounds of
estimates and timing after it ran clean (4 threads). Runs 022 to 024 had
read the SDC again in the same places without a crash.

The flow now loads only constraints without reference pins wherever it
reads the SDC again later in the same session:

* the tree stage reads the SDC with plain clock edges for its balance
  (``plain_budgets`` in ``constraints/quendar_spe_common.sdc``) and with
  reference pins once, before its repair;
* ``make grt`` strips the reference pins from the tree stage's SDC
  before the global-route stage loads it (``plain-cts-sdc``);
* ``flow/eco_vt.tcl`` loads a stripped copy of the routed SDC.

The tree
========

The tree stage ended far from run 022's tree. Its own global route
(``flow/balance_grt.tcl``) put the core clock's latest registers 160 ps
later than the placement estimates did, and its balance could not take
that up.

=========================================  ============  ============  ==============
Figure (slow corner)                       Tree, placed  Tree, routed  After balance
=========================================  ============  ============  ==============
Setup, core_clk                            0.0 ps        -332.7 ps     -363.3 ps
core_clk arrival, min to max               439.1-527.3   469.3-687.2   464.6-687.2
Port registers off the mean, core_clk      +64.6 ps      +170.2 ps     +168.7 ps
Port registers off the mean, mesh_clk      +32.3 ps      not read      +27.5 ps
=========================================  ============  ============  ==============

The global-route stage's own balance brought the core clock's port
registers to +57.2 ps and the mesh clock's to +46.9 ps (bounds 45.5 and
50 ps), with setup at -446.1 ps before repair.

The latest registers all hang on one leaf, ``clknet_leaf_132_sweep_clk``
(15 sinks near (174, 142) um: ``u_syn_array/bank_wdata_q[65..94]`` and
lane registers). Its buffer is driven by ``clkbuf_5_27__f_sweep_clk`` at
(92.6, 77.5) um over ``clknet_5_27__leaf_sweep_clk``, 267 um of global
route on M4 to M6 for 11 loads. Read in a session of its own on that
route, the slew at the leaf buffer's input was 391 ps at SS (196.6 ps on
placement estimates), and the leaf's sinks arrived at 640.3 ps (early)
and 737.6 ps (late) against 486.0 and 555.9 ps at a register of the same
clock elsewhere. The same far-end slew is behind run 024's two leaf-slew
misses, on ``clknet_5_13__leaf_sweep_clk`` (244 um).

The tree database shows how the net got so long. The eight synapse
banks fill the row from y = 79.9 to 163.9 um, and the sweep clock's
upper tree buffers stand in the channel below it, at y = 76.7 to
78.8 um, whatever their loads. ``clkbuf_5_27__f_sweep_clk`` at
(92.6, 77.5) drives leaves at x = 170 to 176 um and y = 101 to 144 um,
in the 16.6 um channel between banks 4 and 5, and its parent
``clkbuf_4_13_0`` at (114.2, 77.5) lies 60 um from there as well. The
tree builder ran without ``-obstruction_aware`` or
``-no_obstruction_aware``; which of the two placed these buffers, and
whether the other places them nearer their loads, has not been tried.

Trials on run 026's placement and tree
======================================

Each trial ran in a session of its own beside the others, on six
threads unless stated.

* The global-route stage on run 026's tree, with the constraints loaded
  without reference pins (``make grt``): it passed the read of the SDC
  and its repairs, and stopped with EST-0104 after the hold-cell
  clean-up had removed nine delay cells, since the estimates after it
  were made from the global route alone. The stage now makes them from
  placement first, as after the balance, and then ran to its end in
  57 minutes.
* The tree stage from run 026's placement with the clock-net split
  (``CLOCK_SPLIT=1``), then the global-route stage with it. The split
  put ten buffers in the tree stage and nine in the global-route stage.
  The tree stage ended as run 025 had, to the tenth of a picosecond.
* The tree builder alone, from run 026's placement, with
  ``-obstruction_aware`` and with ``-no_obstruction_aware`` (two
  threads each), then a global route. The first gave run 026's tree.

The table below sets the two global-route stages side by side. The
figures are the stage's own end report.

=========================================  ===================  ===================
Figure                                     Without the split    With the split
=========================================  ===================  ===================
Tree stage: port registers, core_clk       +168.7 ps (run 026)  +106.1 ps
Tree stage: setup, core_clk (routed)       -363.3 ps (run 026)  -122.3 ps
Setup at SS, core_clk                      -22.2 ps             -15.0 ps
Setup TNS at SS                            -55.3 ps             -23.4 ps
Hold at FF, core_clk                       -2.0 ps              -1.9 ps
Port registers at SS, core_clk             +68.3 ps             -22.4 ps
Port registers at SS, mesh_clk             +56.8 ps             +53.8 ps
Port registers at FF, core_clk             +56.0 ps             +18.7 ps
core_clk arrival at SS, min to max         459.4-628.1 ps       462.5-631.8 ps
Cells                                      76,269               76,252
=========================================  ===================  ===================

With the split the core clock's port registers end within sign-off's
bound (45.5 ps), and the split is now on by default (``CLOCK_SPLIT=0``
leaves it out). The mesh clock's stay over their 50 ps bound at SS in
both. Run 025's jump of the core clock's port registers between the
balance (+22.8 ps) and the stage's end (+68.5 ps) did not come back:
here the balance left +19.6 ps and the end read -22.4 ps.

The tree builder's two settings, on placement estimates and then on the
global route, before any of the flow's balance:

=========================================  ===================  ======================
Figure (slow corner)                       -obstruction_aware   -no_obstruction_aware
=========================================  ===================  ======================
core_clk arrival, placed                   407.9-524.6 ps       409.4-488.6 ps
core_clk arrival, global route             422.2-638.3 ps       437.5-621.0 ps
mesh_clk arrival, global route             386.6-519.3 ps       362.5-485.3 ps
Tree buffers with a load over 100 um away  8 (2 of sweep_clk)   4 (none of sweep_clk)
=========================================  ===================  ======================

The tree stage and the global-route stage then ran from run 026's
placement with ``-no_obstruction_aware`` and the split (24 min 50 s and
50 min 20 s on six threads). The split put three buffers in the tree
stage and eight in the global-route stage. The table below sets the
global-route stage's end report beside the split alone.

=========================================  ===================  ======================
Figure                                     Split alone          -no_obstruction_aware
=========================================  ===================  ======================
Tree stage (placed): port registers, core  +64.6 ps             -30.4 ps
Tree stage (routed): port registers, core  +106.1 ps            +53.8 ps
Setup at SS, core_clk                      -15.0 ps             -27.1 ps
Setup TNS at SS                            -23.4 ps             -288.4 ps
Hold at FF, core_clk                       -1.9 ps              +10.0 ps
Port registers at SS, core_clk             -22.4 ps             +31.6 ps
Port registers at SS, mesh_clk             +53.8 ps             -37.5 ps
Port registers at FF, core / mesh          +18.7 / +23.1 ps     +34.3 / -25.5 ps
core_clk arrival at SS, min to max         462.5-631.8 ps       454.8-565.6 ps
Cells                                      76,252               75,591
=========================================  ===================  ======================

Both clocks' port registers end within sign-off's bounds and hold is met
at both corners, for 12 ps of worst setup and 265 ps more TNS, so the
flow's tree builder now runs
with ``-no_obstruction_aware``. Neither variant has been routed.

What was not run
================

Detailed routing, the layout steps, sign-off and the project's scripts
did not run. No figure of this run stands in the README's table.
