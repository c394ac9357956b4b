=====================================
Quendar-SPE power and static IR drop
=====================================

Quendar-SPE is measured at three loads, each from a testbench run on the
final netlist. The standard cells take their power from the activity of
every pin in that run, with the extracted parasitics, at the typical
corner. The twelve SRAM macros have no characterised power view, so they
are counted at the figures that the design specification states for the
drop analysis (its section 10). Every figure that contains them is an
estimate and is marked so.

Unless another run is named, the figures in this document come from the
final database of run 041, which lays out the main branch's RTL (commit
e661afa) from an empty build folder, and from the flow's own extraction
of that database. They were made by ``make -k signoff-scripts`` on that
database. The figures
of sign-off itself in sections 5 and 6 come from the sign-off run of
the same database.


1 Loads
=======

Each load is one run of the testbench. The run first goes to its end and
must print ``BENCH PASS``, then a second run dumps the activity of the
window alone. The loads are listed below.

=======  ==================  ======================  =========================================
Load     Bench run           Window (ns)             Activity
=======  ==================  ======================  =========================================
full     ``+test=workload``  6,209.4 to 8,088.5      the first whole sweep in the bench's
                                                     window (2,065 core cycles), with rated
                                                     post spikes and a random word on both
                                                     link directions every mesh cycle
partial  ``+test=partial``   2,578.0 to 5,476.0      200 post spikes, one every 16 core
                                                     cycles (a quarter of the rated rate),
                                                     link idle, no sweep
idle     ``+test=idle``      2,848.0 to 6,488.0      4,000 quiet core cycles, every clock
                                                     running, link idle, no event
=======  ==================  ======================  =========================================

The netlist is written from the database, and each Vt flavour is
simulated with the model of its RVT cell in Verilator, without delays.
The times taken on run 041's database, with three threads, are given
below. The build, the bench runs and the power step shared the machine
with a sign-off run of the same database, which had ended when the drop
analysis began.

=====================================  =============================================
Step                                   Time
=====================================  =============================================
Verilator build of bench and netlist   7 min 50 s
full load, whole run and dump          3 s, 4 s
partial load, whole run and dump       0 s, 2 s
idle load, whole run and dump          1 s, 2 s
power of the three loads (OpenROAD)    1 min 44 s
drop analysis, eight grid solutions    5 min 40 s
=====================================  =============================================

The build is skipped when the bench is newer than the netlist, the
testbench and the simulation models.


2 Standard-cell power
=====================

Power is computed by ``report_power`` in OpenROAD at the typical corner
(TT Liberty of every Vt flavour, 0.70 V), with the functional
constraints, the flow's SPEF of the final database and the activity of
every pin from the dump. Every pin was annotated at every load (at least
95% is required). Glitches are not counted, because the simulation has
no delays.

2.1 Groups
----------

The cells are grouped as ``report_power`` groups them. A cell whose every
output lies in a clock network belongs to the clock tree (tree buffers
and clock gates), a cell with a register or latch to the registers, and
every other cell to the logic. The script sums each cell into its group
and fails unless the sums agree with ``report_power``. Taps and fill
cells draw nothing in the kit's views. The power of each group is given
below in mW.

=======  ==========  =========  ======  ======  ========  =========  =======
Load     Clock tree  Registers  Logic   Total   Internal  Switching  Leakage
=======  ==========  =========  ======  ======  ========  =========  =======
full     10.561      14.940     13.520  39.020  23.817    14.914     0.289
partial  3.568       3.938      0.572   8.077   5.852     1.879      0.346
idle     1.984       1.802      0.317   4.103   2.836     0.916      0.351
=======  ==========  =========  ======  ======  ========  =========  =======

2.2 Units
---------

Each unit is a top-level instance of the netlist, whose cells keep its
name. The clock tree's buffers and the buffers added by the flow's
repair steps are named at the top level, so the clock tree is not split
by unit and the top level holds it. The power of each unit is given
below in mW. The eight lanes are summed in one row (1.17 to 1.26 mW each
at full load), the five clock gate instances in another, and the
reset synchronizers with ``u_mbist`` in the last.

=====================  ==========  =========  ======  ======  =======  =====
Unit                   Clock tree  Registers  Logic   Full    Partial  Idle
                       (full)      (full)     (full)  total   total    total
