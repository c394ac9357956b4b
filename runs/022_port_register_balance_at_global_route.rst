==========================================================
Run 022: port registers balanced on global-route estimates
==========================================================

Run 020 missed sign-off's port-register bound by 112.8 ps (core_clk) and
89.5 ps (mesh_clk), and run 021 showed that the tree stage's placement
estimates put the late branches over 100 ps earlier than global routing
does. Run 022 balances the port registers on global-route estimates and
routes the result.

Steps and where each ran
========================

* Synthesis, floorplan and placement: ``make layout FLOW_VARIANT=r022
  NUM_CORES=6`` of commit e6b74dd, whose synthesis, floorplan and
  placement inputs are those of this commit (synthesis 6 min 26 s,
  global placement 16 min 43 s).
* Tree stage: ``make cts FLOW_VARIANT=r022 NUM_CORES=4`` of commit
  d4e447a (18 min 54 s). The same stage with the shared procedures moved
  to ``flow/clock_balance.tcl`` gave a database with the same checksum.
* The new end of the tree stage (``flow/balance_grt.tcl``) ran in a
  session of its own on that saved tree database (8 threads, 31 min), since
  it was written after the tree stage had run; the tree stage of this
  commit runs it in the same session.
* Global-route stage of commit c55cb92 (12 threads, 39 min), detailed
  routing, fill, final report and GDS: ``make layout NUM_CORES=12``.

Figures are the flow's own stage reports: setup at the slow corner, hold
at the fast one, and the port registers' largest offset from their
clock's mean arrival at the slow (and fast) corner.

The tree and its balance on global-route estimates
===================================================

=====================================  =======================  =======================
Figure                                 Before the balance       After it
=====================================  =======================  =======================
Port registers, core_clk (SS / FF)     +170.2 / +150.5 ps       +29.6 / +23.7 ps
Port registers, mesh_clk (SS / FF)     +30.0 / +28.4 ps         +28.0 / +25.3 ps
Setup before repair, core_clk (SS)     -332.7 ps                -342.1 ps
Hold before repair, core_clk (SS/FF)   -58.4 / -126.0 ps        -46.8 / -76.1 ps
=====================================  =======================  =======================

At the tree stage itself, on placement estimates, the port registers
stood +64.6 ps (core_clk) and +32.3 ps (mesh_clk) off the mean. The
balance moved 48 leaf buffers to other nets of their clock gate, put a
BUFx4 in front of 17 early leaves, and moved 30 port registers to nearer
leaves. Its first version, which let a leaf move again in each round,
did not settle: 15 to 24 leaves moved in each of eight rounds, and the
mesh clock's worst offset went from 30.0 to 76.9 ps. Each leaf now moves
once.

The balance first ran at the start of the global-route stage, where the
resizer's ``repair_design`` then stopped with EST-0104 (inconsistent
parasitics state); that is why it runs at the end of the tree stage.

Global route
============

The global-route stage routes the block afresh. Its repair met setup
(+0.3 ps before hold repair) and left:

=====================================  ===========  ============
Figure                                 Run 020      Run 022
=====================================  ===========  ============
Setup, core_clk                        -42.7 ps     -23.7 ps
TNS                                    -0.62 ns     -1.03 ns
Hold at FF, core_clk                   -41.8 ps     -11.0 ps
Port registers, core_clk (SS / FF)     +112.5 ps    +62.4 / +52.6 ps
Port registers, mesh_clk (SS / FF)     +95.3 ps     +80.4 / +73.8 ps
Cells                                  76,609       76,465
=====================================  ===========  ============

The fresh global route undid much of the balance: the mesh clock's leaves
by the west edge (``clkbuf_leaf_11`` to ``clkbuf_leaf_19_mesh_clk``, one
to seven registers each, driven from about 60 um away) stood +67 to
+80 ps late, and eleven leaves of ``core_clk_regs`` +31 to +57 ps. A
route made afresh in another session of the same database differs again
(setup -185.7 ps, port registers +86.9 ps on core_clk): the long clock
nets take different paths from one global route to the next.

A balance on the global-route stage's own route, which detailed routing
follows, is the next step; see the last section.

Detailed routing and sign-off
=============================

A first detailed route of this database was started, then stopped after
five minutes to try the second balance (below); the route that counts
started again from the same global-route database. Detailed routing took
1 h 54 min on 12 threads (peak 36.6 GB) and ended with 0 violations in
eight iterations (28,019, 6,979, 6,040, 314, 9, 6, 6, 0 after each);
823,298 um of wire and 969,319 vias. The final report read setup -49.8 ps
at SS, hold -15.6 ps at FF, and the port registers +55.1 ps (core_clk) and
+67.9 ps (mesh_clk) off the mean; 76,465 cells, 10,442.4 um2.

