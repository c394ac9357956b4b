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

All figures in this document come from the final database of run 034
(run 033's routed database, a whole ``make signoff`` from a clean
checkout, carried through the Vt step of commit 1b579af), with the
flow's own extraction of that database, made by ``make signoff``'s own
scripts in that run. Run 035, the whole run from a clean checkout of
commit 283f65f that passed sign-off, rebuilt the same netlist and views,
and its scripts gave every figure of sections 2, 3, 4 and 6 unchanged.
So did run 036, the whole run from a clean checkout of release commit
37fea4e that signed off release 1.0.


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
The times taken on run 034's database, with three threads on a shared
machine, are given below.

=====================================  =============================================
Step                                   Time
=====================================  =============================================
Verilator build of bench and netlist   14 min 45 s
full load, whole run and dump          9 s, 11 s
partial load, whole run and dump       1 s, 4 s
idle load, whole run and dump          0 s, 3 s
power of the three loads (OpenROAD)    5 min 11 s
drop analysis, eight grid solutions    9 min 45 s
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
full     10.266      14.145     13.657  38.068  23.038    14.749     0.280
partial  3.663       3.714      0.557   7.934   5.680     1.917      0.337
idle     2.240       1.800      0.311   4.350   2.971     1.036      0.343
=======  ==========  =========  ======  ======  ========  =========  =======

2.2 Units
---------

Each unit is a top-level instance of the netlist, whose cells keep its
name. The clock tree's buffers and the buffers added by the flow's
repair steps are named at the top level, so the clock tree is not split
by unit and the top level holds it. The power of each unit is given
below in mW. The eight lanes are summed in one row (1.18 to 1.26 mW each
at full load), the five clock gate instances in another, and the
reset synchronizers with ``u_mbist`` in the last.

=====================  ==========  =========  ======  ======  =======  =====
Unit                   Clock tree  Registers  Logic   Full    Partial  Idle
                       (full)      (full)     (full)  total   total    total
=====================  ==========  =========  ======  ======  =======  =====
top level              10.219      0.174      3.080   13.473  3.818    2.374
``g_lane[0..7]``       0.000       5.584      4.087   9.671   0.158    0.148
``u_post_unit``        0.000       3.513      1.427   4.940   2.238    0.115
``u_syn_array``        0.000       0.833      3.290   4.123   0.032    0.032
``u_mesh_link``        0.000       1.438      1.357   2.795   0.746    0.746
``u_sweep_seq``        0.000       1.353      0.259   1.612   0.023    0.023
``u_pre_unit``         0.000       0.440      0.043   0.483   0.042    0.042
``u_regs``             0.000       0.460      0.016   0.477   0.469    0.469
``u_load_port``        0.000       0.215      0.093   0.307   0.227    0.221
``u_reg_port``         0.000       0.126      0.004   0.130   0.130    0.130
clock gates            0.046       0.000      0.000   0.046   0.042    0.040
other                  0.000       0.008      0.001   0.009   0.009    0.009
=====================  ==========  =========  ======  ======  =======  =====

At partial load the clock tree (3.62 mW at the top level) and the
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
full     38.07               100%           \-     44.0           82.1
partial  7.93                20.8%          35%    7.0            14.9
idle     4.35                11.4%          15%    1.2            5.6
=======  ==================  =============  =====  =============  ==============

Both ratios are within their limits. Full load draws the most of the
three, in standard cells and in total, and the check fails when either
other load draws as much.


5 Sign-off's power figure
=========================

The power check of the sign-off command reads 110.0 mW for run 034, where
this document gives 82.1 mW at full load. The two figures differ in
three ways, shown below.

=====================  ===============================  ===============================
Item                   This document (full load)        Sign-off
=====================  ===============================  ===============================
window                 one sweep, 1,879 ns              the whole workload run,
                                                        52,637 ns, with table loads,
                                                        a clear and sixteen sweeps
parasitics             the flow's SPEF of the final     sign-off's own extraction
                       database