=====================  ==========  =========  ======  ======  =======  =====
top level              10.470      0.174      3.245   13.889  3.672    2.075
``g_lane[0..7]``       0.000       5.586      4.134   9.720   0.157    0.145
``u_post_unit``        0.000       3.903      1.516   5.419   2.485    0.127
``u_syn_array``        0.000       0.840      3.205   4.045   0.034    0.034
``u_mesh_link``        0.000       1.465      0.973   2.438   0.745    0.745
``u_sweep_seq``        0.000       1.723      0.299   2.021   0.021    0.021
``u_pre_unit``         0.000       0.440      0.043   0.483   0.041    0.041
``u_regs``             0.000       0.460      0.012   0.472   0.467    0.467
``u_load_port``        0.000       0.215      0.088   0.302   0.229    0.222
``u_reg_port``         0.000       0.126      0.004   0.130   0.130    0.130
clock gates            0.091       0.000      0.000   0.091   0.087    0.085
other                  0.000       0.008      0.001   0.009   0.009    0.009
=====================  ==========  =========  ======  ======  =======  =====

At partial load the clock tree (3.48 mW at the top level) and the
post-trace unit (2.49 mW) draw most of the power. At idle the clock tree,
the mesh link's flops, which are not gated, and the register file do.


3 SRAM figures
==============

The design specification counts 4 mW for each enabled synapse bank
(``fakeram_256x128``), 3 mW for each other enabled macro and 0.1 mW for
each disabled macro. A macro counts as enabled in a load when its chip
select (``ce_in``) is high at any time in the window, read from the
activity of the dump, whatever its duty. The duty of each chip select
and the figure taken are given below. All of these figures are
estimates.

=====================  ===============  =========  =========  =========  ======  =======  ====
Macros                 Master           Duty full  Duty       Duty idle  mW      mW       mW
                                        (%)        partial    (%)        full    partial  idle
                                                   (%)
=====================  ===============  =========  =========  =========  ======  =======  ====
eight synapse banks    fakeram_256x128  24.8       0          0          4.0     0.1      0.1
post banks 0 and 1     fakeram7_64x256  54.9       6.0, 6.5   0          3.0     3.0      0.1
pre-trace              fakeram7_256x32  12.3       0          0          3.0     0.1      0.1
row table              fakeram_256x64   12.3       0          0          3.0     0.1      0.1
all twelve             \                \          \          \          44.0    7.0      1.2
=====================  ===============  =========  =========  =========  ======  =======  ====

All twelve macros are enabled at full load, the two post-trace banks at
partial load and none at idle. Every enabled macro is counted at its
whole figure although none is selected in every cycle, so a figure
weighted by duty would be lower.


4 Totals and ratios
===================

The specification limits the standard-cell power at idle to 15% and at
partial load to 35% of that at full load. The figures of the three loads
and the two ratios are given below.

=======  ==================  =============  =====  =============  ==============
Load     Standard cells      Ratio to full  Limit  SRAM (mW,      Total (mW,
         (mW)                load                  estimate)      estimate)
=======  ==================  =============  =====  =============  ==============
full     39.02               100%           \-     44.0           83.0
partial  8.08                20.7%          35%    7.0            15.1
idle     4.10                10.5%          15%    1.2            5.3
=======  ==================  =============  =====  =============  ==============

Both ratios are within their limits. Full load draws the most of the
three, in standard cells and in total, and the check fails when either
other load draws as much.


5 Sign-off's power figure
=========================

The power check of the sign-off command reads 110.7 mW for run 041, where
this document gives 83.0 mW at full load. The two figures differ in
three ways, shown below.

=====================  ===============================  ===============================
Item                   This document (full load)        Sign-off
=====================  ===============================  ===============================
window                 one sweep, 1,879 ns              the whole workload run,
                                                        53,567 ns, with table loads,
                                                        a clear and sixteen sweeps
parasitics             the flow's SPEF of the final     sign-off's own extraction
                       database
standard cells         39.02 mW                         34.93 mW
macros                 44.0 mW, the stated figures      75.77 mW, each macro's Liberty
                                                        power (31.77 mW) added to the
                                                        stated figures
