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

All figures in this document come from the final database of run 027,
the latest whole ``make signoff`` (a clean checkout of commit 3609e25),
with the flow's own extraction of that database. They will be remade on the next signed-off
database.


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
The times taken on run 027's database, with two threads on a shared
machine, are given below.

=====================================  =============================================
Step                                   Time
=====================================  =============================================
Verilator build of bench and netlist   15 min 36 s
full load, whole run and dump          6.0 s (53 us simulated), 7.5 s (8.1 us)
partial load, whole run and dump       0.6 s (8 us), 2.3 s (5.5 us)
idle load, whole run and dump          0.3 s (7 us), 2.2 s (6.5 us)
power of the three loads (OpenROAD)    3 min 56 s
drop analysis, eight grid solutions    8 min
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
full     10.454      14.034     12.958  37.447  22.652    14.514     0.280
partial  3.946       3.714      0.553   8.214   5.813     2.065      0.335
idle     2.525       1.800      0.310   4.635   3.105     1.189      0.342
=======  ==========  =========  ======  ======  ========  =========  =======

2.2 Units
---------

Each unit is a top-level instance of the netlist, whose cells keep its
name. The clock tree's buffers and the buffers added by the flow's
repair steps are named at the top level, so the clock tree is not split
by unit and the top level holds it. The power of each unit is given
below in mW. The eight lanes are summed in one row (1.18 to 1.27 mW each
at full load), the five clock gate instances in another, and the
reset synchronizers with ``u_mbist`` in the last.

=====================  ==========  =========  ======  ======  =======  =====
Unit                   Clock tree  Registers  Logic   Full    Partial  Idle
                       (full)      (full)     (full)  total   total    total
=====================  ==========  =========  ======  ======  =======  =====
top level              10.403      0.175      2.926   13.504  4.097    2.655
``g_lane[0..7]``       0.000       5.578      4.063   9.640   0.157    0.145
``u_post_unit``        0.000       3.512      1.426   4.938   2.238    0.118
``u_syn_array``        0.000       0.831      3.263   4.094   0.032    0.032
``u_mesh_link``        0.000       1.338      0.874   2.212   0.744    0.744
``u_sweep_seq``        0.000       1.351      0.257   1.608   0.023    0.023
``u_pre_unit``         0.000       0.440      0.042   0.482   0.041    0.041
``u_regs``             0.000       0.460      0.016   0.476   0.469    0.469
``u_load_port``        0.000       0.215      0.089   0.303   0.227    0.221
``u_reg_port``         0.000       0.126      0.004   0.130   0.130    0.130
clock gates            0.051       0.000      0.000   0.051   0.047    0.045
other                  0.000       0.008      0.001   0.009   0.009    0.009
=====================  ==========  =========  ======  ======  =======  =====

At partial load the clock tree (4.10 mW at the top level) and the
post-trace unit (2.24 mW) draw most of the power. At idle the clock tree,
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
full     37.45               100%           \-     44.0           81.4
partial  8.21                21.9%          35%    7.0            15.2
idle     4.64                12.4%          15%    1.2            5.8
=======  ==================  =============  =====  =============  ==============

Both ratios are within their limits. Full load draws the most of the
three, in standard cells and in total, and the check fails when either
other load draws as much.


5 Sign-off's power figure
=========================

The power check of the sign-off command reads 109.4 mW for run 027, where
this document gives 81.4 mW at full load. The two figures differ in
three ways, shown below.

=====================  ===============================  ===============================
Item                   This document (full load)        Sign-off
=====================  ===============================  ===============================
window                 one sweep, 1,879 ns              the whole workload run,
                                                        52,637 ns, with table loads,
                                                        a clear and sixteen sweeps
parasitics             the flow's SPEF of the final     sign-off's own extraction
                       database
standard cells         37.45 mW                         33.75 mW
macros                 44.0 mW, the stated figures      75.70 mW, each macro's Liberty
                                                        power (31.70 mW) added to the
                                                        stated figures
total                  81.4 mW                          109.4 mW
=====================  ===============================  ===============================

