===================================================================
Run 036: release 1.0, make signoff from a clean checkout of 37fea4e
===================================================================

Release 1.0 is commit 37fea4e. A fresh clone of it with an empty
``build/``, an empty ``HOME`` and ``FLOW_HOME=/opt/orfs/flow`` ran, in
one command and with nothing pulled while it ran::

  make signoff NUM_CORES=12 SIGNOFF_RUN_ARGS=--release

so that sign-off applied the release bars and, without ``--record``,
compared its figures with ``runs/signoff.csv`` (run 035's). It ended in
``SIGNOFF PASS`` with ``"release": true`` in ``report.json``.

Synthesis, floorplan, placement and tree-stage databases are
byte-identical to run 035's. The routed database differs from run
035's in 546 bytes at the same size, as run 035's did from run 033's
(record order), and every figure read below equals run 035's. Of the
hand-off views, the netlists, the LEF and the three Liberty views are
byte-identical to run 035's. The SPEF differs only in its ``*DATE``
line. The GDS differs only in the timestamps of its library and
structure records: read record by record with those timestamps left
out, the two files are equal (a short Python reading of both files,
not part of the repository).

Stages
======

=======================  ==========  ===========================================
Stage                    Ended at    Result
=======================  ==========  ===========================================
synthesis                08:06       as run 035
floorplan                08:10
placement                08:31
tree stage               08:56       setup +1.0 ps; 75,448 cells, 810 clock
                                     buffers, 5 hold buffers
global-route stage       09:47       setup -24.1 ps (core_clk), +23.4 ps
                                     (mesh_clk); hold at FF +1.5 / +8.2 ps;
                                     port registers +55.4 ps at SS; 76,548
                                     cells
detailed route           11:19       0 violations after 1 h 31 min (peak
                                     35.6 GB)
Vt step                  11:25       11 clock leaf buffers and 92 cells to
                                     SLVT, 5 to RVT; setup -34.6 ps before,
                                     +5.3 ps after at SS; port registers
                                     +36.1 ps
final stage, GDS         11:36
``make handoff``         11:40
sign-off                 11:59       SIGNOFF PASS, release bars
=======================  ==========  ===========================================

Times are UTC on the day of the run, which started at 08:01. The
stage results are the flow's own reports, and each equals run 035's.

Sign-off
========

``signoff run signoff/quendar_spe.toml -j 12 --release`` inside ``make
signoff`` took 19 minutes. 30 groups passed, and frozen, antenna, levels
and faults were not applicable (nothing frozen, no antenna rules in the
kit, no hardened block, no fault listed). Nothing is on
``signoff/pending``, so the release bars held nothing open. ``rebuilt``
passed 4 of 4 (the LEF and Liberty views built equal the committed
ones), and ``record`` passed 19 of 19: each of the 17 recorded figures
equals its value in ``runs/signoff.csv``. Of the 105 figures in
``report.json``, all but the RTL simulation's run time equal those of
run 035's release-bars run.

The main figures are below.

=================================  ===================================================
Figure                             Value
=================================  ===================================================
Setup slack, functional            +5.25 ps (SS), +154.3 ps (TT), +224.9 ps (FF)
Setup slack, shift                 +714.6 ps (SS)
Hold slack, both modes             +14.8 ps (SS), +11.6 ps (TT), +1.46 ps (FF)
Port registers off the mean        36.1 ps (bound 45.45 ps on core_clk)
Clock slew                         48.0 ps
Router violations, DRC violations  0, 0 (258 rules on 105 of the die's 522 windows)
Cells                              76,548 placed, 73,538 synthesized; utilization 53.3%
Wire                               838,387 um, 976,161 vias
Power                              110.0 mW (macros 75.7 mW)
Static drop                        VSS 10.1 mV (1.45%), VDD 8.58 mV (1.23%)
Mutants                            96.7% of 30, 85.0% of 20 in control logic
Coverage                           100% of lines, 100% of branches
Sweep of a full table              2,065 cycles
=================================  ===================================================

Hand-off views
==============

``make handoff`` wrote the views below (``build/handoff/SHA256SUMS``).

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
``quendar_spe.gds``                         ``b207f028e531193414a7b694a3b99be26501bafbb751ac002f5eaa564a240d4a``
``quendar_spe.v``                           ``560190fb8d9163879e465467e8e4aaf4791e37ee386fd494d27d7894b57a26ae``
``quendar_spe_physical.v``                  ``062d6914698f90a9f2bbe597b7d3bf343832d9c5a61d0e817101df5fd4dfd487``
``quendar_spe.spef``                        ``a7e718359037012ce09b1ec7bf9a9ab5c683a50a86f7159eba55893b2f44f8b4``
``quendar_spe.lef``                         ``94b483cdf71001385a0018d7f205fd4a196551e7bcae98f44f413a3e78212835``
``quendar_spe_SS.lib``                      ``bd5f65f53a881399b9b9f305b9e518b957cec6550b8226f19f1a0e88d60d4a2c``
``quendar_spe_TT.lib``                      ``f47a0853c81a4281b2dc92f4c5e89efcfa0c5b84db251cbbc3859ecc56984a55``
``quendar_spe_FF.lib``                      ``972e2780a269a9a1be44efe1c4640be6c105c4092346567bc85c409050d453c8``
==========================================  ================================================================

The project's scripts on the final database
===========================================

``make -k signoff-scripts`` ran after the sign-off run and ended at
12:30, every script passing with the figures of run 035:

* reset-xcheck: 8 control outputs known for 600 core cycles after
  reset;
* check-final: 0 failures;
* scan-shift: 16 chains, 8,645 flops, flushed in 1,294 cycles;
* power-loads: standard cells 38.07 mW at full load, 7.93 mW partial
  (20.8%), 4.35 mW idle (11.4%); totals with the stated SRAM figures
  82.1, 14.9 and 5.6 mW (estimates); full load draws the most;
* ir-loads and ir-margin: at 1.25 times full load VDD 12.48 mV (1.78%)
  and VSS 11.35 mV (1.62%) with the stated SRAM figures, and 1.53% and
  1.81% from sign-off's drop results;
* vt-share: SLVT 25.5% of 76,548 cells (limit 32%);
* check-mesh-link: 288 bits of two flops each, no logic but the reset
  gate.

The whole command took 4 h 29 min on 12 threads. No make error appears
in its log.
