=========================================================================
Run 032: make signoff from a clean checkout with the new grid and columns
=========================================================================

``make signoff NUM_CORES=12`` runs once in a fresh clone of commit
67083ad, with an empty ``build/``, an empty ``HOME`` and
``FLOW_HOME=/opt/orfs/flow``. It is the first whole run that carries the
grid over the macros as via stacks (run 029), the mesh link flops in
their edge columns (run 028), the stages keyed on their inputs and the
hand-off views, with the platform's layer values for the estimates
(run 031). Nothing is done by hand between the steps.

Stages so far
=============

The stage figures are the flow's own reports (setup at SS, hold at FF):

=======================  ============  ==========================================
Stage                    Time          Result
=======================  ============  ==========================================
tree stage               23 min 36 s   setup +1.0 ps, hold +9.5 ps (core_clk),
                                       +10.0 ps (mesh_clk); 75,441 cells,
                                       810 clock buffers
global-route stage       39 min 24 s   setup -30.4 ps (core_clk), +4.9 ps
                                       (mesh_clk); hold -10.6 ps (core_clk),
                                       +10.1 ps (mesh_clk); mean arrivals at
                                       SS 510.5 and 429.9 ps; port registers
                                       +25.7 ps (core_clk) and -15.9 ps
                                       (mesh_clk) off the mean; 76,222 cells;
                                       0 overflow
=======================  ============  ==========================================

Global routing used 4.1% of M7, where the M7 stripes over the macros
stood before: the layer is left to the signals, and M6 carries the most
(36.6%).

The macro grids' vias in the floorplan database were listed from
``2_floorplan.odb``: each stack from an M4 rail is one cut on V4, V5 and
V6 and two cuts on V7 at a 114 nm pitch, so no via array of the grid
stands closer than the deck's V6 spacing.

Routed database
===============

Detailed routing ended with 0 violations after 2 h 6 min on twelve
threads (run 027: 1 h 55 min), peaking at 35.8 GB. The Vt step's own
report on the extracted database (``5_5_eco_vt.log``), before and after
its swaps:

=====================================  ===============  ===============  ===============
Figure                                 Global route     Routed, before   Routed, after
=====================================  ===============  ===============  ===============
Setup at SS, core_clk                  -30.4            -48.4            +5.4
Setup at SS, mesh_clk                  +4.9             +45.7            +45.7
Hold at SS, core_clk / mesh_clk        +10.9 / +32.1    -6.9 / +20.4     -6.9 / +20.4
Hold at FF, core_clk / mesh_clk        -10.6 / +10.1    -4.7 / +3.8      -4.7 / +3.8
Mean arrival SS, core_clk / mesh_clk   510.5 / 429.9    467.8 / 385.2    467.8 / 385.2
Port registers, core_clk / mesh_clk    +25.7 / -15.9    +22.3 / -18.1    +22.3 / -18.1
SLVT share of cells                    25.3%            25.3%            25.6%
=====================================  ===============  ===============  ===============

The Vt swaps bring setup from -48.4 to +5.4 ps. Both link directions'
port registers lie within sign-off's bound (45.5 and 50 ps) and the mesh
clock shows no hold miss in the flow's view; core_clk is short of hold
by 6.9 ps at SS and 4.7 ps at FF. The global-route stage again had the
mean arrivals late, by 42.7 ps (core_clk) and 44.7 ps (mesh_clk).

Sign-off
========

``signoff run signoff/quendar_spe.toml -j 12 --out build/signoff/full``
ended ``SIGNOFF FAIL``: 19 groups pass (among them grid 7 of 7, lvs,
clocks 22 of 22, placement, crossings, macros, mutants, parasitics,
corners); failed: gatesim, equiv, rtl, structure, power, ir,
electrical, rebuilt; open: slack, record.

* structure: ``scan_out[14]`` has two drivers in the final Verilog. The
  port's net is ``scan_out[14]14985`` (driven by ``wire15002``), and a
  repair buffer ``wire13688`` drives an internal net that kept the name
  ``scan_out[14]``; the Verilog writes that net under the port's name,
  so the two nets become one (``assign scan_out[14] =
  \scan_out[14]14985``). The mesh link columns put the scan-out flop far
  from its port, and the long-wire repair split the net.
* equiv: 2 of 8,661 registers differ from the synthesized netlist,
  ``u_mesh_link.w_out[143]`` and ``w_out[79]``; gatesim fails 11 of 12
  runs on ``mesh_w_out`` at cycle 83 (one bit of the 144-bit word), and
  power and ir stop since their workload run fails. The shorted net is
  the first suspect; the cause is not yet traced.
* rtl: 675 of 8,916 registers and 8 macro inputs differ from the RTL,
  with 23 RTL and 85 netlist registers unpaired; not yet read.
* electrical: slew over 320 ps on 3 pins at SS, worst
  ``u_load_port/stage_row[2]/D`` 323.7 ps.
* slack: setup met at every corner; hold misses by 7.35 ps at SS, 3.3 ps
  at TT and 4.47 ps at FF, worst ``scan_in[11]`` to
  ``u_load_port/request_wdata[96]/SI``, 2 of 19,038 endpoints at SS and
  1 at TT and FF, in both modes; no mesh link endpoint misses.
* rebuilt: the committed Liberty views are run 027's and differ from
  this database's, as expected; the LEF view is equal.

The grid check passes on the stacked grid over the macros (finding C4),
and the mesh link's port registers pass the clock check in both
directions (C5).

Cause of the function failures
==============================

The port ``scan_out[14]`` left its net in the tree stage (``4_cts.odb``:
the port on ``u_mesh_link/_0227_``, the net named ``scan_out[14]``
internal; ``3_place.odb`` had no such net). With that one net renamed in
a copy of the final database, and nothing else changed, ``signoff run
--only structure,equiv,gatesim`` on a configuration copy pointed at it
passed all three (structure 6 of 6, equiv 6 of 6, gatesim 24 of 24), and
``make scan-shift`` on it flushed all 16 chains, where the run's own
database failed chain 14. ``flow/port_net_names.tcl`` now renames such
nets after the tree, global-route, routed-repair and Vt stages, and
``check_floorplan.tcl`` fails on any left (``check-port-net-stray``,
seen to fail on a placed database spoiled by
``tests/cases/port_net_name.tcl``, and on run 032's final database).
``signoff run --only rtl`` on the same copy passed too (6 of 6), so the
rtl group's 675 registers also came from the joined net. ``signoff run
--only power,ir`` on the copy passed both: power 109.76 mW by sign-off's
rule (run 027: 109.4 mW), static drop at full load 1.11% on VDD and
1.43% on VSS, fed at the bump points (run 027, M7 stripes over the
macros: 1.41% and 1.87%), within the 2.4% at full load.