total                  83.0 mW                          110.7 mW
=====================  ===============================  ===============================

Over the full-load window the macros' Liberty power reads 37.10 mW
(``liberty_macro_mw`` in the table of ``make power-loads``). It is left
out here, because the specification's rule gives the macros' power and
the fakeram views are abstracts. The ratios of section 4 use the
standard cells alone. The totals and the drop analysis below use the
stated SRAM figures. Sign-off's figure, the higher of the two, is used
by its own power and drop checks and by ``make ir-margin``, which scales
sign-off's drop results to 1.25 times. The higher power does not give
the higher drop on every rail (section 6).


6 Static IR drop
================

The drop is solved by ``analyze_power_grid`` in OpenROAD on the final
database, one rail at a time at 0.70 V. Each feed point of
``signoff/quendar_spe_bumps.toml`` (544 for VDD, 405 for VSS) is a
voltage source the width of the M9 strap that it lies on, 1.6 um. The
layer resistance is set by ``flow/parasitics.tcl``, which adds M8 and M9
to the kit's figures. Every standard cell draws its power of that load
from the power run, and every macro its stated figure of that load. At
1.25 times full load every instance draws 1.25 times its full-load power.

The specification allows 3% per rail at 1.25 times full load, which is
2.4% at full load. The worst drop of each rail at each load is given
below.

===================  ===========  ================  ================  =====
Load                 Power (mW,   VDD               VSS               Limit
                     estimate)
===================  ===========  ================  ================  =====
full                 83.02        11.12 mV (1.59%)  11.32 mV (1.62%)  2.4%
partial              15.08        5.11 mV (0.73%)   7.77 mV (1.11%)   \-
idle                 5.30         5.11 mV (0.73%)   7.77 mV (1.11%)   \-
1.25 times full      103.78       13.89 mV (1.98%)  14.15 mV (2.02%)  3%
===================  ===========  ================  ================  =====

The worst VSS point is the same at every load. It lies 3.2 um east of
bank 0, at ``wire14198``, a BUFx16f of the ``mesh_clk`` tree that draws
35.6 uW at every load. From idle to full load the rest of the block's
current adds 3.55 mV there. The worst VDD point at full load lies 2.9 um
west of bank 5, at ``clkbuf_macro_10``, a BUFx12 of ``sweep_clk`` that
draws 22.0 uW at full load and nothing at partial load or idle. At those
two loads the worst VDD point is ``clkbuf_leaf_29_mesh_clk`` (10.6 uW),
14.9 um east of bank 7.

Sign-off's drop check on run 041 reads VDD 8.66 mV (1.24%) and VSS
11.13 mV (1.59%) at its 110.7 mW, at the same two worst points as the
full load above. ``make ir-margin`` scales these to 1.55% and 1.99% at
1.25 times. Sign-off's VSS drop is 0.19 mV below that of the full load
above although its power is 27.7 mW higher, so the 2.02% of this
analysis at 1.25 times full load is the higher VSS figure.

The drop session reads no standard-cell Liberty. On run 034's database,
with it loaded, the solver drew the timer's power for the clock tree
whatever power was set on each instance, and read 343 mV at full load
and 334 mV at idle. The analysis therefore checks that the solver's
total power matches the power run within 1%, and that the drop at 1.25
times full load is 1.25 times the full-load drop within 1% (1.2497 for
VDD and 1.2500 for VSS).


7 Drop maps and worst points
============================

The maps below show the static drop of each rail at 1.25 times full
load. Each 2 um tile shows its worst pin, from no drop (blue) to the
worst (dark red). The white boxes are the macros. A macro's current
enters the grid at one node, drawn as a dot. The three worst points of
each rail, at least 20 um apart, are marked and numbered. The maps are
drawn by ``scripts/drop_map.py`` (``make ir-loads``) at 800 x 500
pixels.

.. image:: images/power_drop_vdd.png
   :alt: VDD drop at 1.25 times full load, run 041

.. image:: images/power_drop_vss.png
   :alt: VSS drop at 1.25 times full load, run 041

The worst points are listed below with what lies there and the power of
the largest draw within 5 um at 1.25 times full load. Every one lies
beside a synapse bank (``u_syn_array/g_bank[N].u_syn_bank``), five in
the channels between banks and VSS 3 between bank 0 and the west edge
of the die.

