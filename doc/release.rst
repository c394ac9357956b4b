=======================
Quendar-SPE release 1.0
=======================

Release 1.0 of ``quendar_spe`` is the first hard block handed to chip
integration: one flat ASAP7 level with twelve fakeram macros and a
1.1 GHz core clock, placed 128 times on the chip. It consists of the
views that ``make handoff`` writes from a signed-off database, the
constraints of both modes and the integration notes.

Release 1.0 is commit 37fea4e. Its database is that of run 036, ``make
signoff NUM_CORES=12 SIGNOFF_RUN_ARGS=--release`` from a clean checkout
of that commit, whose sign-off applied the release bars and ended in
``SIGNOFF PASS`` with every recorded figure equal to ``runs/signoff.csv``.
Later commits change only documents and run records.


1 Release
=========

The release is described below.

==========================  ==============================================================
Item                        State
==========================  ==============================================================
Release commit              37fea4e
Database                    run 036, ``make signoff`` from a clean checkout of 37fea4e
                            (record of run 036 in ``runs/``)
Verdict of run 036          SIGNOFF PASS under the release bars: 30 groups passed; frozen,
                            antenna, levels and faults not applicable; nothing held open;
                            record compared 17 figures, every one equal
Earlier runs                run 035 (clean checkout of 283f65f, which builds the same
                            database) signed off the same figures, and ``--release`` on
                            its database passed too
DRC beyond the sample       three more draws of 105 windows on run 035's GDS (equal to
                            run 036's but for timestamps), 0 violations
Tools                       OpenROAD 26Q2 and ORFS in ``/opt/orfs/flow``, the installed
                            ``signoff`` (1.6d)
==========================  ==============================================================


2 Targets
=========