``make signoff-run NUM_CORES=11`` then ran the whole sign-off command on
the final database (the project's scripts beside it, on two cores).
Against run 020:

=============  ===============================  ===============================
Check          Run 020                          Run 022
=============  ===============================  ===============================
slack          setup -43.4 ps (122 endpoints,   setup -49.8 ps (90 endpoints,
               -1.80 ns); output -22.7 ps;      -0.93 ns), worst
               hold at FF -22.2 ps (10)         ``select_bank_s1`` to post bank
                                                0's ``wd_in[205]``; output
                                                ``ld_rsp_valid`` -21.4 ps; hold
                                                at FF -15.6 ps (30), at SS
                                                -3.3 ps and TT -2.2 ps on two
                                                input-port paths
clocks         port registers 112.8 ps core,    port registers 55.1 ps core
               89.5 ps mesh; clock pin slew     (22 of 527 over), 67.9 ps mesh
               288.3 ps at TT (21 pins)         (21 of 577 over); clock pin
                                                slew 60.9 ps at TT (one pin)
electrical     70 slew pins at SS, worst        10 slew pins at SS, worst
               477.8 ps; one pin 0.06 fF over   736.1 ps (a mesh link flop's
               its capacitance limit            D); one pin 0.88 fF over
=============  ===============================  ===============================

The run took 28 minutes and ended::

  SIGNOFF OPEN quendar_spe (not signed off): 25 passed; open: slack,
  clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
  levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim (both netlists,
BIST of all twelve macros), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power (109.7 mW), ir, lvs, drc (105 of
522 windows), corners, parasitics, sdc, constrained, exceptions and goals
(2,065 sweep cycles). ``make ir-margin`` on its drop results passed (VDD
1.65%, VSS 1.82% at 1.25 times full load). The project's other scripts
passed: reset-xcheck, check-final (0 failures, M7 supply
stripes only over the macros, 677.9 um2), scan-shift (16 chains in 1,294
cycles), power-loads (standard cells 37.58 mW full, 8.11 mW partial
(21.6%), 4.52 mW idle (12.0%); 81.6 mW with the stated SRAM figures,
estimate) and vt-share (SLVT 25.6%).

A second balance at the global-route stage
==========================================

Tried after the global-route stage above, each in a session of its own on
a fresh global route of that stage's database or of the tree database:

* At the end of the stage, after repair: the balance settled (25 leaf
  moves, one delay buffer, 22 registers), but the resizer's
  ``insert_buffer`` then stopped with EST-0104, and delay cells put in by
  database edits outside the incremental route stopped the router in the
  next detailed placement (segmentation fault in ``addDirtyNet``). Put in
  inside it, they passed: port registers 32.6 / 19.7 ps (core_clk) and
  30.0 / 21.9 ps (mesh_clk) off the mean, but no repair could follow, and
  setup read -250.6 ps and hold -73.9 ps on that route.
* EST-0104 came back with a single leaf move inside an incremental route
  and ``estimate_parasitics -global_routing`` after it. With the
  estimates made from placement and then from the global route again,
  ``insert_buffer`` passed that check.
* At the start of the stage, before repair, with that reset: 21 leaf
  moves, eight delay buffers and six registers, then the port registers
  stood at most 45.4 / 42.5 ps (core_clk) and 23.7 / 26.0 ps (mesh_clk)
  off the mean, and ``repair_design`` ran. The run was stopped there to
  leave the cores to detailed routing.

The whole global-route stage with ``GRT_BALANCE=1`` then ran on run
022's tree (``make grt FLOW_VARIANT=r023 NUM_CORES=3 GRT_BALANCE=1``,
80 min beside detailed routing and sign-off). Its balance made 17 leaf
moves, seven delay buffers and 17 register moves, and the stage ended:

=====================================  ==================  ==================
Figure                                 Run 022 (without)   With GRT_BALANCE=1
=====================================  ==================  ==================
Setup, core_clk                        -23.7 ps            -29.7 ps
TNS                                    -1.03 ns            -0.30 ns
Hold at FF, core_clk                   -11.0 ps            -28.1 ps
Port registers, core_clk (SS / FF)     +62.4 / +52.6 ps    +29.5 / +22.1 ps
Port registers, mesh_clk (SS / FF)     +80.4 / +73.8 ps    +32.6 / +25.3 ps
Cells                                  76,465              76,575
=====================================  ==================  ==================

It has not been routed. The flow keeps this second balance behind
``GRT_BALANCE=1`` until a database made with it has been routed and
extracted. The core clock's last late leaves
(``core_clk_regs``) have no earlier net within 60 um, so the balance
alone leaves them near the bound.
