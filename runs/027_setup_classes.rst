===============================================================
Run 027: worst setup paths before the routed Vt swaps, by class
===============================================================

Run 027 met setup at SS (+5.4 ps) only after the Vt swaps on its routed
database. Before them the routed, extracted database read -54.2 ps with
361 failing core_clk endpoints, and the global-route stage ended at
-27.1 ps. This record sorts the worst paths of both databases by the unit
that launches them, the unit that captures them and the part of the path
that dominates, so that each class can be fixed where it starts.

Where it ran
============

``make setup-classes`` (``scripts/setup_classes.tcl``) ran on two threads
with ``SETUP_RESULTS`` set to run 027's results folder, once with the
default 20 endpoints per path group and once with 400. Both sessions load
the slow corner alone. The routed session reads ``5_3_fillcell.odb`` (the
routed database before the swaps) with ``5_5_eco_vt.spef``, the
extraction the swaps worked from, and reads the SDC as
``flow/eco_vt.tcl`` does: ``5_route_plain.sdc``, then
``quendar_spe_flow.sdc`` again on the extracted tree. The global-route
session reads ``5_1_grt.odb`` with ``5_1_grt.sdc``. The slow Liberty and
the layer RC of commit 3609e25 were given on make's command line
(``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``LAYER_PARASITICS_FILE``),
because the checkout's ``flow/config.mk`` and ``flow/parasitics.tcl``
carried later changes to both. The placement, fanout and clock-pin
figures quoted below come from further sessions on the same routed
database and extraction at the slow corner, and the FF figures from one
with the fast corner alone. Those sessions are not part of the script.

The global-route stage's parasitics cannot be had from ``route.guide``.
That file is written before the stage's hook repairs and balances, so
more than 1,000 pins of nets changed later have no route in it, and
``read_guides`` gives no parasitics in this OpenROAD (GRT-0008). The
database keeps each net's final guides, and the script turns them back
into route segments for ``estimate_parasitics -global_routing``. With
them the session read the stage's own worst slack to the tenth of a
picosecond. The routed session read -54.2 ps as the swap step's own
report did, and mesh_clk +106.4 ps against +108.5, because the SDC picks
the register that port budgets count from over the corners loaded, here
the slow corner alone.

The worst slack of each path group, from the two sessions:

==========  =================  ================
Group       Global route       Routed, no swaps
==========  =================  ================
core_clk    -27.1 ps           -54.2 ps
mesh_clk    +70.5 ps           +106.4 ps
reg_clk     +4,808.5 ps        +4,868.4 ps
path delay  +715.4 ps          +721.5 ps
==========  =================  ================

The SDC defines no generated clock, and the gated clocks stay in
core_clk's group. The script names the clock gates above each path's
launch and capture instead. reg_clk's worst paths are ``scan_en`` into
the register front end under its 6.36 ns bound, and the path-delay group
holds the front end's own crossings.

How a path is classed
=====================

Each path is split into its launch clock latency, the start's own delay,
the cell and net delays of the data path, the capture clock latency and
the constraint terms. The dominant part is the one furthest over its
allowance, as a share of the path's period:

==========================================================  =========
Part                                                        Allowance
==========================================================  =========
Macro clock to output, for a fakeram start                  20%
Wire, the sum of net delays                                 15%
Skew, launch latency above capture latency, less the CRPR   5%
credit, within one clock
Input or output budget                                      35%
==========================================================  =========

A path with no part over its allowance is classed as logic. The class is
the start unit, the end unit and that part, where a unit is the
top-level instance in the hierarchical name, ``quendar_spe`` for a cell
of the top module, and a port by its bus name.

Classes
=======

The worst 20 endpoints of each group in the routed database fall into
six classes. The excerpt of the script's report below gives wire, skew
and cells as means over each class::

  start unit         end unit           part   paths failing    worst   wire   skew cells  groups
  u_sweep_seq        u_post_unit        skew      20      20    -54.2  107.5  -79.4  15.0  core_clk
  u_mesh_link        port:mesh_e_out    budget     5       0    106.4   55.4  -16.0   4.8  mesh_clk
  u_mesh_reset_sync  u_mesh_link        wire      14       0    111.8  240.7  -64.6   9.4  mesh_clk
  port:mesh_e_in     u_mesh_link        budget     1       0    139.7  125.8  -34.1   3.0  mesh_clk
  u_reg_port         u_reg_port         logic     20       0    721.5    0.9    0.0   4.0  path delay
  port:scan_en       u_reg_port         logic     20       0   4868.4   87.9 -346.1   4.0  reg_clk

The core_clk list is one class because 308 of the 361 failing endpoints
are launched by a single flop. The 400-endpoint runs cover every failing
endpoint at both stages. The failing classes of either stage are below.
Each cell gives the failing endpoints and the worst slack in ps, and
where the dominant part differs between the stages both are given,
global route first.

=====================================  ============  ==============  ==============
Start unit to end unit                 Part          Global route    Routed
=====================================  ============  ==============  ==============
``u_sweep_seq`` to ``u_post_unit``     skew          52, -17.2       308, -54.2
``u_mbist`` to ``u_syn_array``         logic         5, -27.1        4, -24.3
``u_sweep_seq`` to ``u_load_port``     skew          0, +2.7         6, -18.4
``u_load_port`` to ``u_load_port``     skew          0, +0.1         27, -13.6
``nc_pre_valid`` to ``u_pre_unit``     skew          0, +1.5         2, -9.1
``quendar_spe`` to ``u_post_unit``     skew          0, +0.9         2, -7.5
``u_mbist`` to ``u_post_unit``         logic, wire   0, +1.0         11, -5.6
``quendar_spe`` to ``quendar_spe``     logic, skew   0, +8.0         1, -2.2
``u_regs`` to ``u_post_unit``          skew          1, -1.9         0 (1)
=====================================  ============  ==============  ==============

