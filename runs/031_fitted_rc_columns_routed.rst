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

What was not done
=================

Detailed routing had reached its fourth iteration, with 1,691 violations
left at 90% of it, when this record was written (about two hours, against
1 h 55 min in all for run 027). The routed database, its extraction and
the comparison with the global-route stage are still to come, and with
them the answer to C1 and C5.