====  ====  ===============  ========  ===========================================
Rail  Rank  Location (um)    Drop      What lies there
====  ====  ===============  ========  ===========================================
VDD   1     (180.3, 141.2)   13.89 mV  ``clkbuf_macro_10`` (BUFx12, 27.5 uW),
                                       2.9 um west of bank 5
VDD   2     (180.5, 96.4)    10.84 mV  ``clkbuf_3_7_0_sweep_clk``; largest draw
                                       ``clkbuf_3_6_0_sweep_clk`` (BUFx12,
                                       20.9 uW), 2.7 um west of bank 5
VDD   3     (136.5, 146.6)   8.41 mV   ``clkbuf_4_11__f_post_clk`` (BUFx12,
                                       30.1 uW), 2.7 um east of bank 3
VSS   1     (38.1, 95.6)     14.15 mV  ``wire14198`` (BUFx16f, 44.5 uW), 3.2 um
                                       east of bank 0
VSS   2     (81.5, 101.0)    8.81 mV   ``u_bist_clock_gate/delaybuf_7_core_clk``
                                       (BUFx12, 53.0 uW), 2.7 um west of bank 2
VSS   3     (2.1, 119.9)     8.36 mV   ``u_mesh_link/_1578_``; largest draw
                                       ``clkbuf_leaf_10_mesh_clk`` (BUFx12,
                                       15.7 uW), 16.1 um west of bank 0
====  ====  ===============  ========  ===========================================


8 Running
=========

The targets below make the figures of this document. Each names its
database and run in the first line of its tables (``POWER_RUN`` gives
the run's name).

=====================  ===================================================================
Target                 Result
=====================  ===================================================================
``make power-loads``   bench runs, standard-cell power and SRAM figures at the three
                       loads: ``power_loads.tsv`` (groups, totals, ratios),
                       ``power_units.tsv``, ``power_macros.tsv``, ``times.tsv``, and the
                       power of each instance for the drop analysis
``make ir-loads``      static drop at the three loads and at 1.25 times full load:
                       ``ir_loads.tsv``, ``ir_spots.tsv`` and a drop map of each rail;
                       needs ``make power-loads`` first
``make ir-margin``     ``make ir-loads``, then sign-off's drop results of ``IR_RUN``
                       scaled to 1.25 times full load
=====================  ===================================================================

The outputs go to ``POWER_DIR`` (``build/power_loads`` by default). The
figures above were made on run 041's final database and its SPEF
(``POWER_THREADS=3``, ``POWER_RUN`` left empty) with::

  make -k signoff-scripts IR_RUN=build/signoff/record

after a recorded sign-off run of that database had written its results
to ``build/signoff/record``.

Each check is shown to fail on a bad input by the targets below, and
each of these ran on run 027's database with the result given (they
were not run again on later databases).

===================  ============================================  ==================================
Target               Bad input                                     Result
===================  ============================================  ==================================
``power-loads-bad``  ``tests/cases/power_loads_idle_as_full.tsv``  fails: idle reads 100.0% of full
                     (the idle row dumps a full sweep)             load, over 15%, and draws no less
                                                                   than full load
``ir-loads-bad``     ``tests/cases/ir_one_bump.py`` (the feed      fails: VDD 143.27 mV (20.47%), VSS
                     points of one bump per rail)                  107.48 mV (15.35%) at 1.25 times
                                                                   full load, over 3%
``ir-margin-bad``    ``tests/cases/ir_margin_high`` (VSS reads     fails: VSS 3.21% at 1.25 times,
                     18 mV at full load)                           over 3%
===================  ============================================  ==================================


9 Limits of the analysis
========================

* Only the typical corner was analysed. Power and drop at the slow and
  fast corners were not run.
* The simulation has no delays, so glitch power is not counted.
* The drop is static. No dynamic drop and no current density were
  analysed.
* The macros' power is the stated figures, not a characterised view,
  and each macro's current enters the grid at one node, so the drop
  inside a macro is not resolved.
* The flow's SPEF was used. Sign-off's extraction of the same database
  was not used for these figures.
* Only run 041's database was analysed, with the grid of run 029 (macro
  rails joined to M8 by via stacks) and the mesh link columns of run
  028.
