=======================
Quendar-SPE release 1.0
=======================

Release 1.0 of ``quendar_spe`` is the first hard block handed to chip
integration: one flat ASAP7 level with twelve fakeram macros and a
1.1 GHz core clock, placed 128 times on the chip. It consists of the
views that ``make handoff`` writes from a signed-off database, the
constraints of both modes and the integration notes.

The release is not yet made. Its database is that of run 035 (``make
signoff NUM_CORES=12 SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit 283f65f), whose sign-off ended in ``SIGNOFF PASS``, and
``signoff run signoff/quendar_spe.toml --release`` on that database
ended in ``SIGNOFF PASS`` too (the record of run 035's release bars in
``runs/``). One step remains: a whole ``make signoff`` from a clean
checkout of the release commit whose figures match ``runs/signoff.csv``
within sign-off's record tolerance.


1 Release
=========

The state of the release is below.

==========================  ==============================================================
Item                        State
==========================  ==============================================================
Release commit              not yet fixed
Database                    run 035, ``make signoff`` from a clean checkout of 283f65f
Verdict of run 035          SIGNOFF PASS: 29 groups passed; frozen, antenna, levels, faults
                            and record not applicable (record written with ``--record``)
``--release`` run           SIGNOFF PASS on run 035's database: 30 groups passed, frozen,
                            antenna, levels and faults not applicable, nothing held open;
                            record compared 17 figures, every one equal
Tools                       OpenROAD 26Q2 and ORFS in ``/opt/orfs/flow``, the installed
                            ``signoff``
==========================  ==============================================================


2 Targets
=========

The targets of the specification are set against run 035's figures
below (sign-off's report unless named).

==========================================  ==========================  ===============================  ======
Target                                      Limit                       Run 035                          State
==========================================  ==========================  ===============================  ======
Setup at SS, 5% OCV, 3% uncertainty         no violation                +5.25 ps (SS), +154.3 ps (TT),   met
                                                                        +224.9 ps (FF)
Hold at SS, TT and FF, 8 ps uncertainty     no violation                +14.8 ps (SS), +11.6 ps (TT),    met
                                                                        +1.46 ps (FF), both modes
Port registers near the mean arrival        5% of the period            36.1 ps (core_clk, SS)           met
Clock pin slew at TT                        60 ps                       48.0 ps                          met
Slew and capacitance                        Liberty and SDC limits      no pin over a limit              met
Sweep of a full table, rated post spikes    at most 2,080 cycles        2,065 cycles                     met
Testbench on both netlists                  every run                   24 of 24                         met
Equivalence, final netlist                  proved                      proved                           met
SLVT share of cells                         at most 32%                 25.5%                            met
Utilization and aspect ratio                52%, 1.6:1                  52.0% at floorplan, 1.600:1      met
Routing                                     M1 to M7, no violation      0 violations                     met
DRC and LVS                                 no class beyond a stock     pass, DRC on 105 of the die's    met
                                            block's                     522 windows
Grid layers                                 M8 and M9, signals on M1    M8 and M9 straps, via stacks to  met
                                            to M7                       the macro rails
Static IR drop at 1.25 times full load      at most 3% per rail         VDD 1.78%, VSS 1.62% (stated     met
                                                                        SRAM figures); sign-off's
                                                                        scaled: 1.53%, 1.81%
Idle and partial-load power                 at most 15% and 35%         11.4% and 20.8%                  met
Scan                                        16 chains, full scan        16 chains, 8,645 flops flushed   met
==========================================  ==========================  ===============================  ======

The power, drop and scan figures are those of ``make signoff``'s own
scripts on the same database (``make -k signoff-scripts``).


3 Hand-off views
================

The views below were written by ``make handoff`` inside run 035 from its
final database, and are listed with their SHA-256 checksums. The GDS,
the netlist without physical cells and the SPEF are the flow's own
``6_final.gds``, ``6_final.v`` and ``6_final.spef`` of that run. The LEF
and the Liberty views are committed under ``handoff/``, and run 035's
``rebuilt`` check found them equal to the ones it built.

==========================================  ================================================================
File                                        SHA-256, run 035
==========================================  ================================================================
``quendar_spe.gds``                         ``55c69c34170c1cd5c7200162d1e2e188ca98c64ece2997d36a4154c01e2c93a5``
``quendar_spe.v``                           ``560190fb8d9163879e465467e8e4aaf4791e37ee386fd494d27d7894b57a26ae``
``quendar_spe_physical.v``                  ``062d6914698f90a9f2bbe597b7d3bf343832d9c5a61d0e817101df5fd4dfd487``
``quendar_spe.spef``                        ``aa8b04cf80fd3a64d2b0afe21a6162f054746180cf5b2d86c782e7ba8bb00577``
``quendar_spe.lef``                         ``94b483cdf71001385a0018d7f205fd4a196551e7bcae98f44f413a3e78212835``
``quendar_spe_SS.lib``                      ``bd5f65f53a881399b9b9f305b9e518b957cec6550b8226f19f1a0e88d60d4a2c``
``quendar_spe_TT.lib``                      ``f47a0853c81a4281b2dc92f4c5e89efcfa0c5b84db251cbbc3859ecc56984a55``
``quendar_spe_FF.lib``                      ``972e2780a269a9a1be44efe1c4640be6c105c4092346567bc85c409050d453c8``
``constraints/quendar_spe_common.sdc``      ``2a5fb37b36fecc0be50811d086ced17638df827c2e12f70519cb8c29b35da85e``
``constraints/quendar_spe_func.sdc``        ``af10fee13119f0c449b97cee9b9bb6e39749dbb3deddbe66e4f6d26ccd8a853e``
``constraints/quendar_spe_shift.sdc``       ``5be7f018d7d35089f96f51391a40eb87fa20240d4585d43398fafea7361aaa8e``
==========================================  ================================================================

The constraints are those of the release commit (``constraints/``). The
power and drop figures of the integration notes rest on the stated SRAM
figures and are estimates.


4 Closed and open
=================

Every target of the specification is met in run 035, and
``signoff/pending`` is empty. What is open before the release is below.

=====================  ===============================================================
Item                   State
=====================  ===============================================================
Release run            The release commit is not fixed, and no whole run from a clean
                       checkout of it has been recorded.
=====================  ===============================================================

The design review's closure findings C1 (the global-route estimates do
not predict the routed data paths), C3 (setup holds only after the Vt
swaps) and C8 (mutant 93 survives, argued in the README) stay open and
do not hold the release back.
