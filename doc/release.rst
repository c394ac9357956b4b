=======================
Quendar-SPE release 1.1
=======================

Release 1.1 of ``quendar_spe`` replaces release 1.0 at chip integration.
It is the same hard block, one flat ASAP7 level with twelve fakeram
macros and a 1.1 GHz core clock placed 128 times on the chip, on the
same outline and pins. Its RTL mends five defects at the ports that
release 1.0 carries (section 4). The release consists of the views that
``make handoff`` writes from a signed-off database, the constraints of
both modes and the integration notes.

Release 1.1 is commit 2d27f9e. Its database is that of run 041 (record
in ``runs/``), made by ``make layout NUM_CORES=12`` and ``make handoff
NUM_CORES=12`` in one clone on an empty build folder as the flow's last
commits came in. Each stage ran at the last commit that changed its
inputs, and under the release commit ``make layout NUM_CORES=12`` on
that build folder finds every stage current. The release commit adds
run 041's views under ``handoff/`` and the sign-off record. The commits
after it change documents, run records and, in commit 87bad8a, the test
inputs of the bench's ``reset_core`` run (``tests/cases/``): the RTL,
constraints, flow and views are those of the release commit.

Release 1.0 (commit 37fea4e, run 036) carries the five defects, and
release 1.1 replaces it.


1 Release
=========

The release is described below.

==========================  ==============================================================
Item                        State
==========================  ==============================================================
Release commit              2d27f9e
Database                    run 041, ``make layout`` and ``make handoff`` on an empty build
                            folder, every stage current under 2d27f9e
Record                      ``signoff run --record`` on run 041's database wrote
                            ``runs/signoff.csv``
Verdict                     ``signoff run --release`` on the same database with the views
                            of 2d27f9e: SIGNOFF PASS, 30 groups passed; frozen, antenna,
                            levels and faults not applicable; nothing held open; record
                            compared 17 figures, every one equal
Project scripts             ``make -k signoff-scripts`` on the same database: reset-xcheck,
                            check-final, scan-shift, power-loads, ir-margin, vt-share and
                            check-mesh-link all pass
DRC beyond the sample       not run on run 041's GDS (release 1.0: three more draws of 105
                            windows on run 035's GDS, 0 violations)
Tools                       OpenROAD 26Q2 and ORFS in ``/opt/orfs/flow``, the installed
                            ``signoff`` (1.6d)
==========================  ==============================================================


2 Targets
=========

The targets of the specification are set against run 041's figures
below (sign-off's ``--release`` report unless the row names a make
target). This table is the project's one statement of the figures that
release 1.1 signed off.

========================================  ========================  ==================================================  =====
Target                                    Limit                     Run 041                                             State
========================================  ========================  ==================================================  =====
Setup at SS, 5% OCV, 3% uncertainty       no violation              +2.30 ps at SS (estimate, path ends at wd_in[212]   met
                                                                    of post bank 0), +155.9 ps at TT, +201.9 ps at FF;
                                                                    +710.0 ps at SS in shift
Hold at SS, TT and FF, 8 ps uncertainty   no violation              +17.0 ps (SS), +9.65 ps (TT), +0.94 ps (FF, from    met
                                                                    nc_pre_axon[3] to a flop), both modes; estimate at
                                                                    FF on paths at the macros
Port registers near the mean arrival      5% of the period (45.45   32.3 ps (core_clk, FF; 28.7 ps at SS), 28.7 ps      met
                                          ps core, 50 ps mesh)      (mesh_clk, FF)
Clock pin slew at TT                      60 ps                     53.1 ps                                             met
Slew and capacitance                      Liberty and SDC limits    no pin over a limit at any corner in either mode;   met
                                                                    worst 298.8 ps at SS against 320 and 21.18 fF at
                                                                    FF against 23.04; every port buffered
Sweep of a full table, rated post spikes  at most 2,080 cycles      2,065 cycles (bench_sweep_cycles)                   met
Testbench on both netlists                every run                 24 of 24 (12 runs on the synthesized and on the     met
                                                                    final netlist), BIST and the two BIST fault runs
                                                                    included
Equivalence, final netlist                proved                    proved against synthesis and RTL (scan_en = 0)      met
Synthesized cells                         about 50,000 (sign-off    76,706 by sign-off's count, 70,766 with buffers     met
                                          limit 150,000)            and ties aside; 79,532 placed
