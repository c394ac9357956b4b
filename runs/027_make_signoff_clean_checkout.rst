=====================================================================
Run 027: make signoff from a clean checkout, routed and signed off
=====================================================================

``make signoff NUM_CORES=12`` ran once in a fresh clone of commit
3609e25, with an empty ``build/``, an empty ``HOME`` and
``FLOW_HOME=/opt/orfs/flow``: synthesis, floorplan with grid and scan
swap, placement with scan stitching, the tree stage, the global-route
stage, detailed routing, fill, extraction and the Vt swaps on the routed
database, the final report and GDS, then the whole
``signoff run signoff/quendar_spe.toml -j 12 --out build/signoff/full``
and the project's scripts on the final database. Nothing was done by hand
between the steps. It is the first clean-checkout run of the flow with
the fast corner loaded first from the global route on, the 25%
capacitance margin, the clock-net split and the tree built with
``-no_obstruction_aware`` (runs 025 and 026). Run 028 ran beside it
(placement and tree stages on three threads, stopped before detailed
routing's peak) and so did a landing check on three threads.

The stage figures are the flow's own reports (setup at the slow corner,
hold at the fast one unless named); the sign-off figures follow.

=======================  ============  ==========================================
Stage                    Time          Result
=======================  ============  ==========================================
synthesis                6 min 20 s
floorplan                4 min         grid, scan swap
placement                23 min
tree stage               25 min 55 s   setup +0.9 ps, hold +10.0 ps; port
                                       registers -30.4 ps (core_clk), -24.3 ps
                                       (mesh_clk) off the mean at SS;
                                       74,796 cells
global-route stage       44 min 29 s   setup -27.1 ps, hold +10.0 ps (core_clk
                                       and mesh_clk); port registers +31.6 ps
                                       (core_clk), -37.5 ps (mesh_clk) at SS;
                                       75,591 cells; the same figures as run
                                       026's trial of this flow
detailed route           1 h 55 min    0 violations in 8 iterations (36,798,
                                       7,127, 6,434, 251, 4, 2, 2, 0); peak
                                       36.0 GB on 12 threads
extraction, Vt swaps     6 min         before: setup -54.2 ps, hold -10.7 ps
                                       (core_clk), -12.6 ps (mesh_clk); 119
                                       cells to SLVT, 8 to RVT; after: setup
                                       +5.4 ps, hold +1.7 ps (core_clk),
                                       -9.3 ps (mesh_clk), -1.5 ps at SS
                                       (mesh_clk); SLVT 26.0%
final report, GDS        13 min        75,591 cells, 10,366.0 um2
sign-off command         about 28 min  see below
=======================  ============  ==========================================

From start to the end of the sign-off command: 4 h 27 min.

Sign-off
========

The command ended::

  SIGNOFF FAIL quendar_spe (not signed off): 25 passed; failed: electrical;
  open: slack, record; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults

``electrical`` failed only because nothing failed under its pending row
any more, which sign-off asks to be removed: no pin is over its slew or
capacitance limit at any corner in either mode (worst slew 317.0 ps
against 320 at SS, on ``u_syn_array/_2352_/B2``; worst capacitance
22.71 fF against 23.04 at FF). The row is removed. ``lock`` was not
applicable because the clone stood where the locked limits are not
found; it passed in run 024 and in the landing checks.

=============  ===============================  ===============================
Check          Run 024                          Run 027
=============  ===============================  ===============================
slack          setup met (+5.8 ps at SS); hold  setup met (+5.4 ps at SS,
               at FF -0.97 ps on one endpoint   +131.3 TT, +205.7 FF); hold at
               in both modes                    FF -7.65 ps on 2 of 19,038
                                                endpoints in both modes (14.8 ps
                                                in all), at SS -1.46 ps on one
                                                scan path; TT +1.03 ps
clocks         pass: port registers 41.2 ps     pass: port registers 32.2 ps
               worst; clock pin slew 59.6 ps    (core_clk), 35.8 ps (mesh_clk)
                                                at SS; clock pin slew 52.6 ps
electrical     2 slew pins (356.6 ps at SS);    pass: no pin over a limit
               one pin 0.21 fF over its
               capacitance limit
=============  ===============================  ===============================

The hold misses:

* At FF, ``mesh_w_in[143]`` and ``mesh_w_in[141]`` to their first link
  flops: the input budget counts from ``u_mesh_link/w_out[114]``, whose
  clock arrives at 212.0 ps, and the capturing flops' clocks arrive at
  253.4 and 252.9 ps. The data path (port buffer, reset AND gate) is
  47 ps. At the global-route stage mesh hold read +10.0 ps; there the
  mesh clock's mean arrival was 427.8 ps at SS, after extraction 371.2 ps,
  so the stage's hold repair saw other clock arrivals than the routed
  tree gives.
* At SS, ``u_mesh_link/e_out[98]`` to ``u_mesh_link/e2w_first[93]/SI``, a
  scan shift path, timed in both modes: the two flops' clocks are 89 ps
  apart (333.4 and 422.8 ps), and the chain joins them with a bare wire.

The Vt swaps on the routed database found no cell to slow on either path
(the port buffer and the gate are RVT already).

Passed: design, bench, coverage (100% of lines and branches), mutants
(28 of 30, 17 of 20), gatesim (24 of 24: the bench of commit 0b77d51 on
both netlists, from three random starts and all ones, BIST of all twelve
macros included), size (73,538 cells), equiv, rtl, structure, crossings,
placement, macros, grid, routing (814,907 um, 962,788 vias, 0
violations), power (109.4 mW at TT on the workload), ir (VSS 1.87%,
13.1 mV; VDD 1.41%), drc (0 violations beyond the 20 rules that stock blocks break, 258 rules
run on 105 of the die's 522 windows), lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals.

The project's scripts
=====================

All passed on the final database: ``reset-xcheck`` (8 control outputs
known for 600 core cycles after reset), ``check-final`` (0 failures;
utilization 53.0% with fill aside; M7 supply stripes only over the
macros, 677.9 um2), ``scan-shift`` (16 chains, 8,645 flops, flushed in
1,294 cycles), ``power-loads`` (standard cells 37.45 mW at full load,
8.21 mW partial (21.9%), 4.64 mW idle (12.4%), all pins annotated from
the extracted parasitics; 81.4 mW with the stated SRAM figures, an
estimate), ``ir-margin`` (VDD 1.77%, VSS 2.33% at 1.25 times full load)
and ``vt-share`` (SLVT 26.0%). ``make signoff`` then exited with an
error, as it must while the sign-off command does not pass.

What is left
============

* The two hold misses, both on the mesh link. Moving the link flops into
  their edge columns (run 028, in the flow since) changes the link's
  clock tree and chains; the next whole run shows whether the misses
  stay. A delay cell after detailed routing needs the routing repair
  (``flow/eco_route.tcl``), whose detailed routing has not yet run to
  its end.
* The global-route stage reads the mesh clock 57 ps later than
  extraction does, so its hold repair works on other arrivals than the
  routed tree's.
* ``grid_layers`` and the record, as before.
