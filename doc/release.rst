=======================
Quendar-SPE release 1.0
=======================

Release 1.0 of ``quendar_spe`` is the first hard block handed to chip
integration: one flat ASAP7 level with twelve fakeram macros and a
1.1 GHz core clock, placed 128 times on the chip. It consists of the
views that ``make handoff`` writes from a signed-off database, the
constraints of both modes and the integration notes.

The release is not yet signed off. Every figure below is run 027's (``make
signoff`` from a clean checkout of commit 3609e25), whose sign-off ended
in SIGNOFF FAIL with two hold misses open. The release takes the commit,
run and checksums of the first whole run that passes.


1 Release
=========

The state of the release is below.

==========================  ==============================================================
Item                        State
==========================  ==============================================================
Release commit              not yet fixed
Signed off by               no run yet
Latest whole run            run 027, commit 3609e25, ``make signoff NUM_CORES=12``
Verdict of run 027          SIGNOFF FAIL: 25 checks passed, ``slack`` and ``record`` open,
                            ``electrical`` failed on a stale pending row since removed
Tools                       OpenROAD 26Q2 and ORFS in ``/opt/orfs/flow``, the installed
                            ``signoff``
Flow since run 027          mesh link flops in columns beside their edges (run 028), not
                            yet routed
==========================  ==============================================================


2 Targets
=========

The targets of the specification are set against run 027's figures below.

==========================================  ==========================  ===============================  ======
Target                                      Limit                       Run 027                          State
==========================================  ==========================  ===============================  ======
Setup at SS, 5% OCV, 3% uncertainty         no violation                +5.4 ps (SS), +131.3 ps (TT),    met
                                                                        +205.7 ps (FF)
Hold at SS, TT and FF, 8 ps uncertainty     no violation                -7.65 ps at FF on 2 mesh link    open
                                                                        inputs, -1.46 ps at SS on one
                                                                        mesh scan path
Port registers near the mean arrival        5% of the period            32.2 ps (core_clk), 35.8 ps      met
                                                                        (mesh_clk) at SS
Clock pin slew at TT                        60 ps                       52.6 ps                          met
Slew and capacitance                        Liberty and SDC limits      no pin over a limit              met
Sweep of a full table, rated post spikes    at most 2,080 cycles        2,065 cycles                     met
Testbench on both netlists                  every run                   24 of 24                         met
Equivalence, final netlist                  proved                      proved                           met
SLVT share of cells                         at most 32%                 26.0%                            met
Utilization and aspect ratio                52%, 1.6:1                  52.0% at floorplan, 1.600:1      met
Routing                                     M1 to M7, no violation      0 violations                     met
DRC and LVS                                 no class beyond a stock     pass, DRC on 105 of the die's    met
                                            block's                     522 windows
Static IR drop at 1.25 times full load      at most 3% per rail         VDD 1.77%, VSS 2.33%             met
Idle and partial-load power                 at most 15% and 35%         12.4% and 21.9%                  met
Scan                                        16 chains, full scan        16 chains, 8,645 flops flushed   met
Grid layers                                 M8 and M9                   M7 stripes over the macros       open
==========================================  ==========================  ===============================  ======


3 Hand-off views
================

The views below were written by ``make handoff`` from run 027's final
database (``HANDOFF_RESULTS`` set to its results folder), and are listed
with their SHA-256 checksums. The GDS, the netlist without physical cells and the
SPEF are the flow's own ``6_final.gds``, ``6_final.v`` and
``6_final.spef`` of run 027, with the same checksums. The LEF and the
Liberty views are committed under ``handoff/``.

==========================  ================================================================
File                        SHA-256, run 027
==========================  ================================================================
``quendar_spe.gds``         ``d6cc69319b6cfb7b77d379b932ee1bcbcdb164f52e16057da34ebc675876e1b3``
``quendar_spe.v``           ``e5468acd901d1dd236390367f86ca62edd4094b8887701dbb72dd4f1a694b462``
``quendar_spe_physical.v``  ``c9de6582ded7012e71cf6f752089857b7bc57a885c394563bb7bc379e6bfa18f``
``quendar_spe.spef``        ``df5a6c941684e501fb0500aa5ad81b1cdd21c9eeed84e690cce3d702d3e152d3``
``quendar_spe.lef``         ``94b483cdf71001385a0018d7f205fd4a196551e7bcae98f44f413a3e78212835``
``quendar_spe_SS.lib``      ``ec1b530e29d033a215d4a7a6f6ee8189450d3e036b67331de2a9fa686c2bfdea``
``quendar_spe_TT.lib``      ``2deb9647d40ef8a5b92f5dd45ba06d554e10587b7601bdbf69fa3ad262495a3a``
``quendar_spe_FF.lib``      ``78a90f09fab4244f5d288f1757116e8c39e5f5e4bad144c9caad6b6c485d9fb1``
==========================  ================================================================

The constraints are those of the release commit (``constraints/``). The
power and drop figures of the integration notes rest on the stated SRAM
figures and are estimates.


4 Closed and open
=================

Every target but hold and the grid layers is met in run 027. The items
still open are below, each with its row in ``signoff/pending``.

===============  =====================================================================
Item             State
===============  =====================================================================
``slack``        Hold misses on the mesh link: -7.65 ps at FF on ``mesh_w_in[143]``
                 and ``mesh_w_in[141]``, -1.46 ps at SS on one scan path. The link
                 columns of run 028 change these paths and have not been routed.
``grid_layers``  M7 stripes over the macros, against the specification's grid on
                 M8 and M9.
``record``       ``runs/signoff.csv`` is written only by a run that passes.
===============  =====================================================================

A release needs a whole run from a clean checkout that ends in SIGNOFF
PASS, with ``make signoff``'s own scripts passing, and the views of that
run committed under ``handoff/``.