The targets of the specification are set against run 036's figures
below (sign-off's report unless the row names a make target). Each
equals run 035's. This table is the project's one statement of the
figures that release 1.0 signed off.

========================================  ========================  ==================================================  =====
Target                                    Limit                     Run 036                                             State
========================================  ========================  ==================================================  =====
Setup at SS, 5% OCV, 3% uncertainty       no violation              +5.25 ps at SS (estimate, path ends at wd_in[141]   met
                                                                    of post bank 1), +154.3 ps at TT, +224.9 ps at FF;
                                                                    +714.6 ps at SS in shift
Hold at SS, TT and FF, 8 ps uncertainty   no violation              +14.8 ps (SS), +11.6 ps (TT), +1.46 ps (FF,         met
                                                                    between two flops), both modes; estimate at FF on
                                                                    paths at the macros
Port registers near the mean arrival      5% of the period (45.45   36.1 ps (core_clk, SS); the flow reads -21.0 ps on  met
                                          ps core, 50 ps mesh)      mesh_clk
Clock pin slew at TT                      60 ps                     48.0 ps                                             met
Slew and capacitance                      Liberty and SDC limits    no pin over a limit at any corner in either mode;   met
                                                                    worst 302.3 ps against 320 and 22.94 fF against
                                                                    23.04, both at FF
Sweep of a full table, rated post spikes  at most 2,080 cycles      2,065 cycles (bench_sweep_cycles)                   met
Testbench on both netlists                every run                 24 of 24 (12 runs on the synthesized and on the     met
                                                                    final netlist), BIST and the two BIST fault runs
                                                                    included
Equivalence, final netlist                proved                    proved against synthesis and RTL (scan_en = 0)      met
Synthesized cells                         about 50,000 (sign-off    73,538 by sign-off's count, 67,854 with buffers     met
                                          limit 150,000)            and ties aside; 76,548 placed
SLVT share of cells                       at most 32%               25.5% (the Vt step's count)                         met
Utilization and aspect ratio              52%, 1.6:1                52.0% at floorplan, 53.3% final; die 283.824 x      met
                                                                    177.390 um (1.600:1); every pin on its edge (make
                                                                    check-final)
Routing                                   M1 to M7, no violation    0 violations, 838,387 um of wire, 976,161 vias;     met
                                                                    routing 6 of 6 and LVS 7 of 7 checks
DRC                                       no class beyond a stock   0 violations of 258 rules on 105 of the die's 522   met
                                          block's                   windows; 69,438 markers in 20 rules that stock
                                                                    blocks break too
Grid layers                               M8 and M9, signals on M1  M8 and M9 straps, via stacks to the macro rails,    met
                                          to M7                     M5 to M7 pads only at the stacks; grid 7 of 7
Static IR drop                            at most 3% per rail at    sign-off's workload at the bump points: VSS 10.1    met
                                          1.25 times full load      mV (1.45%), VDD 8.58 mV (1.23%); 1.25 times full
                                                                    load with the stated SRAM figures: VDD 1.78%, VSS
                                                                    1.62% (make ir-loads); sign-off's scaled: 1.53%,
                                                                    1.81%
Idle and partial-load power               at most 15% and 35%       11.4% and 20.8% (standard cells 4.35, 7.93 and      met
                                                                    38.07 mW, make power-loads)
Total power at full load                  estimate                  82.1 mW with the stated SRAM figures (44 mW);       noted
                                                                    sign-off reads 110.0 mW with each macro's Liberty
                                                                    power (macros 75.7 mW)
Scan                                      16 chains, full scan      8,645 scan flops in 16 chains, all flushed on the   met
                                                                    final netlist in 1,294 cycles (make scan-shift)
Mutants                                   26 of 30, 14 of 20        29 of 30 and 17 of 20                               met
Coverage                                  90% of lines and          100% of lines and of branches, nothing excluded     met
                                          branches
========================================  ========================  ==================================================  =====

The power, drop and scan figures are those of ``make signoff``'s own
scripts on the same database (``make -k signoff-scripts``).

The fakeram macros were timed at every corner with their only Liberty
view, the typical one (0.70 V, 25 C), under a derate of 10% on their cell
delays. Their setup and hold times at SS and FF are therefore the typical
ones, and the figures of paths that end or start at a macro are estimates.
The worst setup path at SS ends at pin ``wd_in[141]`` of post bank 1
(``u_post_unit/g_bank[1].u_post_bank/u_macro``), against the 50 ps setup
time of the typical view. The worst hold path at FF runs between two flops
and rests on no macro view, while hold at FF on the paths from the macros'
``rd_out`` and on the BIST broadcasts into the macros rests on the typical
view.


3 Hand-off views
================

The views below were written by ``make handoff`` inside run 036 from its
final database, and are listed with their SHA-256 checksums. The GDS,
the netlist without physical cells and the SPEF are the flow's own
``6_final.gds``, ``6_final.v`` and ``6_final.spef`` of that run. The LEF
and the Liberty views are committed under ``handoff/``, and run 036's
``rebuilt`` check found them equal to the ones it built. The netlists,
the LEF and the Liberty views are byte-identical to run 035's. Run 035's
SPEF differs only in its ``*DATE`` line and its GDS only in the
timestamps of its library and structure records, so a rebuild from the
release commit gives other checksums for those two files.

==========================================  ================================================================
File                                        SHA-256, run 036
==========================================  ================================================================
``quendar_spe.gds``                         ``b207f028e531193414a7b694a3b99be26501bafbb751ac002f5eaa564a240d4a``
``quendar_spe.v``                           ``560190fb8d9163879e465467e8e4aaf4791e37ee386fd494d27d7894b57a26ae``
``quendar_spe_physical.v``                  ``062d6914698f90a9f2bbe597b7d3bf343832d9c5a61d0e817101df5fd4dfd487``
``quendar_spe.spef``                        ``a7e718359037012ce09b1ec7bf9a9ab5c683a50a86f7159eba55893b2f44f8b4``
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

Every target of the specification is met in run 036, sign-off passed
under the release bars, and ``signoff/pending`` is empty. What stays
open is the project's own, and none of it holds the release back:

=====================  ===============================================================
Item                   State
=====================  ===============================================================
Hold margin at FF      +1.46 ps inside the block on top of the 8 ps hold uncertainty,
                       with no margin kept for a flat analysis at the top level
                       (integration notes, open items)
Setup margin at SS     +5.25 ps, met only after the Vt swaps on the routed database
                       (-34.6 ps before them); design review finding C3
Global-route estimate  the global-route stage reads setup 10.5 ps optimistic with
                       the platform's layer values; design review finding C1
Mutants                survivors 25, 91, 93 and 106 of sign-off's draw (29 of 30 and
                       17 of 20 caught); 93 changes only a sweep's length, which the
                       specification allows; design review finding C8
DRC coverage           sign-off's sample and three more draws, 105 of 522 windows
                       each; their union was not counted
SRAM figures           power and drop with the macros rest on the stated SRAM figures
                       and are estimates, and setup and hold at the macros on their
                       typical view (section 2)
=====================  ===============================================================
