=====================================================================
Run 031: run 028's placement through the fitted estimates to routing
=====================================================================

Run 031 takes run 028's placement, with the mesh link flops in their edge
columns, through the tree stage, the global-route stage and detailed
routing with the layer values fitted in run 030. It checks whether the
global-route stage now predicts the routed database (finding C1), and
how the link columns route (C5). The grid is still run 027's, with M7
stripes over the macros, since the placement predates run 029.

Where it ran
============

Variant ``c1`` of ``build/pd``, from a copy of run 028's synthesis,
floorplan and placement results, with ORFS ``do-`` targets: the tree
stage on eight threads, the global-route stage on eight (fast corner
loaded first, as ``LATE_CORNERS``), detailed routing, the Vt swaps and the
final stage on twelve. The tree stage ran with the signal-fit layer
values of run 030; the clock-fit values were set before the global-route
stage. A first global-route stage stopped in a second scan-chain reorder
after the port-register balance (``scan_reorder: chain 0 does not end on
scan_out[0]``): the chain walk passes buffers but not the tree stage's
delay cells. The reorder was withdrawn and the stage ran again.

Global-route stage
==================

The stage's own report at its end, SS unless marked:

======================================  ===============  ===============
Figure                                  Run 027          Run 031
======================================  ===============  ===============
Worst setup, core_clk                   -27.1 ps         +0.2 ps
Worst hold at FF, core_clk / mesh_clk   +10.0 / +10.0    +6.9 / +10.5
Mean arrival, core_clk / mesh_clk       487.8 / 427.8    448.8 / 380.3
Port registers, core_clk / mesh_clk     +31.6 / -37.5    +49.3 / -20.9
Cells                                   75,591           75,774
Overflow                                0                0
======================================  ===============  ===============

Run 027's routed database read mean arrivals of 444.6 and 371.2 ps and
port registers at +32.2 and +35.8 ps (run 030), so its global-route
stage had the arrivals 43 and 57 ps late. Run 031's stage puts them
near those levels, but the core_clk port registers read 49.3 ps off the
mean, over sign-off's 45.5 ps: run 030 found the estimates' port-register
offsets 16 to 22 ps wider than extraction's.

Routed database
===============

Detailed routing ended with 0 violations after 1 h 53 min on twelve
threads (run 027: 1 h 55 min), peaking at 34.9 GB. The Vt step's own
report on the extracted database, before and after its swaps, against the
global-route stage:

=====================================  ===============  ===============  ===============
Figure                                 Global route     Routed, before   Routed, after
=====================================  ===============  ===============  ===============
Setup at SS, core_clk                  +0.2             -142.8           -15.5
Setup at SS, mesh_clk                  +71.3            -13.6            +20.9
Hold at FF, core_clk / mesh_clk        +6.9 / +10.5     -10.0 / +6.3     -3.7 / +6.3
Mean arrival SS, core_clk / mesh_clk   448.8 / 380.3    445.4 / 372.7    445.4 / 372.7
Port registers, core_clk / mesh_clk    +49.3 / -20.9    +39.1 / -22.3    +39.1 / -22.3
=====================================  ===============  ===============  ===============

The clock arrivals now agree: the global-route stage had the mean
arrivals 3.4 and 7.6 ps late, where run 027's stage had them 43 and 57 ps
late, and both link directions' port registers lie within sign-off's
bound after routing. The data paths do not agree. The routed database
lost 143 ps of setup on the same class that leads run 027's list
(``make setup-classes`` on this variant):
``u_sweep_seq/select_bank_s1`` into the post banks' ``wd_in``, fanout
49. Against the global-route stage its paths gained 89 ps of cell delay
and 51 ps of wire, with the skew unchanged (-92.4 and -94.8 ps). The
fitted capacitance is the clock nets', and signal nets read 10% low with
it (run 030), so the stage repaired these paths against loads lighter
than the router gave them. ``flow/parasitics.tcl`` therefore goes back to
the platform's values on M2 to M7 until a setting can serve both kinds of
net.

Sign-off's timing groups (``--only parasitics,corners,slack,clocks,
electrical`` with the configuration pointed at this variant) read:

* setup at SS -15.5 ps on 22 endpoints, all of that class;
* hold at FF -3.69 ps on 3 endpoints (``lfsr_load_q[5]`` into
  ``g_lane[5].u_lane/lfsr_state[19]``), and no hold miss on the mesh
  link in either mode, where run 027 had two at FF and one at SS;
* slew over 320 ps on 43 pins at SS and capacitance over its limit on
  one, which the global-route stage's repair did not see for the same
  reason;
* clocks pass (22 of 22): port registers at most 39.1 ps off the mean,
  clock pin slew 51.8 ps, mean arrivals 445.4 ps (core_clk) and 372.7 ps
  (mesh_clk) at SS.

What was not done
=================

The final stage's GDS, DRC, LVS, the grid and drop checks and the
project's scripts were not run on this variant; it carries run 027's grid
in any case. The routed-database repair was not run.
