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

Detailed routing started at 13:47 and was running when this record was
written; the routed, signed-off figures follow in a later entry.
