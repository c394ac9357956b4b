======================================================================
Run 038: the mended ports without the register advance, not signed off
======================================================================

Run 038 carried run 037's tree-stage database through the global-route
stage of commit daad488 (register advance only for failing launch paths),
detailed routing, the Vt step, the final stage and ``make handoff``,
with ``NUM_CORES=12`` in a clone whose stage keys found synthesis to the
tree stage current. It is therefore not one command from a clean
checkout. Sign-off on its final database does not pass: one router
marker, hold at FF on mesh_clk and core_clk's port registers miss.

Stages
======

The figures below are the flow's own reports.

=======================  ==========  ==============================================
Stage                    Ended at    Result
=======================  ==========  ==============================================
global-route stage       06:28       setup -29.9 ps (core_clk), hold at FF +9.5 ps;
                                     port registers +60.4 ps (core_clk), -46.9 ps
                                     (mesh_clk) at SS; 78,615 cells, 10,816.9 um2
detailed route           08:36       one marker left after 64 iterations, 1 h 58
                                     min on 12 threads (peak 35.4 GB)
Vt step                  08:45       9 clock buffers swapped, 144 cells to SLVT,
                                     7 to RVT; setup +5.2 ps (core_clk) and
                                     +7.0 ps (mesh_clk) at SS; hold at FF +3.1 ps
                                     (core_clk), -0.9 ps (mesh_clk); port
                                     registers +61.5 ps (core_clk) at SS
final stage, GDS         09:00
=======================  ==========  ==============================================

Times are UTC.

Misses
======

The router's last report names one marker::

  violation type: Metal Spacing
    srcs: net:u_syn_array/bank_rdata\[312\] inst:u_syn_array/g_bank\[3\].u_syn_bank/u_macro
    bbox = (117.0590, 95.0760) - (117.0720, 95.0940) on Layer M2

The Vt step's clock leaf swaps left two leaves of core_clk over their
35 ps target, with no faster flavour left::

  eco_vt_clock: clknet_leaf_17_load_clk +52.5 ps left
  eco_vt_clock: clknet_2_2__leaf_bist_clk +61.5 ps left

The port register on the second leaf is ``u_mbist/busy``, which reaches
every ready output through ``bist_active``. The first carries the load
port's ``response_data[1][54..63]``. Hold at FF on mesh_clk reads
-0.9 ps after the step, against +10.5 ps at the global-route stage
estimates; the step also moved three mesh_clk leaves later (LVT to RVT)
to bring the link's port registers from -39.8 to -25.8 ps.

A repair needs routing on the routed database. A trial on a copy of the
fill database that removed the marked net's wires and ran the detailed
router again walked the whole block in its first iteration (20% in
6 min 33 s on six threads, 27.7 GB) and was stopped, as the routed
repair of ``flow/eco_route.tcl`` had done before.

Sign-off
========

``signoff run signoff/quendar_spe.toml -j 12`` on the final database
(29 min, before the hand-off's Liberty views existed) ended in SIGNOFF
FAIL: 25 groups passed (bench, gate-level simulation 24 of 24,
equivalence, LVS, DRC on its sample, grid, drop, power, electrical,
mutants, coverage among them), and five failed::

  fail rules/Metal_Spacing/M2: 1 in build/signoff/full/routing/violations.txt
  fail hold/func/FF: -0.000891 ns (at least 0), u_mesh_link/e2w_first[60]$_SDFF_PP0_/QN to u_mesh_link/e_out[62]$_SDFF_PP0_/SI
  fail port_skew/func/SS/core_clk: 0.06154 ns (at most 0.04545), u_mbist/busy$_SDFFE_PP0P_/CLK at 0.496, mean 0.4344; 12 of 522 port registers over
  fail slew/func/TT: 70.57 ps (at most 60), u_post_unit/load_done$_SDFF_PP0_/CLK; 1 of 9206 pins over

rebuilt failed because the committed views are release 1.0's and the
Liberty views were not yet written, and record because cell area
(10,817 um2), synthesized cells (76,402), timed endpoints (41,213) and
wire length (856,430 um) moved past 2% of release 1.0's figures. Setup
was +5.16 ps at SS and power 110.45 mW. The project's scripts were not
run on this database. Each miss stands in ``signoff/pending``.