Over the full-load window the macros' Liberty power reads 37.10 mW
(``liberty_macro_mw`` in the table of ``make power-loads``). It is left
out here, because the specification's rule gives the macros' power and
the fakeram views are abstracts. The ratios of section 4 use the
standard cells alone. The totals and the drop analysis below use the
stated SRAM figures. Sign-off's figure is used by its own power and drop
checks, and by ``make ir-margin``, which scales sign-off's drop results
to 1.25 times, so that figure is the more pessimistic one.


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
full                 81.45        8.87 mV (1.27%)   10.62 mV (1.52%)  2.4%
partial              15.21        7.43 mV (1.06%)   9.89 mV (1.41%)   \-
idle                 5.84         7.42 mV (1.06%)   9.88 mV (1.41%)   \-
1.25 times full      101.81       11.08 mV (1.58%)  13.27 mV (1.90%)  3%
===================  ===========  ================  ================  =====

The worst drop falls little with the load because it is local. The
worst points lie at BUFx12 clock buffers in the channels of the synapse
row, each drawing 39 to 45 uW from its clock at every load, on M1 and M2
rails between the via stacks of two M9 straps. The rest of the block's
current adds 1.45 mV (VDD) and 0.74 mV (VSS) at those points from idle
to full load.

Sign-off's drop check on run 027 reads VDD 9.89 mV (1.41%) and VSS
13.06 mV (1.87%) at its 109.4 mW, at the same two buffers, and
``make ir-margin`` scales these to 1.77% and 2.33% at 1.25 times.

The drop session reads no standard-cell Liberty. With it loaded, the
solver drew the timer's power for the clock tree whatever power was set
on each instance, and read 343 mV at full load and 334 mV at idle. The
analysis therefore checks that the solver's total power matches the
power run within 1%, and that the drop at 1.25 times full load is 1.25
times the full-load drop within 1% (1.2497 for VDD and 1.2493 for VSS).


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
   :alt: VDD drop at 1.25 times full load, run 027

.. image:: images/power_drop_vss.png
   :alt: VSS drop at 1.25 times full load, run 027

The worst points are listed below with what lies there and the power of
the largest draw within 5 um at 1.25 times full load. Every one lies in
a channel beside a synapse bank (``u_syn_array/g_bank[N].u_syn_bank``).

====  ====  ===============  ========  ===========================================
Rail  Rank  Location (um)    Drop      What lies there
====  ====  ===============  ========  ===========================================
VDD   1     (180.5, 108.8)   11.08 mV  ``clkbuf_3_7_0_core_clk_regs`` (BUFx12,
                                       48.5 uW), 2.7 um west of bank 5
VDD   2     (169.8, 143.9)   8.91 mV   ``clkbuf_leaf_132_sweep_clk`` (BUFx12,
                                       14.7 uW), 3.2 um east of bank 4
VDD   3     (70.4, 96.4)     8.90 mV   ``clkbuf_3_2_0_core_clk_regs`` (BUFx12,
                                       38.1 uW), 2.7 um east of bank 1
VSS   1     (48.3, 117.2)    13.27 mV  ``clkbuf_3_2_0_mesh_clk`` (BUFx12,
                                       56.0 uW), 2.7 um west of bank 1
VSS   2     (202.6, 117.2)   9.39 mV   ``clkbuf_3_7_0_mesh_clk`` (BUFx12,
                                       27.0 uW), 2.7 um east of bank 5
VSS   3     (48.2, 85.3)     8.71 mV   ``clkbuf_1_1__f_pre_clk`` (BUFx12,
                                       23.2 uW), 2.8 um west of bank 1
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
figures above were made with::

  make power-loads ir-loads POWER_DB=RUN027/6_final.odb POWER_SPEF=RUN027/6_final.spef \
    POWER_DIR=build/power_dev/base027 POWER_RUN=027 POWER_THREADS=2

where ``RUN027`` is the results folder of run 027's layout.

Each check is shown to fail on a bad input by the targets below, and
each of these ran on run 027's database with the result given.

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
* Only run 027's database was analysed. Its grid is the one that the
  figures describe. The mesh link columns of run 028 and any later grid
  change have not been routed.