SLVT share of cells                       at most 32%               24.9% (the Vt step's count)                         met
Utilization and aspect ratio              52%, 1.6:1                54.1% final, fill aside; die 283.824 x 177.390 um   met
                                                                    (1.600:1); every pin on its edge (make
                                                                    check-final)
Routing                                   M1 to M7, no violation    0 violations, 853,058 um of wire, 1,007,969 vias;   met
                                                                    routing 6 of 6 and LVS 7 of 7 checks
DRC                                       no class beyond a stock   0 violations of 258 rules on 105 of the die's 522   met
                                          block's                   windows; 67,937 markers in 20 rules that stock
                                                                    blocks break too
Grid layers                               M8 and M9, signals on M1  M8 and M9 straps, via stacks to the macro rails,    met
                                          to M7                     M5 to M7 pads only at the stacks; grid 7 of 7
Static IR drop                            at most 3% per rail at    sign-off's workload at the bump points: VSS 11.1    met
                                          1.25 times full load      mV (1.59%), VDD 8.66 mV (1.24%); 1.25 times full
                                                                    load with the stated SRAM figures: VDD 1.98%, VSS
                                                                    2.02% (make ir-loads); sign-off's scaled: 1.55%,
                                                                    1.99%
Idle and partial-load power               at most 15% and 35%       10.5% and 20.7% (standard cells 4.10, 8.08 and      met
                                                                    39.02 mW, make power-loads)
Total power at full load                  estimate                  83.0 mW with the stated SRAM figures (44 mW);       noted
                                                                    sign-off reads 110.7 mW with each macro's Liberty
                                                                    power (macros 75.8 mW)
Scan                                      16 chains, full scan      9,210 scan flops in 16 chains, all flushed on the   met
                                                                    final netlist in 1,382 cycles (make scan-shift)
Mutants                                   26 of 30, 14 of 20        29 of 30 and 17 of 20                               met
Coverage                                  90% of lines and          100% of lines and of branches, nothing excluded     met
                                          branches
========================================  ========================  ==================================================  =====

The power, drop and scan figures are those of ``make -k signoff-scripts``
on the same database.

The fakeram macros were timed at every corner with their only Liberty
view, the typical one (0.70 V, 25 C), under a derate of 10% on their cell
delays. Their setup and hold times at SS and FF are therefore the typical
ones, and the figures of paths that end or start at a macro are
estimates. The worst setup path at SS ends at pin
``wd_in[212]`` of post bank 0 (``u_post_unit/g_bank[0].u_post_bank/u_macro``),
against the 50 ps setup time of the typical view. The worst hold path at
FF runs from the input ``nc_pre_axon[3]`` to a flop and rests on no macro
view, while hold at FF on the paths from the macros' ``rd_out`` and on
the BIST broadcasts into the macros rests on the typical view.


3 Hand-off views
================

The views below were written by ``make handoff`` in run 041 from its
final database, and are listed with their SHA-256 checksums. The GDS,
the netlist without physical cells and the SPEF are the flow's own
``6_final.gds``, ``6_final.v`` and ``6_final.spef`` of that run. The LEF
and the Liberty views are committed under ``handoff/``, and the
``rebuilt`` check of the release run found them equal to the ones built.
The LEF equals release 1.0's, and the Liberty views differ from release
1.0's. The SPEF carries a ``*DATE`` line and the GDS timestamps in its
library and structure records, so a rebuild gives other checksums for
those two files.

==========================================  ================================================================
File                                        SHA-256, run 041
==========================================  ================================================================
``quendar_spe.gds``                         ``a9627ae7bc84f757a9256f7bc3f3a8c39d56e7a5d188eb9f1f36646ea577b975``
``quendar_spe.v``                           ``5ee58832f9530194808ee71826b7a503f0538ef018da1946ae62769c3d65fc24``
``quendar_spe_physical.v``                  ``dc3de21d4230514ac03d885175e8ea023c4ddf9ee5dcf8eb34abc1686a66f20a``
``quendar_spe.spef``                        ``f7c71a6dd93ad7bd1e7e03c87e3f4cda16c296e5bd1eb14fef460acd0631df1f``
``quendar_spe.lef``                         ``94b483cdf71001385a0018d7f205fd4a196551e7bcae98f44f413a3e78212835``
``quendar_spe_SS.lib``                      ``e4d5c60f726c2ecd6e3a25be9384204e097883a125b6bdba8f7622d9647533fd``
``quendar_spe_TT.lib``                      ``c6779973e3e92eac3bac27eca29f59a307060da80fdee816e773910f98b4f2be``
``quendar_spe_FF.lib``                      ``d006cdab6f89d386163c97d392b31dcccfbf3175fa85a39278eaf0b9382a5875``
``constraints/quendar_spe_common.sdc``      ``2a5fb37b36fecc0be50811d086ced17638df827c2e12f70519cb8c29b35da85e``
``constraints/quendar_spe_func.sdc``        ``af10fee13119f0c449b97cee9b9bb6e39749dbb3deddbe66e4f6d26ccd8a853e``
``constraints/quendar_spe_shift.sdc``       ``5be7f018d7d35089f96f51391a40eb87fa20240d4585d43398fafea7361aaa8e``
==========================================  ================================================================

The constraints are those of the release commit (``constraints/``),
unchanged since release 1.0. The power and drop figures of the
integration notes rest on the stated SRAM figures and are estimates.


4 Changes from release 1.0
==========================

The RTL mends the five defects below, each with a run of the testbench
that fails without it (design review, section 5).

=====  ==========================================================  =====================
No.    Defect of release 1.0 and its mend                          Testbench run
=====  ==========================================================  =====================
P1     A load read held behind two open reads hung the sweep       ``held_reads``
       and the memory test when the host took responses only
       outside sweeps. Reads are now counted from their
       acceptance, and no request is accepted while two are
       open.
P2     Under the rated post stream the post port stalled in the    ``scrub_stream``
       scrub. Spikes now take turns with the scrub's
       operations, in a queue of 104.
P3     A full table of one-word rows beside empty rows swept in    ``sparse``
       up to 2,099 cycles. A row queue of 16 entries with the
       fetch bound at 14 keeps it within 2,080.
P4     A CONTROL write that starts the memory test closed the      ``bist_start``
       ports one edge after it executed. The registered start
       now joins ``bist_active``.
P5     A backlog of spikes on one post word never drained under    ``backlog``
       the rated stream. Spikes on one word are now applied one
       every two cycles, with the new trace forwarded.
=====  ==========================================================  =====================

The flow's changes between the two releases are recorded in runs 037
to 041. Among them, the global-route stage now holds the tree's buffers
in place after its balance, buffers every data port still joined to
logic, and splits the far loads of nets of 16 loads or more that its
estimates put over 224 ps. The Vt step swaps the leaf buffers of port
registers from 30 ps off their clock's mean arrival (35 ps before), and
names each port's net after its port before the netlist is written.


5 Closed and open
=================

Every target of the specification is met in run 041, sign-off passed
under the release bars, and ``signoff/pending`` is empty. What stays
open is the project's own, and none of it holds the release back:

=====================  ===============================================================
Item                   State
=====================  ===============================================================
Hold margin at FF      +0.94 ps inside the block on top of the 8 ps hold uncertainty,
                       on an input path whose two cells are already RVT, with no
                       margin kept for a flat analysis at the top level (integration
                       notes, open items)
Setup margin at SS     +2.30 ps, met only after the Vt swaps on the routed database
                       (-61.4 ps before them by the flow's own extraction); design
                       review finding C3
Global-route estimate  slew on nets of many loads reads low at global route
                       (u_post_unit/net10041: 245.3 ps against 313 to 335 ps routed,
                       run 040), which the far-load split covers with its own margin;
                       setup read 10.5 ps optimistic with the platform's layer values
                       (run 033); design review finding C1
Mutants                survivors 25, 91, 93 and 106 of sign-off's draw (29 of 30 and
                       17 of 20 caught); 93 changes only a sweep's length, which the
                       specification allows; design review finding C8
DRC coverage           sign-off's sample of 105 of 522 windows on run 041's GDS; three
                       more draws ran on release 1.0's GDS only
SRAM figures           power and drop with the macros rest on the stated SRAM figures
                       and are estimates, and setup and hold at the macros on their
                       typical view (section 2)
=====================  ===============================================================