(1) Not among the 400 worst endpoints, the last of which read +3.2 ps
(+15.6 ps at the global route).

Sweep strobe into the post banks
--------------------------------

``u_sweep_seq/post_read_valid`` launches 291 failing paths into the post
banks' ``wd_in`` pins and 17 into post-unit flops. Three things add up on
it. Its clock comes from leaf 26 of ``sweep_clk`` at 502.3 ps, while the
post banks' clock pins, on ``post_clk`` through ``clkbuf_macro_1`` and
``_2``, arrive at 427.1 and 419.3 ps as capture clocks. The two branches
part below ``clkbuf_1_1__f_core_clk``, so the CRPR credit is 19.9 ps of
the 82.9 ps. The flop stands in the sequencer's area at x = 47 um, and
its first real load (``u_sweep_seq/_4585_``) at x = 113.5 um, so Q
reaches it through ``rebuffer14349`` and a BUFx6f (``wire14285``, 19.5 fF)
102 ps later. In the post unit the strobe feeds the write-grant logic
(``write_want`` in ``spe_post_unit.sv`` holds ``!sweep_use``), whose
one-hot result selects one entry's 256 bits onto the write bus shared by
both banks. The select buffers drive 37, 32 and 47 loads, and the bus
bit then runs from x = 121 um to bank 1's collar at x = 181 um. The worst
path::

  502.27 ^ u_sweep_seq/post_read_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  647.23 ^ u_sweep_seq/wire14285/Y (BUFx6f_ASAP7_75t_R)
  963.10 v u_post_unit/_13962_/Y (NAND2x1_ASAP7_75t_SL)
 1036.05 v u_post_unit/place9363/Y (BUFx3_ASAP7_75t_L)           37 loads
 1217.53 ^ u_post_unit/place9080/Y (BUFx2_ASAP7_75t_L)           21.3 fF
 1325.15 ^ u_post_unit/g_bank[1].u_post_bank/u_macro/wd_in[18] (fakeram7_64x256)
 1328.33 ^ u_post_unit/g_bank[1].u_post_bank/u_macro/clk (fakeram7_64x256)
   -54.22   slack (VIOLATED)

The same endpoint read -5.7 ps at the global route. Routing took
26.2 ps more in wire (70.0 to 96.2 ps) and 27.1 ps more in cells (699.5
to 726.6 ps), while the skew fell from 90.4 to 82.9 ps.

BIST broadcasts
---------------

``u_mbist/bist_wbit`` drives the write data of all eight synapse collars
through ``hold14475``, an HB4xp67 put in by hold repair at the flop's
output net, where it serves both the next scan flop's SI
(``g_lane[3].u_lane/coef_s3[0][7]``) and the BIST path. It takes 202 ps
at SS. In bank 4's collar the AND2 after it drives 40 loads and a BUFx5
59. At FF
the cell takes 80.0 ps, and hold through it reads +60.4 ps at the SI and
+69.2 ps at the macros, so the macros need about 11 ps of it. They need
any because the synapse banks' clock pins arrive at 491.2 to 571.6 ps
(late, SS) against 470.0 ps at the BIST flop. ``bist_run`` into the post
banks has the same pattern (``u_mbist/hold14476``, 134 ps at SS, 46.2 ps
at FF with +31.3 ps of hold through it) and then a BUFx6f
(``place9986``) driving 113 loads and 72.5 fF, which takes 114.5 ps and
leaves 142.9 ps to the AO21 after it.

Load port and the other skew classes
------------------------------------

``u_load_port/request_pre`` stands among the port registers at
y = 152 um on the ungated branch, and reaches the ``response_data`` flops
under ``u_load_clock_gate`` through ``wire14083`` (BUFx16f, 30 loads) at
y = 92 um. The class averages 176 ps of wire and 84 ps of skew with no
CRPR credit.
``history_valid[0][1]`` (sweep to load port), ``nc_pre_valid`` (whose
budget counts from a ``sweep_clk`` register), ``clear_active`` at
x = 42 um into the post banks, and the epoch flops into ``post_wait`` all
launch from a later leaf than they capture on, by 46 to 89 ps. These
classes met at the global route, and their worst slack fell by 8 to
21 ps in routing.

Mesh link
---------

Every mesh_clk path meets setup with at least 106 ps. The worst reset path
ends 12 um from its start and runs 633 um. It leaves
``u_mesh_reset_sync`` at the west edge, passes buffers at x = 80, 170
and 268 um to the link's NOR2 at x = 273 um, and comes back across the
die with the middle stage to ``w_out[78]`` at x = 3 um. The port classes come
from link flops 104 to 205 um from their edge, which run 028 has since
moved into the edge columns.

What was not checked
====================

* Setup at the TT and FF corners, and either database in the shift mode.
* Hold was read only where quoted above, at FF in a session with the
  fast corner alone.
* The allowances are a choice of this record, and many skew-class paths
  also carry 100 to 180 ps of wire. The per-path table in the script's
  report gives every part.
* The segments rebuilt from the guides were compared on this database
  alone, where they gave the stage's slack at all three clocks.
