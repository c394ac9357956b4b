=========================================================
Run 035: make signoff from a clean checkout of 283f65f
=========================================================

A fresh clone of commit fb89c7e with an empty ``build/``, an empty
``HOME`` and ``FLOW_HOME=/opt/orfs/flow`` ran ``make place NUM_CORES=12``
(synthesis, floorplan, placement). A first ``make signoff`` then
started the tree stage; commit 1b579af (the clock leaf swaps of the Vt
step) was pulled while it ran, and it was stopped in the tree stage so
that the run could record its figures. The clone pulled 1a05c0b
(``SIGNOFF_RUN_ARGS``) and ran::

  make signoff NUM_CORES=12 SIGNOFF_RUN_ARGS=--record

During its global-route stage the clone pulled 2e1c23a (run 034's views
under ``handoff/``) and 283f65f (the pending rows of ``rebuilt`` and
``record`` removed), which change no stage's input. None of the pulled
commits changes an input of synthesis, floorplan or placement (their
stage keys stayed as recorded), and the tree stage ran again from its
start, so the run equals one from a clean checkout of 283f65f.

Synthesis, floorplan, placement and tree-stage databases are
byte-identical to run 033's. From the global-route stage on, the
databases differ from run 033's in the order of a few records (the
global-route stage's SDC lists the fakeram derates in another order;
892 bytes of the routed database differ, its size the same), and every
figure read below equals run 033's and run 034's; the netlists and the
three Liberty views are byte-identical to run 034's, the GDS and the
SPEF are not.

Stages
======

=======================  ==========  ===========================================
Stage                    Ended at    Result
=======================  ==========  ===========================================
synthesis                01:39       as run 033
floorplan                01:44
placement                02:03
tree stage               02:41       setup +1.0 ps; 75,448 cells, 810 clock
                                     buffers, 5 hold buffers (as run 033)
global-route stage       03:36       setup -24.1 ps (core_clk), +23.4 ps
                                     (mesh_clk); hold at FF +1.5 / +8.2 ps;
                                     port registers +55.4 ps at SS; 76,548
                                     cells (as run 033)
detailed route           05:26       0 violations after 1 h 49 min (peak
                                     35.8 GB)
Vt step                  05:34       11 clock leaf buffers and 92 cells to
                                     SLVT, 5 to RVT; setup +5.3 ps at SS,
                                     port registers +36.1 ps (as run 034)
final stage, GDS         05:52
``make handoff``         06:00
=======================  ==========  ===========================================

Times are UTC on the day of the run; the tree stage ran from 02:16.

Sign-off
========

``signoff run signoff/quendar_spe.toml -j 12 --record`` inside ``make
signoff`` ended in ``SIGNOFF PASS``: 29 groups passed, and frozen,
antenna, levels, faults and record were not applicable (nothing frozen,
no antenna rules in the kit, no hardened block, no fault listed; with
``--record`` the run wrote its 17 figures to ``runs/signoff.csv`` and
compared none). ``rebuilt`` passed 4 of 4: the LEF and the three Liberty
views that it built are byte-identical to those committed from run 034.
``lock`` compared the project's limits with the locked ones (2 of 2).

Main figures (``report.json``; every one equals run 034's):

=================================  ===================================================
Figure                             Value
=================================  ===================================================
Setup slack, functional            +5.25 ps (SS), +154.3 ps (TT), +224.9 ps (FF)
Setup slack, shift                 +714.6 ps (SS)
Hold slack, both modes             +14.8 ps (SS), +11.6 ps (TT), +1.46 ps (FF)
Port registers off the mean        36.1 ps (bound 45.45 ps on core_clk)
Clock slew                         48.0 ps
Slew, capacitance                  no pin over; worst 302.3 ps (FF) and 22.94 fF (FF)
Router violations, DRC violations  0, 0 (258 rules on 105 of the die's 522 windows)
Cells                              76,548 placed, 73,538 synthesized; utilization 53.3%
Wire                               838,387 um, 976,161 vias
Power                              110.0 mW (macros 75.7 mW)
Static drop                        VSS 10.1 mV (1.45%), VDD 8.58 mV (1.23%)
Mutants                            96.7% of 30, 85.0% of 20 in control logic
Sweep of a full table              2,065 cycles
=================================  ===================================================

The worst path of each clock, mode, corner and check is in
``runs/035_worst_paths.rst`` (``make path-excerpts`` on this run's
sign-off folder).

The project's scripts on the final database
===========================================

``make -k signoff-scripts`` after the sign-off run:

* reset-xcheck: pass, 8 control outputs known for 600 core cycles after
  reset;
* check-final: 0 failures (outline, utilization, pin sides, scan, layers,
  macro stacks, port nets);
* scan-shift: 16 chains, 8,645 flops, flushed in 1,294 cycles;
* power-loads: standard cells 38.07 mW at full load, 7.93 mW partial
  (20.8%), 4.35 mW idle (11.4%); totals with the stated SRAM figures
  82.1, 14.9 and 5.6 mW (estimates);
* ir-loads and ir-margin: at 1.25 times full load VDD 12.48 mV (1.78%)
  and VSS 11.35 mV (1.62%) with the stated SRAM figures, and 1.53% and
  1.81% from sign-off's drop results;
* vt-share: SLVT 25.5% (limit 32%);
* check-mesh-link: 288 bits of two flops each, no logic but the reset
  gate.

Every figure equals run 034's (``doc/power.rst``). No make error
appears in the log after the restart (the first attempt's tree stage
ended as "Terminated" when it was stopped).