standard cells         38.07 mW                         34.32 mW
macros                 44.0 mW, the stated figures      75.71 mW, each macro's Liberty
                                                        power (31.71 mW) added to the
                                                        stated figures
total                  82.1 mW                          110.0 mW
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
full                 82.07        9.98 mV (1.43%)   9.08 mV (1.30%)   2.4%
partial              14.93        7.05 mV (1.01%)   8.02 mV (1.15%)   \-
idle                 5.55         7.04 mV (1.01%)   8.02 mV (1.15%)   \-
1.25 times full      102.59       12.48 mV (1.78%)  11.35 mV (1.62%)  3%
===================  ===========  ================  ================  =====

The worst drop falls little with the load because it is local. The
worst points lie in the channels of the synapse row, at clock buffers
that draw from their clock at every load (``wire13815``, a BUFx16f of
``core_clk_regs``, 48.2 uW; ``clkbuf_3_2_0_core_clk_regs``, 27.1 uW),
on M1 and M2 rails between the via stacks of two M9 straps. From idle
to full load the rest of the block's current adds 1.06 mV (VSS) at the
same point; the worst VDD point moves to a synapse bank's logic beside
bank 5 (9.98 mV).

Sign-off's drop check on run 034 reads VDD 8.58 mV (1.23%) and VSS
10.15 mV (1.45%) at its 110.0 mW, and ``make ir-margin`` scales these
to 1.53% and 1.81% at 1.25 times.

The drop session reads no standard-cell Liberty. With it loaded, the
solver drew the timer's power for the clock tree whatever power was set
on each instance, and read 343 mV at full load and 334 mV at idle. The
analysis therefore checks that the solver's total power matches the
power run within 1%, and that the drop at 1.25 times full load is 1.25
times the full-load drop within 1% (1.2496 for VDD and 1.2491 for VSS).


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
   :alt: VDD drop at 1.25 times full load, run 034

.. image:: images/power_drop_vss.png
   :alt: VSS drop at 1.25 times full load, run 034

The worst points are listed below with what lies there and the power of
the largest draw within 5 um at 1.25 times full load. Every one lies in
a channel beside a synapse bank (``u_syn_array/g_bank[N].u_syn_bank``).

====  ====  ===============  ========  ===========================================
Rail  Rank  Location (um)    Drop      What lies there
====  ====  ===============  ========  ===========================================
VDD   1     (180.6, 143.4)   12.48 mV  ``u_syn_array/g_bank[5].u_syn_bank/_240_``;
                                       largest draw ``clkbuf_macro_10``
                                       (BUFx12, 26.9 uW), 2.6 um west of bank 5
VDD   2     (169.2, 115.8)   10.45 mV  fill beside ``wire13815`` (BUFx16f,
                                       60.2 uW), 2.6 um east of bank 4
VDD   3     (181.0, 99.6)    10.14 mV  row end; ``clkbuf_3_6_0_sweep_clk``
                                       (BUFx12, 19.5 uW), 2.2 um west of bank 5
VSS   1     (48.3, 131.8)    11.35 mV  ``clkbuf_3_2_0_core_clk_regs`` (BUFx12,
                                       33.9 uW), 2.7 um west of bank 1
VSS   2     (81.5, 131.8)    10.49 mV  fill beside ``clkbuf_3_3_0_core_clk_regs``
                                       (BUFx12, 52.5 uW), 2.7 um west of bank 2
VSS   3     (48.3, 84.8)     10.46 mV  ``clkload146``; ``clkbuf_1_1__f_pre_clk``
                                       (BUFx12, 29.9 uW), 2.7 um west of bank 1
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

  make -k signoff-scripts

inside run 034's ``make signoff`` steps, on that run's final database
and its SPEF (``POWER_THREADS=3``; ``POWER_RUN`` left empty).

Each check is shown to fail on a bad input by the targets below, and
each of these ran on run 027's database with the result given (they
were not run again on run 034's).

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
* Only run 034's database was analysed, with the grid of run 029 (macro
  rails joined to M8 by via stacks) and the mesh link columns of run
  028.
