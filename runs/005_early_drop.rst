===========================================
Run 005: early drop analysis and grid rework
===========================================

The first drop analysis on the placed floorplan of run 002 read 196 mV worst
on VDD and 167 mV on VSS at 0.70 V, against 2.4% (16.8 mV) at full load.
Most of it was an error of the analysis. Before the clock tree exists, each
clock net's switching power sits on its driver, so 1.25 mW landed on
``u_sweep_clock_gate/u_icg`` and 0.85 mW on ``u_post_clock_gate/u_icg``,
about 3.1 mA up one two-cut stack. ``scripts/ir_early.tcl`` now works out
the power first, spreads each clock net's power over its sinks, and solves
the grid in a second session without Liberty (``scripts/ir_solve.tcl``),
with sign-off's resistances.

With the analysis corrected, the weak spot is VSS west of x = 42 um, where
no VSS pad lies over the die and M8, the only layer that carries current
sideways, stopped at the macros. The grid now carries 0.20 um M8 straps
across the macros between their M4 rails and widens the M8 straps over the
rows from 0.10 to 0.15 um, the most that the spacing to the other net's
stacks allows.

The table below gives the worst and average drop at full load (typical
corner, 0.70 V, the stated macro figures of 44 mW, 43.5 mW of standard
cells at an activity of 0.2, feed points on the M9 straps under each 16 um
pad).

====================================  ==================  ==================
Case                                  VDD worst / mean    VSS worst / mean
====================================  ==================  ==================
first analysis, first grid            196.0 / 5.2 mV      167.0 / 15.1 mV
corrected analysis, first grid        13.0 / 2.3 mV       48.6 / 5.9 mV
corrected analysis, reworked grid     9.5 / 1.8 mV        38.3 / 4.4 mV
reworked grid, Liberty macro power    10.7 mV (1.52%)     71.6 mV (10.2%)
====================================  ==================  ==================

VDD meets 2.4% with the reworked grid, and VSS does not (5.47%, worst at
the pre-trace macro). The last row counts each macro's Liberty clock power
on top of the stated figures, as the sign-off power check adds it, which
brings the macros to 82 mW. The next steps are M8 centred on every rail
(pdngen refuses that width, PDN-0179, so it needs a script after pdngen),
wider M8 and more VSS straps over the pre-trace macro and the row table. The
flow was not rerun with the reworked grid in this analysis, which re-gridded
the placed database of run 002, and DRC on the new M8 widths has not run.
